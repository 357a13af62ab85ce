# Estimated instance power for IR analysis before routing, in sign-off's table format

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
source $platform/setRC.tcl
estimate_parasitics -placement

# activity
# Every net is taken to toggle at the stated rate in each cycle of the
# fastest clock, with random data. The cells' power is then scaled so that
# cells and macros draw the estimated power-virus power, 80 mW at TT.
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.5}]
set target_mw [expr {[info exists ::env(IR_TARGET_MW)] ? $::env(IR_TARGET_MW) : 80.0}]
set_power_activity -global -activity $activity -duty 0.5
set_power_activity -input -activity $activity -duty 0.5

# instance power
# Macro rows carry their Liberty's power, which the power-free copies make
# zero, as in sign-off's table. flow/ir.tcl adds each macro's fixed figure,
# which is also taken out of the target here.
set macro_mw {fakeram7_256x32 2.5 fakeram7_64x28 1.0}
set scene [sta::cmd_scene]
set cell_watts 0.0
set macro_watts 0.0
set macros 0
set names {}
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lappend names $name
  dict set cell_of $name $master
  if {[$sta_inst liberty_cell] eq "NULL"} {
    dict set power_of $name {0.0 0.0 0.0}
    continue
  }
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage
  dict set power_of $name [list $internal $switching $leakage]
  if {[dict exists $macro_mw $master]} {
    set macro_watts [expr {$macro_watts + [dict get $macro_mw $master] * 1e-3 + $internal + $switching + $leakage}]
    incr macros
  } else {
    set cell_watts [expr {$cell_watts + $internal + $switching + $leakage}]
  }
}
if {$cell_watts <= 0.0 || $macros != 10} {
  error "IR power: cells draw [expr {1e3 * $cell_watts}] mW and $macros of the ten macros were found"
}

# free-running clock tree
# The clocks run in every cycle of the power virus, so the buffers and
# inverters between a clock port and the first clock gate, register or macro
# draw what the estimate computes for them, and only the rest of the cells,
# whose power follows the data and the gates' enables, is scaled to the
# target. Scaling the whole table instead took the free-running tree down by
# the same factor as the gated trees, which the estimate runs at the full
# clock rate although their enables are rarely on.
set tree_watts 0.0
set tree {}
set frontier {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "IR power: no clock port $port"
  }
  lappend frontier [$bterm getNet]
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $tree [$inst getName]]} {
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    dict set tree [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
}
foreach name [dict keys $tree] {
  set tree_watts [expr {$tree_watts + [tcl::mathop::+ {*}[dict get $power_of $name]]}]
}
set scale [expr {($target_mw * 1e-3 - $macro_watts - $tree_watts) / ($cell_watts - $tree_watts)}]
if {$scale <= 0.0} {
  error [format "IR power: macros %.1f mW and the free-running clock tree %.1f mW leave nothing of the target of %.1f mW for the other cells" \
    [expr {1e3 * $macro_watts}] [expr {1e3 * $tree_watts}] $target_mw]
}
foreach name $names {
  if {![dict exists $macro_mw [dict get $cell_of $name]] && ![dict exists $tree $name]} {
    dict set power_of $name [lmap watts [dict get $power_of $name] {expr {$watts * $scale}}]
  }
}

# unbuffered nets
# Before the clock tree is built, a clock gate can drive a thousand flops on
# one net, and that net's switching power would stand in one cell as a hot
# spot that the tree removes. The switching power of a driver of more than
# 100 pins is therefore spread evenly over the cells that it drives, near
# which the tree's buffers will stand.
set spread_watts 0.0
set spread_drivers {}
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
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lappend loads [[$load getInst] getName]
      }
    }
  }
  if {[llength $loads] <= 100} {
    continue
  }
  set name [$inst getName]
  set switching [lindex [dict get $power_of $name] 1]
  dict set power_of $name [lreplace [dict get $power_of $name] 1 1 0.0]
  set share [expr {$switching / [llength $loads]}]
  foreach load $loads {
    set power [dict get $power_of $load]
    dict set power_of $load [lreplace $power 1 1 [expr {[lindex $power 1] + $share}]]
  }
  set spread_watts [expr {$spread_watts + $switching}]
  lappend spread_drivers "$name ([llength $loads] pins)"
}

# table
# Names are written without the database's backslashes, as sign-off writes
# them.
set table [open $output/estimate.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach name $names {
  set power [dict get $power_of $name]
  puts $table [join [list [string map {\\ {}} $name] [dict get $cell_of $name] {*}$power [tcl::mathop::+ {*}$power]] \t]
}
close $table

puts "IR power: estimate, activity $activity on every net, scaled to $target_mw mW in all"
puts [format "IR power: free-running clock tree %d cells %.2f mW, not scaled" [dict size $tree] [expr {1e3 * $tree_watts}]]
puts [format "IR power: other cells %.1f mW (%.1f mW before scaling by %.3f), macros %.1f mW, total %.1f mW at TT" \
  [expr {1e3 * ($cell_watts - $tree_watts) * $scale}] [expr {1e3 * ($cell_watts - $tree_watts)}] $scale [expr {1e3 * $macro_watts}] \
  [expr {1e3 * (($cell_watts - $tree_watts) * $scale + $tree_watts + $macro_watts)}]]
if {[llength $spread_drivers] > 0} {
  set named [join [lrange $spread_drivers 0 2] ", "]
  if {[llength $spread_drivers] > 3} {
    append named " and [expr {[llength $spread_drivers] - 3}] more"
  }
  puts [format "IR power: %.2f mW of switching spread from %d drivers over their loads: %s" \
    [expr {1e3 * $spread_watts}] [llength $spread_drivers] $named]
}
puts "IR power: $output/estimate.tsv"
