# deliberate test bug
# The net on scan_in[0] gets a wire on M8, which carries power only, so
# tests/floorplan_check.tcl must report a signal wire above M7.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set layer [[ord::get_db_tech] findLayer M8]
set box [[$block findBTerm {scan_in[0]}] getBBox]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder addPoint [expr {[$box xMax] + 20000}] [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder end
write_db $::env(FAULT_OUTPUT)
