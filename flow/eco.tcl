# Timing ECO on the detailed-routed database

# The detailed router's result depends on its thread count, so the count is
# fixed here rather than taken from the make command line.
set_thread_count 8
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/tlr/route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "build/tlr/eco.odb"}]
set reports [file rootname $output]
read_db $input
source flow/corners.tcl
set block [ord::get_db_block]

# functional constraints, propagated clocks
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/tlr_func.sdc"}]
tee -variable messages [list read_sdc $constraints]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages message]} {
    error "constraints: $message"
}

# Scan enable and test mode stay free for hold repair, as in global routing.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set_input_delay {*}[at_mean_arrival clk] 0 $test_ports
set_false_path -setup -from $test_ports

# routing layers and capacities, as in global routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# Extract a database in a separate session, read its SPEF at both corners
# and report setup at SS and hold at FF. Unrouted nets and drivers left
# without parasitics stop the stage.
proc extracted_timing {database spef} {
    set ::env(EXTRACT_INPUT) $database
    set ::env(EXTRACT_SPEF) $spef
    exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner ss $spef
    read_spef -corner ff $spef

    set faults {}
    if {![design_is_routed -verbose]} {
        lappend faults "unrouted nets in $database"
    }
    tee -variable annotation {report_parasitic_annotation -report_unannotated}
    set drivers {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line]} {
            set partial [regexp partially $line]
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            set term [[ord::get_db_block] findBTerm $name]
            if {$term eq "NULL"} {
                set term [[ord::get_db_block] findITerm $name]
            }
            # A tie cell or port with nothing to drive has no wire to extract.
            set ends 2
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                set ends [expr {[[$term getNet] getITermCount] + [[$term getNet] getBTermCount]}]
            }
            if {$partial || $ends > 1} {
                lappend drivers $name
            }
        }
    }
    if {[llength $drivers]} {
        lappend faults "[llength $drivers] drivers without parasitics in $spef ([lrange $drivers 0 9])"
    }
    if {[llength $faults]} {
        error "eco: [join $faults {; }]"
    }

    puts [format "setup at ss: worst %.1f ps, total %.1f ps, %d endpoints failing at either corner" \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] [sta::endpoint_violation_count max]]
    puts [format "hold at ff: worst %.1f ps, total %.1f ps, %d endpoints failing at either corner" \
        [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff] [sta::endpoint_violation_count min]]
}

# timing of the routed input
extracted_timing $input ${reports}_input.spef

# cells before repair
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# repair on extracted parasitics
# On a routed design repair_timing routes each net that it adds or changes
# with the incremental global router and estimates it from that route, as
# estimate_parasitics -global_routing would. Every other net keeps its SPEF
# values. The router must be set up from the saved guides first: without
# that, repair crashed in grt::GlobalRouter::addDirtyNet on its first
# resized cell.
global_route -start_incremental
global_route -end_incremental
repair_timing -setup_margin 5 -hold_margin 5 -repair_tns 100

# legalize the changed cells
# Every cell that repair left alone is locked, so that only new and resized
# cells move and the guides of the other nets stay valid.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
set_placement_padding -global -right 1
detailed_placement
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)]} {
        $inst setPlacementStatus [lindex $before($name) 1]
    }
}
check_placement -verbose

# detailed route
# The detailed router of this release routes every net again from its
# guides, in the time of a first routing, whatever wires the database
# holds. With the wires of unchanged nets kept, it stopped in its third pass
# with DRT-1231 on the scan input of an unchanged flop beside a new hold
# buffer. Every signal wire is therefore removed and routed from the guides.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route \
    -output_drc ${reports}_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file ${reports}_antennas.rpt
if {![design_is_routed -verbose]} {
    error "eco: detailed routing left nets unrouted"
}
report_wire_length -detailed_route -summary
write_db $output

# timing of the result
# The database is written first, because extraction would drop the router's
# patches from it. A check that fails removes it again.
if {[catch {extracted_timing $output ${reports}.spef} message]} {
    file delete $output
    error $message
}
