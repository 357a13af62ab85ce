# deliberate test bug
# scan_in[3] moves from the west edge to the east edge, which
# tests/floorplan_check.tcl must report as a pin on the wrong side.
read_db $::env(FAULT_INPUT)
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {scan_in[3]} -layer M4 -pin_size {0.2 0.024} -force_to_die_boundary \
  -location [list [expr {double([$die xMax]) / $micron}] [expr {round(double([$die yMax]) / $micron / 2 / 0.048) * 0.048 + 0.012}]]
write_db $::env(FAULT_OUTPUT)
