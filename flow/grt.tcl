# Global routing and repair on its parasitics

# The detailed router's result depends on its thread count, so the count is
# fixed here rather than taken from the make command line.
set_thread_count 8

# The stage runs in two sessions. GRT_STEP=trim routes the tree stage's
# database globally, trims balance pads on those routes and writes
# build/tlr/trim.odb; the default step routes that again and repairs. With
# the trim and the repair in one session, repair_design stopped on EST-0104
# (inconsistent parasitics state) even after a second full global route.
set step [expr {[info exists ::env(GRT_STEP)] ? $::env(GRT_STEP) : "repair"}]
if {$step ni {trim repair}} {
    error "grt: GRT_STEP must be trim or repair, not $step"
}
# The trim reads the clock tree after the IR fix has moved tree buffers out
# of the hot spots (make ir_clock).
read_db [expr {$step eq "trim" ? "build/tlr/ir_clock.odb" : "build/tlr/trim.odb"}]
source flow/corners.tcl

# functional constraints, propagated clocks
set ::clock_tree_built 1
tee -variable messages {read_sdc constraints/tlr_func.sdc}
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages message]} {
    error "constraints: $message"
}

# Scan enable and test mode stay free for hold repair, as in the tree
# stage, without a setup bound at the core period.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set_input_delay {*}[at_mean_arrival clk] 0 $test_ports
set_false_path -setup -from $test_ports

# routing layers
# Signals use M2 to M7 and the clock tree M4 to M7. M8 and M9 carry the
# power grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# layer adjustments
# M2 is shared with the rails and the cells' pin access, so it gives up
# more of its capacity than the layers above it, and M3 carries the pins'
# first vertical hops. With 0.50 on M2 and 0.25 on M3 the detailed router of
# route-3 left most of its violations on M2 to M4, so the global route now
# plans fewer wires on the two lowest layers. The CRC trees gather bits
# from every column, and over them the horizontal layers overflowed with
# 0.25 on M4 to M7 (1,234 gcells). M4 to M7 have room elsewhere, so they
# keep more of their tracks.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15

# global route
# Overflow stops the stage. The congestion report lists any tile that
# remains over capacity.
pin_access
global_route -congestion_iterations 50 -congestion_report_file build/tlr/congestion.rpt -verbose

# timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# balance pads trimmed on the global routes (flow/clock_trim.tcl)
# Pads come out under which every register is over 60 ps later than the
# earliest one of the tree, and would still be 5 ps later without the pad.
source flow/clock_trim.tcl
if {$step eq "trim"} {
    trim_pads 60.0 5.0
    write_db build/tlr/trim.odb
    exit 0
}
lassign [clock_span] first last
puts [format "clock trim: clk late arrival at SS after the trim %.1f to %.1f ps" $first $last]

# repair at SS and FF
# Repair runs on the global-route parasitics, with the nets that it adds
# estimated from placement. Only the legalization after each repair is
# inside incremental routing, which reroutes the nets it touched: with
# repair itself inside, every change was rerouted at once, and hold repair
# took about 25 minutes for 4,000 endpoints. A 20 ps hold margin, tried
# because hold at FF lost 15 ps from global to detailed route in route-4,
# found 17,089 endpoints inside it (1,156 at 5 ps) and had not finished
# after 50 minutes. A 12 ps margin found 2,944 endpoints (-19.7 ps worst,
# -5.1 ns in all) on route-6's tree and had not finished after 28 minutes.
#
# The margins come from route-6, the first block routed clean, against its
# own global route: setup at SS went from +5.2 to -10.4 ps, hold at FF from
# +5.0 to -5.2 ps between registers, and to -13.7 ps from the scan inputs,
# whose budget counts from the mean clock arrival while their first flops
# moved later with the routed tree. Slew at SS reached 416 ps against the
# 320 of the Liberty on nets that the global routes held under the limit,
# and load 25.9 fF against 23.0. Repair therefore aims at 20 ps of setup,
# 8 ps of hold, 15 ps more on the input ports' minimum budgets, and slew
# 30% under the limit. Hold misses between registers that routing still
# opens are left to the ECO stage.
#
# Load aims 30% under the limit. With 15%, close-1 failed sign-off on one
# pin at FF, u_rewrite/_08161_/Y at 23.17 fF against 23.04: its net's wire
# read 14.58 fF on the global routes and 19.54 fF extracted, 34% more.
# Timing repair then adds hold buffers and sizes cells up with no load
# check after it: close-1's global-route database, routed globally again
# in a session of its own, held u_rewrite/_07627_/Y at 23.88 fF at FF. So
# repair_design runs again after repair_timing.
set slew_margin 30
set cap_margin 30
set setup_margin 20
set hold_margin 8
set port_hold_margin 15
set_placement_padding -global -right 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/tlr/congestion_repair_design.rpt
estimate_parasitics -global_routing

# The input ports' minimum budgets are lowered for repair alone and set
# back from the constraints once it is done.
proc port_minimum_budgets {offset} {
    set_input_delay {*}$::core -min [expr {-$offset}] $::core_inputs
    set_input_delay {*}$::core -min [expr {-$offset}] $::core_scan_in
    set_input_delay {*}$::fabric -min [expr {-$offset}] $::fabric_inputs
    set_input_delay {*}$::fabric -min [expr {-$offset}] [get_ports {scan_in[15]}]
}
port_minimum_budgets $port_hold_margin
with_delay_cells {repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100}
port_minimum_budgets 0
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/tlr/congestion_repair.rpt

# The load repair and the legalisation after hold repair move cells and
# wires: in the run that brought this step in, repair left hold at +8.0 ps
# and the same database read -8.5 ps at FF after them, on a path between
# registers. Hold alone is repaired once more on the routes as they now
# stand, with the same margins, and legalised again.
estimate_parasitics -global_routing
puts [format "grt: hold after load repair and legalisation %.1f ps" [sta::worst_slack -min]]
port_minimum_budgets $port_hold_margin
with_delay_cells {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin}
port_minimum_budgets 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/tlr/congestion_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach clock {clk hclk} {
    report_checks -corner ss -path_delay max -path_group $clock -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -corner ff -path_delay min -path_group $clock -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -verbose
puts [format "grt: worst slew slack %.4f and load slack %.4f of their limits" \
    [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]]
report_wire_length -global_route -summary

# antennas
# The kit's technology file carries no antenna rules and no diode cell, so
# repair can only jump layers, and normally finds nothing to do.
repair_antennas -jumper_only -iterations 5
check_antennas
# supply pins of the buffers that repair added
global_connect
write_db build/tlr/global_route.odb

