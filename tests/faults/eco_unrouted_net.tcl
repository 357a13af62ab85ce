# deliberate test bug
# The net on tx_valid loses its wires, so flow/eco.tcl must stop on the
# routed input with an unrouted net and a driver without parasitics.
read_db $::env(FAULT_INPUT)
set net [[[ord::get_db_block] findBTerm tx_valid] getNet]
odb::dbWire_destroy [$net getWire]
puts "fault: wires of [$net getName] removed"
write_db $::env(FAULT_OUTPUT)
