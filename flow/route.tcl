# Detailed routing of the globally routed database

# The detailed router's result depends on its thread count, so the count is
# fixed here rather than taken from the make command line. Twelve threads
# took the first pass of route-4's database to 30% in 6.0 minutes against
# 8.4 at eight, in 27.8 GB against 27.3, so the router's memory is mostly
# the design's.
set_thread_count 12
# ROUTE_INPUT, ROUTE_OUTPUT and ROUTE_REPORTS let the ECO stage route its
# repaired database with the same passes.
set input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "build/tlr/global_route.odb"}]
set output [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "build/tlr/route.odb"}]
set reports [expr {[info exists ::env(ROUTE_REPORTS)] ? $::env(ROUTE_REPORTS) : "build/tlr/route"}]
read_db $input
set_routing_layers -signal M2-M7 -clock M4-M7

# passes
# The router runs one pass at a time, so that the stage can end between
# passes with what it has: on this block a pass over the whole die took over
# an hour in route-3, and a database with violations still gives the GDS and
# the sign-off run their input. Each pass is {size offset maze_iterations
# drc_cost marker_cost fixed_shape_cost marker_decay ripup follow_guide},
# with ripup 1 rerouting every net of a worker and 0 only the workers with
# violations. The first three are the router's own first three passes (on a
# 443-net example design of the installed flow they gave the same violation
# counts as detailed_route, 63, 9 and 8); the later ones raise the cost of
# violations and of fixed shapes step by step and shift the workers' grid,
# so that a violation on a worker's edge falls inside the next one.
set passes {
    {7  0 3  8   0  8 0.95 1 true}
    {7 -2 3  8   8  8 0.95 1 true}
    {7 -5 3  8   8  8 0.95 1 true}
}
foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend passes [list 7 $offset 8 8 32 8 0.95 0 false]
}
foreach offset {-3 0 -5 -1 -4 -2 -6} {
    lappend passes [list 7 $offset 8 8 64 16 0.95 0 false]
}
foreach offset {-2 -6 -1 -4 0 -3 -5} {
    lappend passes [list 7 $offset 16 16 128 32 0.9 0 false]
}

# ROUTE_PASSES caps the number of passes. ROUTE_STOP_AT (seconds since the
# epoch) ends the stage before a pass that would not finish by then, judged
# by the longest pass so far; the log then says after which pass it stopped,
# and ROUTE_PASSES set to that number repeats the run.
set max_passes [llength $passes]
if {[info exists ::env(ROUTE_PASSES)]} {
    set max_passes [expr {min($max_passes, $::env(ROUTE_PASSES))}]
}
set stop_at ""
if {[info exists ::env(ROUTE_STOP_AT)] && $::env(ROUTE_STOP_AT) ne ""} {
    set stop_at $::env(ROUTE_STOP_AT)
}

detailed_route \
    -single_step_dr \
    -output_drc ${reports}_drc.rpt \
    -verbose 1

set longest 0
set done 0
set violations -1
foreach pass [lrange $passes 0 [expr {$max_passes - 1}]] {
    if {$stop_at ne "" && [clock seconds] + $longest > $stop_at} {
        puts "route: stopped before pass $done by ROUTE_STOP_AT, $violations violations"
        break
    }
    set start [clock seconds]
    drt::step_dr {*}$pass
    set seconds [expr {[clock seconds] - $start}]
    set longest [expr {max($longest, $seconds)}]
    set violations [drt::detailed_route_num_drvs]
    puts [format "route: pass %d {%s} %d violations, %.1f min" $done $pass $violations [expr {$seconds / 60.0}]]
    incr done
    if {$violations == 0} {
        break
    }
}
drt::step_end
puts "route: $done passes, $violations violations"

check_antennas -report_file ${reports}_antennas.rpt
if {![design_is_routed -verbose]} {
    error "detailed routing left nets unrouted"
}
report_wire_length -detailed_route -summary
write_db $output
