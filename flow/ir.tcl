# Static IR drop at 1.25 times the power-virus power

set_thread_count $::env(NUM_CORES)
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "build/tlr/final.odb"}]
set power_table [expr {[info exists ::env(IR_POWER_TSV)] ? $::env(IR_POWER_TSV) : "build/signoff/tlr/power/instances.tsv"}]
set output [expr {[info exists ::env(IR_OUTPUT)] ? $::env(IR_OUTPUT) : "build/tlr/ir"}]
file mkdir $output
read_db $database
set block [ord::get_db_block]
set supply_volts 0.7
set margin 1.25
set limit_pct 3.0

# wire resistance
# The platform gives M8 and M9 none, and the solver stops without it. Both
# get M7's resistance a square, which is also what sign-off uses.
set tech [ord::get_db_tech]
set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7_ohms
}

# instance power
# The table is sign-off's power/instances.tsv from the bench's workload run
# on the routed netlist. Its names lack the database's backslashes, so the
# database's names are matched with them removed. Macro rows carry only
# their Liberty's power, which the power-free copies make zero, and each
# macro draws the specification's figure on top, as in sign-off.
set macro_mw {fakeram7_256x32 2.5 fakeram7_64x28 1.0}
if {![file readable $power_table]} {
  error "IR: no power table $power_table; run signoff's power check on the routed design first"
}
set inst_of {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $inst_of $name]} {
    error "IR: two instances of $database read as $name without backslashes"
  }
  dict set inst_of $name $inst
}

set stream [open $power_table]
set header [gets $stream]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "IR: $power_table does not start with sign-off's header: $header"
}
set scene [sta::cmd_scene]
set watts_of {}
set cell_watts 0.0
set macro_liberty_watts 0.0
set macro_watts 0.0
set negative 0
set number 1
while {[gets $stream line] >= 0} {
  incr number
  set fields [split $line \t]
  lassign $fields name cell internal switching leakage watts
  if {[llength $fields] != 6 || ![string is double -strict $watts]} {
    error "IR: $power_table line $number is not an instance and its power: $line"
  }
  if {![dict exists $inst_of $name]} {
    error "IR: $power_table line $number names $name, which $database lacks"
  }
  set inst [dict get $inst_of $name]
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    error "IR: $power_table line $number gives $name as $cell, the database as $master"
  }
  if {[dict exists $watts_of $name]} {
    error "IR: $power_table names $name twice"
  }
  if {$watts < 0.0} {
    incr negative
    set watts 0.0
  }
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $macro_mw $master]} {
      error "IR: no power figure for the macro $master"
    }
    set macro_liberty_watts [expr {$macro_liberty_watts + $watts}]
    set watts [expr {$watts + 1e-3 * [dict get $macro_mw $master]}]
    set macro_watts [expr {$macro_watts + $watts}]
  } else {
    set cell_watts [expr {$cell_watts + $watts}]
  }
  dict set watts_of $name $watts
  psm::set_inst_power $inst $scene [expr {$margin * $watts}]
}
close $stream
set missing {}
foreach name [dict keys $inst_of] {
  if {![dict exists $watts_of $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "IR: $power_table lacks [llength $missing] instances of $database, for example [lrange $missing 0 2]"
}
set count [dict size $watts_of]
set total [expr {$cell_watts + $macro_watts}]
if {$cell_watts <= 0.0} {
  error "IR: the cells in $power_table draw no power"
}

# drop on each supply
# The sources are the block's supply pins, the M9 strap segments under the
# bumps, each held whole at the supply voltage. Fillers, decaps and taps
# draw nothing, so the worst and average drop are taken over the other
# instances only.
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
    set name [string map {\\ {}} $name]
    if {![string is double -strict $volts] || ![dict exists $inst_of $name]} {
      error "IR: unreadable line in $file: $line"
    }
    if {[[[dict get $inst_of $name] getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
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
set lines [list "Static IR drop of [$block getName] in $database, $count instances"]
lappend lines "Power: $power_table"
lappend lines [format "  cells %.2f mW, macros %.2f mW (%.2f mW of it from their Liberty), total %.2f mW at TT" \
  [expr {1e3 * $cell_watts}] [expr {1e3 * $macro_watts}] [expr {1e3 * $macro_liberty_watts}] [expr {1e3 * $total}]]
if {$negative > 0} {
  lappend lines "  $negative negative instance powers taken as zero"
}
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
