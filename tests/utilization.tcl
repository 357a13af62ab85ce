# Utilization of the core by the placed or routed design, against the outline's 46%
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/tlr/final.odb"}]
set target_pct 46.0
set tolerance_pct 1.0
set aspect 5.0

proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0.0} {
  fail "$database has an empty core ($core_width x $core_height um)"
}

# area of cells, taps and macros
# Fillers and decaps (LEF class CORE SPACER) are left out. An unplaced
# instance means that this is no placed database, so its figure would not
# be the design's.
set areas {cells 0.0 taps 0.0 macros 0.0}
set counts {cells 0 taps 0 macros 0}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr counts $kind
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] instances are not placed, for example [lrange $unplaced 0 2]"
}
if {[dict get $counts cells] == 0} {
  fail "$database holds no standard cells"
}
set area [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {100.0 * $area / $core_area}]

# outline for 46% at 5:1
# Derived as the floorplan derives it: the core height in whole 2.16 um
# steps, the width on the 0.108 um grid, and the die with the margins that
# this database has.
set planned_area [expr {$area / ($target_pct / 100.0)}]
set step 2.16
set planned_height [expr {round(sqrt($planned_area / $aspect) / $step) * $step}]
set planned_width [expr {ceil($planned_area / $planned_height / 0.108) * 0.108}]
set margin_x [expr {[um [expr {[$core xMin] - [$die xMin]}]] + [um [expr {[$die xMax] - [$core xMax]}]]}]
set margin_y [expr {[um [expr {[$core yMin] - [$die yMin]}]] + [um [expr {[$die yMax] - [$core yMax]}]]}]

# report
puts "utilization: $database"
puts [format "utilization: cells %.1f um2 (%d), taps %.1f um2 (%d), macros %.1f um2 (%d), %.1f um2 in all" \
  [dict get $areas cells] [dict get $counts cells] [dict get $areas taps] [dict get $counts taps] \
  [dict get $areas macros] [dict get $counts macros] $area]
puts [format "utilization: core %.3f x %.3f um (%.2f:1), %.1f um2, die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width / $core_height}] $core_area [um [$die dx]] [um [$die dy]]]
puts [format "utilization: at %.0f%% and %.0f:1 this area needs a core of %.3f x %.3f um (%.1f um2) and a die of %.3f x %.3f um" \
  $target_pct $aspect $planned_width $planned_height [expr {$planned_width * $planned_height}] \
  [expr {$planned_width + $margin_x}] [expr {$planned_height + $margin_y}]]

set verdict [expr {abs($utilization - $target_pct) > $tolerance_pct ? "FAIL" : "PASS"}]
puts [format "utilization: %s %.2f%% of the core (target %.0f%% +/- %.0f)" $verdict $utilization $target_pct $tolerance_pct]
exit [expr {$verdict eq "FAIL"}]
