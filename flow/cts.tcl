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
# clk enters at mid-length of the south edge. The builder runs its trunk
# from the pin north to the middle of the strip and branches east and west
# from there, one tree for the registers and one for the clock gates. A gate
# of a wide register serves one group of 32 bit columns and is placed among
# its registers, so the gate tree ends next to it and the gated subtree is
# two or three buffers deep. Level balancing (-balance_levels) gave the same
# arrivals, so it is not set. The root buffer type heads every gated net's
# tree as well, so it is a BUFx12: BUFx24 roots on the 245 gated nets gave
# no earlier arrival for much more buffer area.
repair_clock_inverters
clock_tree_synthesis \
    -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

# SRAM clock pins onto the register tree
# Each macro gets a buffer of its own on the branch of the register tree
# that serves the registers nearest to its clock pin, so it is clocked in
# step with them and loads no register leaf. The search follows buffers
# only, never a clock gate.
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
    # strong buffer of its own right outside its pin edge. The buffer is fed
    # two levels above the leaf buffer of the nearest registers, because its
    # long wires make it slower than a leaf. The balancing below pads it if
    # it comes out early. Detailed placement legalizes it later.
    set feed $nearest
    for {set level 0} {$level < 2} {incr level} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    set box [$macro getBBox]
    set offset [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -2.0 : 2.0}]
    $iterm connect $feed
    set name [$macro getName]
    # The buffer and its net take the macro's name with its hierarchy
    # flattened: with the slashes and brackets kept, the extractor's SPEF
    # named the net in a form that the timer did not find again (STA-1650
    # in route-4), and the net was timed without its parasitics.
    set tag [string map {/ _ [ _ ] _ \\ {}} $name]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
        -load_pins [list [get_pins $name/[[$iterm getMTerm] getName]]] \
        -location [list [expr {[um $x] + $offset}] [um $y]] \
        -buffer_name clkbuf_sram_$tag -net_name clknet_sram_$tag
    puts [format "clock tree: %s/%s fed from %s, registers of %s %.1f um away" \
        $name [[$iterm getMTerm] getName] [$feed getName] [$nearest getName] [um $best]]
}

# propagated clocks
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# skew balancing
# The tree builder balances the gate tree against the register tree only
# roughly, and the register tree is deepest at the west end, past the macro
# zone. On this strip the late arrival of clk at SS spread over about 95 ps
# after the tree, from free registers near the root to those of the AHB
# slave and pipe A, with the gated registers within 47 ps of each other.
# The tree is therefore walked from the root, and every part whose
# latest register is early by a whole pad delay or more gets pads in front
# of it, as high up as possible, so that no register ends up later than
# the latest one of the tree. A register that its leaf leaves behind is
# padded alone. A second pass fills what the estimated pad delay left over.
# Pads below a branch point lengthen the part of two clock paths that is not
# shared, so hops between distant branches lose a little hold slack to the
# derates.
set pad_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pad_count 0

# A pad delays a clock input by 24 to 32 ps at SS. Planning with the low end
# makes a pass fall short rather than overshoot.
set pad_delay 24.0

proc pad {iterm} {
    global block pad_cell pad_count
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    set buffer [odb::dbInst_create $block $pad_cell clock_pad_$pad_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set padded_net [odb::dbNet_create $block clock_pad_net_$pad_count]
    $padded_net setSigType CLOCK
    [$buffer findITerm Y] connect $padded_net
    $iterm connect $padded_net
    incr pad_count
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc clock_output {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm Y]
}

# Latest arrival under each buffer and gate of the clk tree, and the tree's
# own nodes in walking order from the root.
proc latest_below {net} {
    global latest nodes arrival sinks
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
            lappend nodes $inst
            dict set latest $inst [latest_below [[clock_output $inst] getNet]]
            lappend found [dict get $latest $inst]
        } elseif {[dict exists $arrival [$inst getName]/[[$iterm getMTerm] getName]]} {
            set time [dict get $arrival [$inst getName]/[[$iterm getMTerm] getName]]
            lappend sinks [list $iterm $time $net]
            lappend found $time
        }
    }
    if {[llength $found] == 0} {
        return -1e9
    }
    return [tcl::mathfunc::max {*}$found]
}

proc balance {limit} {
    global latest nodes arrival sinks pad_delay block
    set arrival [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [get_property $pin arrival_max_rise]
    }
    set latest [dict create]
    set nodes {}
    set sinks {}
    latest_below [[$block findBTerm clk] getNet]
    set added [dict create]
    foreach inst $nodes {
        set driver [[[clock_input $inst] getNet] getFirstOutput]
        set above 0.0
        if {$driver ne "NULL" && [dict exists $added [$driver getInst]]} {
            set above [dict get $added [$driver getInst]]
        }
        set count [expr {int(floor(($limit - [dict get $latest $inst] - $above) / $pad_delay))}]
        for {set pad 0} {$pad < $count} {incr pad} {
            pad [clock_input $inst]
        }
        dict set added $inst [expr {$above + max($count, 0) * $pad_delay}]
    }

    # A register well ahead of the others on its leaf gets a pad of its own.
    foreach sink $sinks {
        lassign $sink iterm time net
        set driver [$net getFirstOutput]
        set above 0.0
        if {$driver ne "NULL" && [dict exists $added [$driver getInst]]} {
            set above [dict get $added [$driver getInst]]
        }
        set count [expr {int(floor(($limit - $time - $above) / $pad_delay))}]
        for {set pad 0} {$pad < $count} {incr pad} {
            pad $iterm
        }
    }
}

proc report_spread {stage} {
    set arrivals [lmap pin [all_registers -clock clk -clock_pins] { get_property $pin arrival_max_rise }]
    puts [format "clock balance: %s, clk late arrival at SS %.1f to %.1f ps, %d pads" \
        $stage [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $::pad_count]
    return [tcl::mathfunc::max {*}$arrivals]
}

set limit [report_spread "after the tree"]
balance $limit
estimate_parasitics -placement
report_spread "first pass"
balance $limit
global_connect
estimate_parasitics -placement
report_spread "second pass"

# The mean arrival that the port budgets count from has moved with the
# pads, so the constraints are read once more.
read_constraints
estimate_parasitics -placement

# setup and hold repair at SS and FF
with_delay_cells {repair_timing -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose}

# detailed placement
# Mirroring follows in a session of its own (flow/mirror.tcl), whose
# result does not depend on what this session did before it.
set_placement_padding -global -right 1
detailed_placement
check_placement -verbose
# Hold buffers from the repair above get their supply pins here; without
# it they stay unconnected until the finish stage, and a drop analysis of
# this database leaves their power out.
global_connect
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
