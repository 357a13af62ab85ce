# Scan chain stitch by location, after detailed placement
set_thread_count $::env(NUM_CORES)
# The placed database with the IR fix's straps and vias (make ir_fix)
read_db build/tlr/ir_fix.odb
source flow/corners.tcl
read_sdc constraints/tlr_func.sdc

# As in placement, scan_en and test_mode stay free, so that repair sees the
# shift paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan stitch: [$inst getName] has no output"
}

# Walk a clock pin back to its port through clock gates (GCLK from CLK) and
# buffers. Anything else, an inverter included, leaves the flop without a
# domain, and the stitch fails on it.
proc clock_domain {net} {
  global domain_of_net
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  set domain none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set domain [$bterm getName]
    }
  }
  set driver [signal_driver $net]
  if {$domain eq "none" && $driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set next [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set next [[single_input $inst] getNet]
    } else {
      set next NULL
    }
    if {$next ne "NULL"} {
      set domain [clock_domain $next]
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

# The clock gate in front of a flop, or nothing for a free-running flop. Each
# gate heads its own branch of the tree.
proc clock_gate {net} {
  global gate_of_net
  if {[info exists gate_of_net($net)]} {
    return $gate_of_net($net)
  }
  set gate {}
  set driver [signal_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set gate [$inst getName]
    } elseif {[is_buffer $inst]} {
      set gate [clock_gate [[single_input $inst] getNet]]
    }
  }
  set gate_of_net($net) $gate
  return $gate
}

# scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL"} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    error "scan stitch: [$inst getName] is a [$master getName], not a rising-edge scan flop"
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  set domain [clock_domain $net]
  if {$domain ni {clk hclk}} {
    error "scan stitch: clock of [$inst getName] does not trace back to clk or hclk ($domain)"
  }
  dict set flops $inst $domain
}
puts "scan stitch: [dict size $flops] scan flops"

# Synchronizer pairs are stitched first stage then second stage, so that the
# first stage feeds only its own second stage in every mode and never ends a
# chain. The first stage is tlr_sync's register first, found by name in the
# flat netlist. Synthesis names the second stage after the module's output,
# so it is found as the one flop that the first stage feeds.
set second_of {}
set seconds {}
foreach inst [dict keys $flops] {
  if {![regexp {[./]first(\\\[[0-9]+\\\])?(\$.*)?$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set followers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $flops $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend followers $load
      } elseif {[single_input $load] eq $iterm} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $followers] != 1} {
    error "scan stitch: synchronizer first stage [$inst getName] feeds [llength $followers] flops, not one second stage"
  }
  set second [lindex $followers 0]
  if {[dict get $flops $second] ne [dict get $flops $inst]} {
    error "scan stitch: synchronizer [$inst getName] has its second stage in another domain"
  }
  dict set second_of $inst $second
  dict set seconds $second 1
}
if {[dict size $second_of] == 0} {
  error "scan stitch: no synchronizer first stage found"
}
puts "scan stitch: [dict size $second_of] synchronizer pairs kept together"

# stitch units at their placed centres, by domain
set units {clk {} hclk {}}
dict for {inst domain} $flops {
  if {[dict exists $seconds $inst]} {
    continue
  }
  set box [$inst getBBox]
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  set gate [clock_gate [[$inst findITerm CLK] getNet]]
  dict lappend units $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members $gate]
}

# Order a group of units through x-bins in a serpentine, up one bin and down
# the next, west to east or east to west. The bin width balances bin
# crossings against the zigzag inside a bin.
proc serpentine {group direction} {
  set count 0
  foreach unit $group {
    incr count [llength [lindex $unit 2]]
  }
  set group [lsort -integer -index 0 $group]
  set x0 [lindex $group 0 0]
  set width [expr {max(1, [lindex $group end 0] - $x0)}]
  set ys [lsort -integer [lmap unit $group {lindex $unit 1}]]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set bin [expr {max(1, sqrt(3.0 * $width * $height / $count))}]
  set keyed {}
  foreach unit $group {
    lassign $unit x y
    set column [expr {int(($x - $x0) / $bin)}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $unit]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Cut units sorted along one axis into a number of groups of equal flop count.
proc split_even {units parts} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set groups {}
  set taken 0
  set index 0
  for {set part 0} {$part < $parts} {incr part} {
    set target [expr {round(($part + 1) * double($total) / $parts)}]
    set group {}
    while {$taken < $target && $index < [llength $units]} {
      set unit [lindex $units $index]
      lappend group $unit
      incr taken [llength [lindex $unit 2]]
      incr index
    }
    lappend groups $group
  }
  return $groups
}

# The scan pins sit on the west edge, and the functional budgets on them
# leave no room for a run along the strip. Each clk chain therefore takes a
# lane across the strip and comes back, so that both ends lie near the west
# edge: out east through the free-running flops of the lane and back west
# through the gated ones. The lanes take the chains in the order of their
# scan_in pins, north first.
#
# Hold on a hop between two branches of the tree pays the derates on all of
# both branches below their common point, and on a trial tree most such hops
# failed hold by up to 95 ps at FF. The gated flops of a lane are therefore
# stitched one clock gate after the other, so that a chain changes branch
# once for each gate it passes. The gates take turns in direction, ending
# westward. A gate of a wide register serves one group of 32 bit columns,
# so the gates come group by group and most changes stay within a group,
# on neighbouring leaves of the tree. Taking a group's flops in location
# order instead, whatever their gate, halved the scan wire but made fifteen
# times as many hops fail hold on a trial tree.
set core_chains 15
set lanes [lreverse [split_even [lsort -integer -index 1 [dict get $units clk]] $core_chains]]
set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL"} {
    error "scan stitch: port scan_in\[$chain\] is needed"
  }
  lappend pins [list $chain [[$term getBBox] yMin]]
}
set chains {}
set branch_changes 0
foreach pin [lsort -integer -decreasing -index 1 $pins] lane $lanes {
  if {[llength $lane] < 2} {
    error "scan stitch: chain [lindex $pin 0] gets fewer than two clk flops"
  }
  set free {}
  set by_gate [dict create]
  foreach unit $lane {
    set gate [lindex $unit 3]
    if {$gate eq {}} {
      lappend free $unit
    } else {
      dict lappend by_gate $gate $unit
    }
  }
  set order {}
  if {[llength $free] > 0} {
    set order [serpentine $free east]
  }

  # gates from east to west by their centre in this lane
  set centres {}
  dict for {gate group} $by_gate {
    set sum 0
    foreach unit $group {
      incr sum [lindex $unit 0]
    }
    lappend centres [list $gate [expr {double($sum) / [llength $group]}]]
  }
  set gates [lsort -real -decreasing -index 1 $centres]
  set count [llength $gates]
  for {set index 0} {$index < $count} {incr index} {
    set direction [expr {($count - 1 - $index) % 2 == 0 ? "west" : "east"}]
    set order [concat $order [serpentine [dict get $by_gate [lindex $gates $index 0]] $direction]]
  }
  incr branch_changes [expr {$count + ([llength $free] > 0 ? 1 : 0) - 1}]
  dict set chains [lindex $pin 0] [list clk $order]
}
puts "scan stitch: clk chains change clock branch $branch_changes times"

