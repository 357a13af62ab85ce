# Instance power for the static IR analysis

set_thread_count $::env(NUM_CORES)
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty $platform/lib/NLDM
set database [expr {[info exists ::env(IR_INPUT)] ? $::env(IR_INPUT) : "build/tlr/place.odb"}]
set output [expr {[info exists ::env(IR_OUTPUT)] ? $::env(IR_OUTPUT) : "build/tlr/ir"}]
file mkdir $output

# typical corner
# Sign-off takes power and drop at the kit's typical corner, TT at 0.7 V.
foreach vt {LVT RVT SLVT} {
  read_liberty $liberty/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $liberty/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeram7_64x28} {
  read_liberty build/macros/$macro.lib
}
read_db $database
read_sdc [expr {[info exists ::env(IR_SDC)] ? $::env(IR_SDC) : "constraints/tlr_func.sdc"}]
set block [ord::get_db_block]

# wire resistance
# The platform gives M8 and M9 none, and the solver stops without it. Both
# get 0.4 ohm a square, as M7 has, which is also what sign-off uses.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
estimate_parasitics -placement

# activity
# Until the workload's VCD exists, every net is taken to toggle at the stated
# rate in each cycle of the fastest clock, with random data. The cells' power
# is then scaled so that cells and macros draw the estimated power-virus
# power, 80 mW at TT. A VCD's activity stands as it is, unscaled.
if {[info exists ::env(IR_VCD)]} {
  if {![info exists ::env(IR_VCD_SCOPE)]} {
    error "IR power: IR_VCD needs IR_VCD_SCOPE, the design's instance path in the VCD"
  }
  read_vcd -scope $::env(IR_VCD_SCOPE) $::env(IR_VCD)
  set source "activity of $::env(IR_VCD)"
} else {
  set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.5}]
  set target_mw [expr {[info exists ::env(IR_TARGET_MW)] ? $::env(IR_TARGET_MW) : 80.0}]
  set_power_activity -global -activity $activity -duty 0.5
  set_power_activity -input -activity $activity -duty 0.5
  set source "estimate, activity $activity on every net, scaled to $target_mw mW in all"
}

# instance power
# The macros' Liberty copies carry no power, so each macro draws its fixed
# figure.
set macro_mw {fakeram7_256x32 2.5 fakeram7_64x28 1.0}
set scene [sta::cmd_scene]
set cell_watts 0.0
set macro_watts 0.0
set powers {}
set macros 0
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    set macro_watts [expr {$macro_watts + $watts}]
    incr macros
    lappend powers [$inst getName] $watts 1
    continue
  }
  if {[$sta_inst liberty_cell] eq "NULL"} {
    continue
  }
  set watts [lindex [sta::instance_power $sta_inst $scene] 3]
  set cell_watts [expr {$cell_watts + $watts}]
  lappend powers [$inst getName] $watts 0
}
if {$cell_watts <= 0.0 || $macros != 10} {
  error "IR power: cells draw [expr {1e3 * $cell_watts}] mW and $macros of the ten macros were found"
}
set scale 1.0
if {![info exists ::env(IR_VCD)]} {
  set scale [expr {($target_mw * 1e-3 - $macro_watts) / $cell_watts}]
}

# unbuffered nets
# Before the clock tree is built, a clock gate can drive a thousand flops on
# one net, and that net's switching power would stand in one cell as a hot
# spot that the tree removes. The switching power of a driver of more than
# 100 pins is therefore spread evenly over the cells that it drives, near
# which the tree's buffers will stand.
set spread_watts 0.0
set spread_drivers {}
foreach {name watts is_macro} $powers {
  if {!$is_macro} {
    dict set power_of $name $watts
  }
}
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  if {[$sta_inst liberty_cell] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_name [[$load getInst] getName]
      if {[$load isInputSignal] && [dict exists $power_of $load_name]} {
        lappend loads $load_name
      }
    }
  }
  if {[llength $loads] <= 100} {
    continue
  }
  set switching [lindex [sta::instance_power $sta_inst $scene] 1]
  set name [$inst getName]
  dict set power_of $name [expr {[dict get $power_of $name] - $switching}]
  set share [expr {$switching / [llength $loads]}]
  foreach load $loads {
    dict set power_of $load [expr {[dict get $power_of $load] + $share}]
  }
  set spread_watts [expr {$spread_watts + $switching}]
  lappend spread_drivers "$name ([llength $loads] pins)"
}

# The solver runs in a session without Liberty, because with Liberty read it
# takes the cells' own power and not the power set here. It gets this
# database, which holds the layer resistances, and the table.
set table [open $output/power.tsv w]
foreach {name watts is_macro} $powers {
  puts $table "$name\t[expr {$is_macro ? $watts : [dict get $power_of $name] * $scale}]"
}
close $table
set summary [open $output/power.rpt w]
puts $summary "Power: $source"
puts $summary [format "  cells %.1f mW (%.1f mW before scaling by %.3f), macros %.1f mW, total %.1f mW at TT" \
  [expr {1e3 * $cell_watts * $scale}] [expr {1e3 * $cell_watts}] $scale [expr {1e3 * $macro_watts}] \
  [expr {1e3 * ($cell_watts * $scale + $macro_watts)}]]
if {[llength $spread_drivers] > 0} {
  set named [join [lrange $spread_drivers 0 2] ", "]
  if {[llength $spread_drivers] > 3} {
    append named " and [expr {[llength $spread_drivers] - 3}] more"
  }
  puts $summary [format "  %.2f mW of switching spread from %d drivers over their loads: %s" \
    [expr {1e3 * $spread_watts * $scale}] [llength $spread_drivers] $named]
}
close $summary
write_db $output/ir.odb
