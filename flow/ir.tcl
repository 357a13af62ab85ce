# Static IR drop from the instance power of ir_power.tcl

set_thread_count $::env(NUM_CORES)
set output [expr {[info exists ::env(IR_OUTPUT)] ? $::env(IR_OUTPUT) : "build/tlr/ir"}]
read_db $output/ir.odb
set block [ord::get_db_block]
set supply_volts 0.7
set margin 1.25
set limit_pct 3.0

# instance power at 1.25 times the power virus
set scene [sta::cmd_scene]
set stream [open $output/power.tsv]
set total 0.0
set count 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string is double -strict $watts]} {
    error "IR: power.tsv names no instance of the database or gives no power: $line"
  }
  psm::set_inst_power $inst $scene [expr {$margin * $watts}]
  set total [expr {$total + $watts}]
  incr count
}
close $stream
if {$count == 0} {
  error "IR: power.tsv is empty"
}

# drop on each supply
# The sources are the block's supply pins, the M9 strap segments under the
# bumps, each held whole at the supply voltage.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set results {}
foreach net {VDD VSS} {
  set start [clock seconds]
  set file $output/$net.voltage.csv
  file delete $file
  analyze_power_grid -net $net -source_type FULL -voltage_file $file
  set seconds [expr {[clock seconds] - $start}]

  set stream [open $file]
  set header [split [gets $stream] ,]
  set columns {}
  foreach name {Instance {X location} {Y location} Voltage} {
    set index [lsearch -exact $header $name]
    if {$index < 0} {
      error "IR: $file has no column '$name'"
    }
    lappend columns $index
  }
  set worst -1.0
  set sum 0.0
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign [lmap index $columns { lindex $fields $index }] name x y volts
    if {![string is double -strict $volts]} {
      error "IR: unreadable line in $file: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    set sum [expr {$sum + $drop}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $name $x $y]
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    error "IR: $file lists no instance"
  }
  dict set results $net [list $worst {*}$where [expr {$sum / $rows}] $seconds]
}

# report
set stream [open $output/power.rpt]
set lines [list "Static IR drop of [$block getName], $count instances" [string trimright [read $stream]]]
close $stream
lappend lines [format "Analysed at %.2f times that, %.1f mW, with the supply at %.2f V" $margin [expr {1e3 * $margin * $total}] $supply_volts]
lappend lines ""
lappend lines [format "%-4s %9s %9s %9s %10s  %-16s %s" net worst_mV worst_pct at_1x_pct average_mV location instance]
set failed 0
dict for {net result} $results {
  lassign $result drop name x y average
  set pct [expr {100.0 * $drop / $supply_volts}]
  lappend lines [format "%-4s %9.2f %9.2f %9.2f %10.2f  (%6.1f, %5.1f)  %s" $net [expr {1e3 * $drop}] $pct \
    [expr {$pct / $margin}] [expr {1e3 * $average}] $x $y $name]
  if {$pct > $limit_pct} {
    incr failed
  }
}
lappend lines ""
lappend lines [format "Limit %.1f%% of the supply at %.2f times power (%.1f%% at 1x)" $limit_pct $margin [expr {$limit_pct / $margin}]]
dict for {net result} $results {
  lappend lines "Solver time for $net: [lindex $result 5] s"
}
set stream [open $output/ir.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

# drop map
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
proc outline {kind box} {
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::units} }]
  return [join [list $kind {*}$corners] :]
}
set shapes {}
foreach net {VDD VSS} {
  set port [$block findBTerm $net]
  if {$port eq "NULL"} continue
  foreach pin [$port getBPins] {
    lappend shapes [outline $net [$pin getBBox]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend shapes [outline MACRO [$inst getBBox]]
  }
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python [file dirname [info script]]/ir_map.py $output/ir.png $supply_volts $margin \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}] \
  $output/VDD.voltage.csv $output/VSS.voltage.csv {*}$shapes >@ stdout 2>@ stderr

if {$failed} {
  error "IR: drop over $limit_pct% of the supply on $failed of the two supplies"
}
