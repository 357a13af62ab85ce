# Global routing and repair on its parasitics

# The detailed router's result depends on its thread count, so the count is
# fixed here rather than taken from the make command line.
set_thread_count 8
read_db build/tlr/cts.odb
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

# repair at SS and FF
# Repair runs on the global-route parasitics, with the nets that it adds
# estimated from placement. Only the legalization after each repair is
# inside incremental routing, which reroutes the nets it touched: with
# repair itself inside, every change was rerouted at once, and hold repair
# took about 25 minutes for 4,000 endpoints. A 20 ps hold margin, tried
# because hold at FF lost 15 ps from global to detailed route in route-4,
# found 17,089 endpoints inside it (1,156 at 5 ps) and had not finished
# after 50 minutes, so the margin stays at 5 ps.
set_placement_padding -global -right 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/tlr/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup_margin 5 -hold_margin 5 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/tlr/congestion_repair.rpt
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
report_wire_length -global_route -summary

# antennas
# The kit's technology file carries no antenna rules and no diode cell, so
# repair can only jump layers, and normally finds nothing to do.
repair_antennas -jumper_only -iterations 5
check_antennas
# supply pins of the buffers that repair added
global_connect
write_db build/tlr/global_route.odb

