# Detailed routing of the globally routed database

# The detailed router's result depends on its thread count, so the count is
# fixed here rather than taken from the make command line.
set_thread_count 8
read_db build/tlr/global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route
detailed_route \
    -output_drc build/tlr/route_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file build/tlr/route_antennas.rpt
if {![design_is_routed -verbose]} {
    error "detailed routing left nets unrouted"
}
report_wire_length -detailed_route -summary
write_db build/tlr/route.odb
