# Core clock skew and insertion delay at SS, TT and FF
#
#   openroad -no_init -exit tests/clock_skew.tcl
#
# CLOCK_SKEW_DATABASE names another database than build/tlr/final.odb.

set database build/tlr/final.odb
if {[info exists ::env(CLOCK_SKEW_DATABASE)]} {
    set database $::env(CLOCK_SKEW_DATABASE)
}

# the specification's core clock skew, in ps
set limit 80.0

# Arrival properties have no corner argument, so each corner is timed in a
# session of its own with only that corner's Liberty loaded.
if {![info exists ::env(CLOCK_SKEW_CORNER)]} {
    set failed {}
    foreach corner {SS TT FF} {
        if {[catch {exec env CLOCK_SKEW_CORNER=$corner CLOCK_SKEW_DATABASE=$database \
                openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
            lappend failed $corner
        }
        foreach line [split $output "\n"] {
            if {[string match "clock skew:*" $line] || [string match "Error:*" $line]} {
                puts $line
            }
        }
    }
    if {[llength $failed]} {
        puts "clock skew: FAIL at [join $failed {, }]"
        exit 1
    }
    puts "clock skew: PASS"
    exit 0
}
set corner $::env(CLOCK_SKEW_CORNER)

# one corner's libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set pattern asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*
        set files [glob -nocomplain $liberty/$pattern]
        if {[llength $files] != 1} {
            error "no single Liberty file matches $pattern"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeram7_256x32 fakeram7_64x28} {
    read_liberty build/macros/$macro.lib
}
read_db $database
set block [ord::get_db_block]

# functional mode with the tree built
set ::clock_tree_built 1
read_sdc constraints/tlr_func.sdc

# parasitics
# A routed database is extracted. Before routing, wires are estimated from
# placement, with clock nets on M5 as the tree stage assumes.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
    set parasitics extracted
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # Timing reads the extraction back from SPEF, as sign-off does. Taken
    # straight from the extractor, the same parasitics gave a clock 50 ps
    # earlier at SS.
    file mkdir build/clock_skew
    write_spef build/clock_skew/$corner.spef
    read_spef build/clock_skew/$corner.spef
} else {
    set parasitics estimated
    estimate_parasitics -placement
}

# arrival at every register and macro clock pin of clk
# The figure for a pin lies midway between its early and late arrival, so
# the on-chip variation derates of the constraints cancel out of the skew.
set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] == 0} {
    error "no register is clocked by clk"
}
set arrivals {}
set unclocked {}
foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
if {[llength $unclocked]} {
    error "[llength $unclocked] clock pins have no arrival, for example [lindex $unclocked 0]"
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] first first_pin
lassign [lindex $arrivals end] last last_pin
set total 0.0
foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$last - $first}]

puts [format "clock skew: %s, %s parasitics, %d sinks, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps against %.0f" \
    $corner $parasitics [llength $arrivals] $first $last $mean $skew $limit]
puts [format "clock skew: %s, earliest %s, latest %s" $corner $first_pin $last_pin]
if {$skew > $limit} {
    puts "clock skew: $corner over the limit"
    exit 1
}
