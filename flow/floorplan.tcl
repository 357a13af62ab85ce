# Floorplan: outline, macros, rows, taps and pins
set_thread_count $::env(NUM_CORES)
set platform $::env(FLOW_HOME)/platforms/asap7

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_verilog build/tlr/synth.v

# The floorplan needs only the cells' outlines, so no Liberty is read.
suppress_message ORD 2011
link_design tlr

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::micron}] }

# synthesized area
set cell_area 0.0
set macro_area 0.0
set route_banks {}
set partition_tables {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
        fakeram7_256x32 { lappend route_banks $inst }
        fakeram7_64x28 { lappend partition_tables $inst }
        default { error "unexpected macro [$inst getName] ([$master getName])" }
    }
}
if {[llength $route_banks] != 8 || [llength $partition_tables] != 2} {
    error "expected 8 route banks and 2 partition tables, found [llength $route_banks] and [llength $partition_tables]"
}

# outline
# The outline is frozen. The core is a 5:1 strip at 46% utilization of the
# first routed design's cells, taps and macros (19,136.3 um2 in run
# route-2), which adds the scan swap, the clock tree and the repairs to the
# synthesized area. Its height is a whole number of 2.16 um steps, the
# common multiple of the row height (0.27) and the M4 pitch (0.048), so that
# rows and macro pins fall on the grid, and so is the margin to the die edge.
set frozen_area 19136.3
set core_area [expr {$frozen_area / 0.46}]
set step 2.16
set height [expr {round(sqrt($core_area / 5.0) / $step) * $step}]
set width [expr {ceil($core_area / $height / 0.108) * 0.108}]
set margin $step
set core_top [expr {$margin + $height}]
set core_right [expr {$margin + $width}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.2f:1)" \
    $cell_area $macro_area $width $height [expr {$width / $height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# routing layers
# Signals use M2 to M7, M1 holds the cell pins, and M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7

# route banks by pipe
# Each pipe's instances share a hierarchy prefix: the shortest prefix that
# splits the eight banks four and four names the two pipes.
set names [lsort -dictionary [lmap inst $route_banks { $inst getName }]]
set pipes {}
for {set depth 1} {$depth < 8} {incr depth} {
    set pipes [dict create]
    foreach name $names {
        set prefix [join [lrange [split $name ./] 0 [expr {$depth - 1}]] /]
        dict lappend pipes $prefix $name
    }
    if {[dict size $pipes] == 2} { break }
}
if {[dict size $pipes] != 2 || [lsort -unique [lmap {prefix members} $pipes { llength $members }]] ne 4} {
    error "route banks do not split into two pipes of four: $names"
}
set pipe_prefixes [lsort -dictionary [dict keys $pipes]]
set table_names [lsort -dictionary [lmap inst $partition_tables { $inst getName }]]
foreach prefix $pipe_prefixes table $table_names {
    if {![string match "$prefix*" [string map {. /} $table]]} {
        error "partition table $table is not in pipe $prefix"
    }
}

# macro zone
# West of the zone lies the corner for the AHB slave, the counters and the
# crossings, sized for those cells at the core utilization over the full
# height. The zone holds four facing pairs of route banks against the north
# edge. The west bank of each pair is mirrored so that both banks' pins face
# a shared 8 um channel, and the backs of neighbouring pairs stand two halos
# apart. Pipe A's pairs come first.
set halo 1.08
set channel 8.0
set bank_width [um [[[lindex $route_banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $route_banks 0] getMaster] getHeight]]
set table_width [um [[[lindex $partition_tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $partition_tables 0] getMaster] getHeight]]

