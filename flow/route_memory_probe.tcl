# Memory probe of the detailed router: the first routing pass alone on a
# globally routed database, at PROBE_THREADS threads, for the record of the
# router's memory (runs/route.rst, section Router memory). The router prints
# its memory at every tenth of a pass; the probe is stopped from outside
# after a fixed time or by a memory cap, so it writes nothing.
if {![info exists ::env(PROBE_INPUT)] || ![info exists ::env(PROBE_THREADS)]} {
    error "route memory probe: set PROBE_INPUT and PROBE_THREADS"
}
set_thread_count $::env(PROBE_THREADS)
read_db $::env(PROBE_INPUT)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -single_step_dr -verbose 1
drt::step_dr 7 0 3 8 0 8 0.95 1 true
puts "route memory probe: first pass ended, [drt::detailed_route_num_drvs] violations"
