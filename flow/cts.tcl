# Clock tree synthesis, post-tree timing repair and detailed placement
set_thread_count $::env(NUM_CORES)
read_db build/tlr/scan_stitch.odb
source flow/corners.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# functional constraints, ideal clocks
proc read_constraints {} {
    tee -variable messages [list read_sdc constraints/tlr_func.sdc]
    if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages message]} {
        error "constraints: $message"
    }

    # The scan enable and test mode stay free, as in placement, so that
    # shift paths get their hold repair with the functional ones. The tester
    # holds both steady for many cycles around a capture, so their own
    # setup to the scan flops is not repaired at the core period.
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    set_input_delay {*}[at_mean_arrival clk] 0 $test_ports
    set_false_path -setup -from $test_ports
}
read_constraints

# clock wires
# The platform estimates clock nets at 51 ohm/um. The tree is routed on M5
# and above at about 19, so the stock figure overstates insertion delay.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the key and result registers around them. Their pins come off
# now and go onto the nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins taken off"

# register clock pins
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set register_pins [$inst getName]/[[$iterm getMTerm] getName] 1
}

# clk and hclk trees
# clk enters at mid-length of the south edge. The builder's first branch
# runs from the pin to the centre of the strip and splits east and west
# along the centre line.
repair_clock_inverters
clock_tree_synthesis \
    -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

# SRAM clock pins onto the register tree
# Each macro gets a leaf buffer of its own, fed from the same level of the
# tree as the leaf buffers of the registers nearest to its clock pin, so it
# is clocked in step with them and loads no register leaf. The search
# follows buffers only, never a clock gate.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $::register_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
                lappend registers $iterm
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {[llength $registers]} {
            lappend leaves [list $net $registers]
        }
    }
    return $leaves
}

proc um {value} { return [expr {double($value) / $::micron}] }

foreach entry $sram_clocks {
    lassign $entry iterm root
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set nearest NULL
    set best {}
    foreach leaf [leaf_nets $root] {
        lassign $leaf net registers
        foreach register $registers {
            lassign [$register getAvgXY] found register_x register_y
            set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
            if {$best eq {} || $distance < $best} {
                set best $distance
                set nearest $net
            }
        }
    }
    if {$nearest eq "NULL"} {
        error "no register leaf of [$root getName] found for [$macro getName]"
    }

    # A macro's clock pin loads about as much as 40 flops, so it gets a
    # strong buffer right outside its pin edge, on the level of the tree
    # that feeds the leaf buffers of its nearest registers. Detailed
    # placement legalizes the buffer with the repair buffers.
    set feed $nearest
    set driver [$nearest getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    set box [$macro getBBox]
    set offset [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -2.0 : 2.0}]
    $iterm connect $feed
    set name [$macro getName]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
        -load_pins [list [get_pins $name/[[$iterm getMTerm] getName]]] \
        -location [list [expr {[um $x] + $offset}] [um $y]] \
        -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
    puts [format "clock tree: %s/%s fed from %s, registers of %s %.1f um away" \
        $name [[$iterm getMTerm] getName] [$feed getName] [$nearest getName] [um $best]]
}

# propagated clocks
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# setup and hold repair at SS and FF
repair_timing -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db build/tlr/cts.odb

# reports
# Latencies are early and late arrivals at each corner, so their spread
# holds the on-chip variation derates as well as the skew.
estimate_parasitics -placement
foreach corner {ss ff} {
    report_clock_latency -clocks {clk hclk} -scenes $corner
}
foreach clock {clk hclk} {
    report_checks -corner ss -path_delay max -path_group $clock -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -corner ff -path_delay min -path_group $clock -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
