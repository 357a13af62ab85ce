# Share of SLVT cells in a database, against the specification's 28%
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/tlr/final.odb"}]
set limit_pct 28.0

proc fail {message} {
  puts "slvt share: FAIL $message"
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

# cells by flavour
# Fillers and decaps (LEF class CORE SPACER), well taps and macros carry no
# logic and are left out. A master without one of the three suffixes fails
# the check rather than being left out unseen.
set counts {SL 0 L 0 R 0}
set left_out {BLOCK 0 CORE_WELLTAP 0 CORE_SPACER 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
  if {[dict exists $left_out $class]} {
    dict incr left_out $class
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict set unknown [$master getName] 1
    continue
  }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# report
puts "slvt share: $database"
puts [format "slvt share: left out %d macros, %d well taps, %d fillers and decaps" \
  [dict get $left_out BLOCK] [dict get $left_out CORE_WELLTAP] [dict get $left_out CORE_SPACER]]
if {[dict size $unknown] > 0} {
  fail "[dict size $unknown] masters of no known threshold flavour: [lrange [dict keys $unknown] 0 4]"
}
if {$total == 0} {
  fail "no standard cells counted"
}
foreach {flavour name} {SL SLVT L LVT R RVT} {
  set count [dict get $counts $flavour]
  puts [format "slvt share: %-4s %7d cells %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share > $limit_pct ? "FAIL" : "PASS"}]
puts [format "slvt share: %s SLVT %.1f%% of %d cells (limit %.0f%%)" $verdict $share $total $limit_pct]
exit [expr {$verdict eq "FAIL"}]