# chain 15 holds the hclk flops, which stand together by the west edge
if {[llength [dict get $units hclk]] == 0} {
  error "scan stitch: no hclk flops for chain 15"
}
dict set chains 15 [list hclk [serpentine [dict get $units hclk] east]]

# Remove a net that lost its last load, and its driver with it when that
# drives nothing else: the tie and buffers behind scan_out, or the buffers
# of an earlier stitch.
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [signal_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match TIE* [$cell name]])} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    sweep $input
  }
}

# clear earlier stitching
dict for {inst domain} $flops {
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net ne "NULL"} {
    $si disconnect
    sweep $net
  }
}

# connect each chain from port to port
set out [open build/tlr/scan_chains.txt w]
puts $out "# chain position instance domain"
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [dict get $chains $chain] domain order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }

  # Port buffers that placement put on the idle scan ports stand wherever
  # their loads or ties were. They are removed with the tie behind
  # scan_out, which the RTL drives low, and repair buffers the new nets.
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      sweep [output_net [$iterm getInst]]
    }
  }
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    sweep $tied
  }

  set ys [lsort -integer [lmap unit $order {lindex $unit 1}]]
  set position 0
  set length 0
  set box [$scan_in getBBox]
  set previous [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach unit $order {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      puts $out "$chain $position [$inst getName] $domain"
      incr position
    }
    set length [expr {$length + abs([lindex $unit 0] - [lindex $previous 0]) + abs([lindex $unit 1] - [lindex $previous 1])}]
    set previous [lrange $unit 0 1]
  }
  $scan_out connect $net
  set box [$scan_out getBBox]
  set length [expr {$length + abs([$box xMin] - [lindex $previous 0]) + abs([$box yMin] - [lindex $previous 1])}]
  puts [format "scan stitch: chain %2d %-4s %5d flops, y %5.1f to %5.1f um, %5.0f um from port to port" $chain $domain $position \
    [expr {double([lindex $ys 0]) / $dbu}] [expr {double([lindex $ys end]) / $dbu}] [expr {double($length) / $dbu}]]
}
close $out

# port buffers
# Every port meets a buffer before any logic, as the functional ports do
# from placement's buffer_ports. The stitch above joins the scan ports to
# flops directly, and repair buffered only the long ones (route-4 left 7
# scan ports without a buffer), so each scan port gets a buffer of its own
# at the port. A dont_touch buffer would keep repair from buffering the long
# wire to it (RSZ-3006), so the buffers are left free.
set before [llength [$block getInsts]]
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set core [$block getCoreArea]
proc port_buffer {bterm name} {
  global block port_master core
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan stitch: port [$bterm getName] has no net"
  }
  set inst [odb::dbInst_create $block $port_master $name]
  set out [odb::dbNet_create $block "${name}_y"]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
  } else {
    $bterm disconnect
    $bterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set chain 0} {$chain < 16} {incr chain} {
  port_buffer [$block findBTerm "scan_in\[$chain\]"] scan_in_buf_$chain
  port_buffer [$block findBTerm "scan_out\[$chain\]"] scan_out_buf_$chain
}
puts "scan stitch: 32 scan port buffers"

# buffer long scan wires and legalize
estimate_parasitics -placement
repair_design
set added [expr {[llength [$block getInsts]] - $before}]
puts "scan stitch: $added cells added by port buffers and repair"
if {$added > 0} {
  set_placement_padding -global -right 1
  detailed_placement
}
check_placement -verbose

write_db build/tlr/scan_stitch.odb
