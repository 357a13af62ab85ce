# Copy of a placed database whose core is widened or narrowed to a given utilization
#
#   CASE_INPUT=IN.odb CASE_OUTPUT=OUT.odb CASE_PCT=46 openroad -exit tests/cases/utilization_core.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# new outline
# The core keeps its height and its west edge, and the die its margins. Cells
# stay where they are.
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {round($area / ($::env(CASE_PCT) / 100.0) / [$core dy])}]
set core_right [expr {[$core xMin] + $width}]
set die_right [expr {$core_right + [$die xMax] - [$core xMax]}]
$core set_xhi $core_right
$die set_xhi $die_right
$block setCoreArea $core
$block setDieArea $die
puts [format "case: core %.3f um wide for %s%%" [expr {double($width) / $dbu}] $::env(CASE_PCT)]
write_db $::env(CASE_OUTPUT)
