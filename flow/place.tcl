# Placement: global placement, repair at both corners, detailed placement
set_thread_count $::env(NUM_CORES)
read_db build/tlr/pdn.odb
source flow/corners.tcl
set block [ord::get_db_block]

# functional constraints
# Any message while the SDC is read means a name that matches nothing, so
# it stops the flow.
tee -variable messages [list read_sdc constraints/tlr_func.sdc]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages message]} {
    error "constraints: $message"
}

# The flow leaves scan_en and test_mode free, so that the scan enable gets
# a buffer tree and the shift paths get repaired with the functional ones.
# Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay -clock clk 0 [get_ports {scan_en test_mode}]

# Until the chains are stitched, the scan flops' SI pins hang free and the
# timer lists them as unconstrained endpoints. Those are set aside, and any
# other finding of check_setup stops the flow.
set unstitched {}
foreach pin [get_pins -quiet -hierarchical */SI] {
    if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
        dict set unstitched [get_full_name $pin] 1
    }
}
tee -quiet -variable report [list check_setup -verbose]
set findings {}
foreach line [split $report "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
    if {[regexp {^  (\S+)$} $line -> name] && [dict exists $unstitched $name]} continue
    lappend findings $line
}
puts "check_setup: [dict size $unstitched] unstitched scan inputs set aside"
if {[llength $findings]} {
    error "constraints leave paths untimed:\n[join [lrange $findings 0 20] \n]"
}

# macros
# Every macro must be fixed inside the core on the manufacturing grid, and
# clear of the others.
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supplies
# Every supply pin must be on its net, and the grid must reach every placed
# instance: the macros and taps here, every cell after detailed placement.
proc check_supplies {} {
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}
check_supplies

# global placement
# The timing-driven mode runs repair_design inside, which stalls on the
# unbuffered scan enable. In plain mode the CRC trees packed so tightly that
# the global route went round them, clock nets included, and missed setup by
# 397 ps and hold by 117 ps. The routability-driven mode left them room: -203
# and -33 ps on the same route.
#
# The macro zone takes a quarter of the core and few cells, so the
# datapath's share of the rows is well above the core's 46%. At a bin
# density of 0.60, cells filled 57 to 70% of the rows between x = 130 and
# 390 um and a quarter east of that, and 94% of route-5's violations after
# the first routing pass lay between x = 125 and 400 um, half of them within 0.1 um of
# a pin. A density of 0.50 spreads the datapath over the whole length of its
# pins. Every cell also keeps one free site on its right, because the
# router's vias on the pins of two abutting cells broke M1 spacing and M2
# end-of-line rules (858 M1 spacing violations in route-5). The padding
# holds in every later legalization.
set_placement_padding -global -right 1
global_placement -density 0.50 -pad_right 1 -routability_driven
write_db build/tlr/global_place.odb
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    exit
}

# scan enable tree
# The scan enable reaches every flop, and repair_design spends hours on a
# net of 22,000 loads, so it is buffered by location first. The loads are
# halved along the longer side of their box until a group holds at most 24,
# each group gets a buffer at its centre, and the buffers are grouped the
# same way until the port drives at most 24. Repair sizes them afterwards.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set loads {}
foreach iterm [$scan_enable getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
}
set level 0
while {[llength $loads] > 24} {
    incr level
    set drivers {}
    foreach group [split_loads $loads 24] {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set name "scan_en_tree_${level}_[llength $drivers]"
        set inst [odb::dbInst_create $block $buffer $name]
        set branch [odb::dbNet_create $block ${name}_net]
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $branch
        }
        [$inst findITerm Y] connect $branch
        [$inst findITerm A] connect $scan_enable
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend drivers [list $x $y [$inst findITerm A]]
    }
    puts "scan enable tree: level $level, [llength $drivers] buffers"
    set loads $drivers
}

# repair at SS and FF
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

# detailed placement
detailed_placement
optimize_mirroring

# threshold voltages
# Synthesis maps about 29% of the cells to SLVT, over the specification's
# 28%, and most of them sit on paths with hundreds of ps to spare. Once the
# cells are legal, every SLVT cell whose outputs keep 250 ps of slack takes
# the LVT cell of the same footprint, and a second repair recovers what that
# costs. Swapped before the first repair, they leave that repair short.
estimate_parasitics -placement
set relaxed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master]} continue
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
    }
    if {$slack > 250} {
        lappend relaxed $inst
    }
}
foreach inst $relaxed {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
}
puts "threshold voltages: [llength $relaxed] SLVT cells to LVT"

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
check_supplies
write_db build/tlr/place.odb

# timing at the slow corner
estimate_parasitics -placement
foreach clock {clk hclk} {
    report_checks -corner ss -path_delay max -path_group $clock -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

# threshold voltages
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