set register_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {(^|[./])u_(ahb|counters)[./]} [$inst getName]]} {
        set master [$inst getMaster]
        set register_area [expr {$register_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
if {$register_area == 0.0} {
    error "no cells of the AHB slave or the counters found"
}
set corner_width [expr {ceil($register_area / 0.46 / $height / 0.108) * 0.108}]
set pair_width [expr {2 * $bank_width + $channel}]
set pair_pitch [expr {$pair_width + 2 * $halo}]
set zone_left [expr {$margin + $corner_width + $halo}]
set zone_right [expr {$zone_left + 4 * $pair_width + 3 * 2 * $halo}]
set bank_bottom [expr {$core_top - $bank_height}]
puts [format "macro zone: x %.2f to %.2f um (%.1f um long), AHB corner %.1f um" \
    $zone_left $zone_right [expr {$zone_right - $zone_left}] $corner_width]

set pair 0
foreach prefix $pipe_prefixes {
    set banks [dict get $pipes $prefix]
    foreach {west east} $banks {
        set x [expr {$zone_left + $pair * $pair_pitch}]
        place_macro -macro_name $west -location [list $x $bank_bottom] -orientation MY
        place_macro -macro_name $east -location [list [expr {$x + $bank_width + $channel}] $bank_bottom] -orientation R0
        incr pair
    }
}

# partition tables
# Each sits in the band under its pipe, centred on the gap between the
# backs of the pipe's two pairs, with its pins facing the first pair's
# channel.
set table_top [expr {$bank_bottom - 2 * $halo}]
set table_bottom [expr {floor(($table_top - $table_height) / 0.048) * 0.048}]
foreach prefix $pipe_prefixes table $table_names index {0 2} {
    set gap_centre [expr {$zone_left + ($index + 1) * $pair_pitch - $halo}]
    set x [expr {round(($gap_centre - $table_width / 2) / 0.108) * 0.108}]
    place_macro -macro_name $table -location [list $x $table_bottom] -orientation R0
}

foreach inst [concat $route_banks $partition_tables] {
    $inst setPlacementStatus FIRM
}

# rows and taps
# Rows stop one halo short of every macro, so no cell sits in a halo or
# between the backs of two pairs. Taps form a checkerboard 25 um apart,
# which keeps every cell within 30 um of a tap along both of its wells,
# and each row beside a macro ends in a tap.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# pins
# Pins sit on the M5 and M4 track grids. Along the long edges rx_data[256*k
# + b] takes position 4*b + k from the west end of the datapath, and tx_data
# the same position on the north edge, so that every bit column crosses the
# strip straight. Each edge's handshake and sideband pins come first, next
# to the lookup pipes.
proc ports {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern [regsub {\[\d+\]$} $name ""]]} { lappend names $name }
        }
    }
    return [lsort -dictionary $names]
}

proc place_pin_row {pins layer edge start pitch} {
    set position $start
    foreach pin $pins {
        set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            south { place_pin -pin_name $pin -layer $layer -location [list $track 0.1] -pin_size {0.024 0.2} -force_to_die_boundary }
            north { place_pin -pin_name $pin -layer $layer -location [list $track [expr {$::die_top - 0.1}]] -pin_size {0.024 0.2} -force_to_die_boundary }
            west { place_pin -pin_name $pin -layer $layer -location [list 0.1 $track] -pin_size {0.2 0.024} -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}
set die_top [expr {$core_top + $margin}]

set rx_pins [ports {rx_valid rx_ready rx_sof rx_sector_kind rx_flit_seq}]
set tx_pins [ports {tx_valid tx_credit tx_sof tx_sector_kind tx_flit_seq}]
for {set position 0} {$position < [llength [ports rx_data]]} {incr position} {
    set bit [expr {256 * ($position % 4) + $position / 4}]
    lappend rx_pins "rx_data\[$bit\]"
    lappend tx_pins "tx_data\[$bit\]"
}

# The clock enters at mid-length of the south edge, with a few free
# tracks on each side of it. The core reset takes one of them. From the west
# edge its tree had to span the whole strip after the 366 ps input budget,
# and missed setup at the east end by 61 ps after the clock tree.
set datapath_left [expr {$zone_right + $halo}]
set pitch [expr {($core_right - $datapath_left) / ([llength $rx_pins] + 8)}]
set clock_x [expr {($core_right + $margin) / 2.0}]
set clock_slot [expr {int(($clock_x - $datapath_left) / $pitch)}]
place_pin_row [lrange $rx_pins 0 [expr {$clock_slot - 5}]] M5 south $datapath_left $pitch
place_pin_row {clk} M5 south $clock_x $pitch
place_pin_row {rst_n} M5 south [expr {$clock_x + 2 * $pitch}] $pitch
place_pin_row [lrange $rx_pins [expr {$clock_slot - 4}] end] M5 south [expr {$datapath_left + ($clock_slot + 4) * $pitch}] $pitch
place_pin_row $tx_pins M5 north $datapath_left $pitch

# The west edge carries, from north to south, the scan and test pins, the
# fabric reset and the AHB-Lite port with hclk in its middle.
set ahb_pins [ports ahb_*]
set west_pins [concat [ports {scan_* test_mode}] [ports hresetn] \
    [linsert $ahb_pins [expr {[llength $ahb_pins] / 2}] hclk]]
set west_pitch [expr {($height - 2.0) / [llength $west_pins]}]
place_pin_row [lreverse $west_pins] M4 west [expr {$margin + 1.0}] $west_pitch

# every port placed
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

write_db build/tlr/floorplan.odb
