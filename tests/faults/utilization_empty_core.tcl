# deliberate test bug
# The core shrinks to a line at its west edge, so tests/utilization.tcl must
# fail on an empty core rather than divide by it.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
$core set_xhi [$core xMin]
$block setCoreArea $core
write_db $::env(FAULT_OUTPUT)
