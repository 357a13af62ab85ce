# Floorplan, scan and routing-layer targets on a placed database
set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/tlr/global_place.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "build/tlr/floorplan.odb"}]
set chain_list [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]

set passed 0
set failed 0
proc item {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}
proc finish {} {
  global passed failed
  puts "floorplan-check: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# Any error inside a group is a failure of that group: nothing is skipped
# because it could not be read.
proc group {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name 0 "cannot be read: $message"
  }
}

group database {
  read_db $design
  source flow/corners.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  item database 1 "$design, [llength [$block getInsts]] instances"
}
if {![info exists block]} {
  finish
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# cells that carry no signal, such as taps, fill and decaps
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# outline
# The outline is frozen at 46% of the first routed design's area. The
# synthesized netlist, before the scan swap, taps, tree and repair, must
# leave that room, so its utilization of the core stays at or below 46%.
# The core height moves in steps of whole rows on the pin pitch, which at
# this size is about 2.4% of the aspect, so the aspect is held to 3%.
set frozen_core {458.568 90.720}
set utilization_limit 46.0
set aspect_target 5.0
set aspect_tolerance 0.15
group outline {
  set aspect [expr {double([$core dx]) / [$core dy]}]
  item aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.2f:1 (target %.1f +/- %.2f)" [um [$core dx]] [um [$core dy]] $aspect $aspect_target $aspect_tolerance]

  set planned [odb::dbDatabase_create]
  odb::read_db $planned $floorplan
  set planned_block [[$planned getChip] getBlock]
  set planned_core [$planned_block getCoreArea]
  set same [expr {[$planned_core xMin] == [$core xMin] && [$planned_core yMin] == [$core yMin] && [$planned_core xMax] == [$core xMax] && [$planned_core yMax] == [$core yMax]}]
  item "outline unchanged" $same "core of $floorplan against $design"

  set area 0.0
  foreach inst [$planned_block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $area / ([um [$planned_core dx]] * [um [$planned_core dy]])}]
  item utilization [expr {$utilization <= $utilization_limit}] \
    [format "%.1f%% of the core as synthesized (at most %.0f%%)" $utilization $utilization_limit]
  lassign $frozen_core frozen_width frozen_height
  item "frozen outline" [expr {abs([um [$core dx]] - $frozen_width) < 0.001 && abs([um [$core dy]] - $frozen_height) < 0.001}] \
    [format "core %.3f x %.3f um (frozen %.3f x %.3f)" [um [$core dx]] [um [$core dy]] $frozen_width $frozen_height]
}

# pins
# West carries AHB-Lite, scan, test, hclk and both resets. clk sits within
# 2% of the die's width of the middle of the south edge.
proc pin_side {term} {
  global die
  set sides {}
  set centre {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[$box getTechLayer] getRoutingLevel]
    }
  }
  if {[llength [lsort -unique $sides]] != 1} {
    return [list none $centre 0]
  }
  return [list [lindex $sides 0] $centre $layer]
}
group pins {
  set misplaced {}
  set high {}
  set count 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    switch -regexp -- $name {
      {^rx_} { set wanted south }
      {^tx_} { set wanted north }
      {^(clk|rst_n)$} { set wanted south }
      {^(ahb_|scan_|test_mode$|hclk$|hresetn$)} { set wanted west }
      default { set wanted none }
    }
    lassign [pin_side $term] side centre layer
    set pin_centre($name) $centre
    incr count
    if {$side ne $wanted} {
      lappend misplaced "$name ($side, wanted $wanted)"
    }
    if {$layer > 7} {
      lappend high $name
    }
  }
  item "pin sides" [expr {[llength $misplaced] == 0}] \
    "$count ports, [llength $misplaced] on a wrong or unknown edge [lrange $misplaced 0 4]"
  item "pin layers" [expr {[llength $high] == 0}] "[llength $high] ports above M7 [lrange $high 0 4]"

  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set offset [expr {abs([lindex $pin_centre(clk) 0] - $middle) / [$die dx]}]
  item "clock pin" [expr {$offset <= 0.02}] [format "clk %.1f um from the middle of the south edge (%.1f%% of the width)" [um [expr {abs([lindex $pin_centre(clk) 0] - $middle)}]] [expr {100 * $offset}]]

  # rx_data[256*k + b] and tx_data[256*k + b] take position 4*b + k along their edge
  foreach bus {rx_data tx_data} {
    set order {}
    for {set bit 0} {$bit < 1024} {incr bit} {
      lappend order [list [lindex $pin_centre($bus\[$bit\]) 0] [expr {4 * ($bit % 256) + $bit / 256}] $bit]
    }
    set slot -1
    set wrong {}
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry x expected bit
      if {$expected != $slot + 1} {
        lappend wrong "$bus\[$bit\]"
      }
      set slot $expected
    }
    item "$bus order" [expr {[llength $wrong] == 0}] "[llength $wrong] of 1024 bits out of the 4b+k order [lrange $wrong 0 4]"
  }
}

# macros
# Route banks stand upright against the north edge in facing pairs, one
# mirrored, with pins toward a shared channel of about 8 um. The partition
# tables sit in the band under their pipe's banks. Every macro keeps at
# least 1 um clear of rows and cells.
set keep_out [expr {round(1.0 * $dbu)}]
proc pin_side_of_macro {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr count
    }
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}
proc overlaps {a b margin} {
  return [expr {[$a xMin] - $margin < [$b xMax] && [$b xMin] < [$a xMax] + $margin && [$a yMin] - $margin < [$b yMax] && [$b yMin] < [$a yMax] + $margin}]
}
group macros {
  set banks {}
  set tables {}
  set others {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    switch [[$inst getMaster] getName] {
      fakeram7_256x32 { lappend banks $inst }
      fakeram7_64x28 { lappend tables $inst }
      default { lappend others [$inst getName] }
    }
  }
  item "macro count" [expr {[llength $banks] == 8 && [llength $tables] == 2 && [llength $others] == 0}] \
    "[llength $banks] route banks, [llength $tables] partition tables, [llength $others] others"

  set loose {}
  foreach inst [concat $banks $tables] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend loose [$inst getName]
    }
  }
  item "macros fixed" [expr {[llength $loose] == 0}] "[llength $loose] not fixed inside the core [lrange $loose 0 3]"

  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  set wrong {}
  foreach inst $banks {
    if {[$inst getOrient] ni {R0 MY} || abs([[$inst getBBox] yMax] - [$core yMax]) > 0.01 * $dbu} {
      lappend wrong "[$inst getName] ([$inst getOrient])"
    }
  }
  item "banks upright north" [expr {[llength $wrong] == 0}] "[llength $wrong] of 8 not upright against the north edge [lrange $wrong 0 3]"

  set channels {}
  set wrong {}
  foreach {west east} $banks {
    lappend channels [format %.2f [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
    if {[pin_side_of_macro $west] ne "east" || [pin_side_of_macro $east] ne "west"} {
      lappend wrong "[$west getName] and [$east getName]"
    }
  }
  set ok [expr {[llength $wrong] == 0}]
  foreach channel $channels {
    if {$channel < 6.0 || $channel > 10.0} {
      set ok 0
    }
  }
  item "facing pairs" $ok "channels $channels um (6 to 10), [llength $wrong] pairs not facing [lrange $wrong 0 1]"

  # pipe of each macro: the hierarchy prefix that splits the banks four and four
  set pipe_of {}
  for {set depth 1} {$depth < 8} {incr depth} {
    set pipes {}
    foreach inst $banks {
      dict lappend pipes [join [lrange [split [$inst getName] ./] 0 [expr {$depth - 1}]] /] $inst
    }
    if {[dict size $pipes] == 2} {
      break
    }
  }
  set west_pipe [join [lrange [split [[lindex $banks 0] getName] ./] 0 [expr {$depth - 1}]] /]
  set grouped [expr {[dict size $pipes] == 2 && [lrange $banks 0 3] eq [dict get $pipes $west_pipe] && [lindex [lsort -dictionary [dict keys $pipes]] 0] eq $west_pipe}]
  item "pipes grouped" $grouped "west pairs hold $west_pipe, east pairs [lindex [lsearch -all -inline -not [dict keys $pipes] $west_pipe] 0]"

  set bank_bottom [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
  set wrong {}
  foreach inst $tables {
    set box [$inst getBBox]
    set prefix [join [lrange [split [$inst getName] ./] 0 [expr {$depth - 1}]] /]
    if {![dict exists $pipes $prefix]} {
      lappend wrong "[$inst getName] (no pipe)"
      continue
    }
    set own [dict get $pipes $prefix]
    set left [tcl::mathfunc::min {*}[lmap bank $own {[$bank getBBox] xMin}]]
    set right [tcl::mathfunc::max {*}[lmap bank $own {[$bank getBBox] xMax}]]
    if {[$inst getOrient] ni {R0 MY} || [$box yMax] + $keep_out > $bank_bottom || [$box xMin] < $left || [$box xMax] > $right} {
      lappend wrong [$inst getName]
    }
  }
  item "partition tables" [expr {[llength $wrong] == 0}] "[llength $wrong] of 2 not upright under their pipe's banks [lrange $wrong 0 1]"

  set clash {}
  set macros [concat $banks $tables]
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      if {[overlaps [[lindex $macros $i] getBBox] [[lindex $macros $j] getBBox] 0]} {
        lappend clash "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
      }
    }
  }
  item "macro overlap" [expr {[llength $clash] == 0}] "[llength $clash] overlapping pairs [lrange $clash 0 1]"

  # Keep-outs: each macro's ring is free of rows or under a hard blockage,
  # and no cell stands in it. Before legalization a cell counts by its
  # centre.
  set rings {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend rings [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}] [$inst getName]]
  }
  set open_rings {}
  foreach ring $rings {
    lassign $ring x0 y0 x1 y1 name
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        incr rows
      }
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set blocked 1
      }
    }
    if {$rows > 0 && !$blocked} {
      lappend open_rings "$name ($rows rows)"
    }
  }
  item "keep-out setting" [expr {[llength $open_rings] == 0}] \
    "[llength $open_rings] of [llength $rings] macros with rows and no blockage within [um $keep_out] um [lrange $open_rings 0 2]"

  set row_ys {}
  foreach row [$block getRows] {
    dict set row_ys [lindex [$row getOrigin] 1] 1
  }
  set legal 1
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $row_ys [$box yMin]]} {
      set legal 0
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  # Global placement is not legal yet and lets cells overlap the rings, so
  # cells are judged once legalized.
  if {!$legal} {
    puts "NOTE  keep-out cells        not judged: the placement is not legalized, the rows above keep legal cells out"
  } else {
    set inside {}
    foreach cell $boxes {
      lassign $cell cx0 cy0 cx1 cy1 name
      foreach ring $rings {
        lassign $ring x0 y0 x1 y1
        if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
          lappend inside $name
        }
      }
    }
    item "keep-out cells" [expr {[llength $inside] == 0}] "[llength $inside] cells within [um $keep_out] um of a macro [lrange $inside 0 3]"
  }
}

# scan chains
# Traced in the database from each scan_in to its scan_out through buffers
# and inverters, and compared with the chain list.
proc cell_kind {inst} {
  global kind_of_master
  set master [[$inst getMaster] getName]
  if {![info exists kind_of_master($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind_of_master($master) other
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind_of_master($master) buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind_of_master($master) inverter
    }
  }
  return $kind_of_master($master)
}
proc is_buffer {inst} {
  return [expr {[cell_kind $inst] eq "buffer"}]
}
proc is_inverter {inst} {
  return [expr {[cell_kind $inst] eq "inverter"}]
}
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
        lappend found $inst
        continue
      }
      if {[is_buffer $inst] || [is_inverter $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc data_followers {net} {
  set found {}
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
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
        lappend found $inst
      } elseif {[is_buffer $inst] || [is_inverter $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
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
  foreach iterm [$net getITerms] {
    if {$domain ne "none" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set domain [clock_domain [$input getNet]]
        }
      }
    }
  }
  set domain_of_net($net) $domain
  return $domain
}
if {$chain_list eq ""} {
  puts "NOTE  scan chains           not judged: no chain list named (CHECK_CHAINS), as before the stitch"
} else {
  group chains {
    set scan_flops {}
    set plain {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        dict set scan_flops $inst 1
      }
    }
    foreach register [all_registers] {
      set inst [sta::sta_to_db_inst $register]
      if {![[$inst getMaster] isBlock] && ![dict exists $scan_flops $inst]} {
        lappend plain [$inst getName]
      }
    }
    item "full scan" [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
      "[dict size $scan_flops] scan flops, [llength $plain] registers without scan [lrange $plain 0 3]"

    # every scan flop and clock gate enabled from scan_en
    set enabled {}
    set scan_en [[$block findBTerm scan_en] getNet]
    set nets [list $scan_en]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE"} {
          dict set enabled $inst 1
        } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    set gates 0
    set loose {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master findMTerm SE] eq "NULL" || [$master isBlock]} {
        continue
      }
      if {[$master findMTerm GCLK] ne "NULL"} {
        incr gates
      }
      if {![dict exists $enabled $inst]} {
        lappend loose [$inst getName]
      }
    }
    item "scan enable" [expr {[llength $loose] == 0}] \
      "[dict size $scan_flops] scan flops and $gates clock gates, [llength $loose] with SE not driven from scan_en [lrange $loose 0 3]"

    set traced {}
    set lengths {}
    set problems {}
    set on_chain {}
    for {set chain 0} {$chain < 16} {incr chain} {
      set port [$block findBTerm "scan_in\[$chain\]"]
      set next [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [scan_successors [$port getNet]]}]
      set members {}
      while {[llength $next] == 1 && [string match *dbInst [lindex $next 0]]} {
        set inst [lindex $next 0]
        if {[dict exists $on_chain $inst]} {
          lappend problems "chain $chain loops or joins another at [$inst getName]"
          set next {}
          break
        }
        dict set on_chain $inst $chain
        lappend members $inst
        set next [scan_successors [[$inst findITerm QN] getNet]]
      }
      if {[llength $next] != 1 || [[lindex $next 0] getName] ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain does not end on scan_out\[$chain\] alone after [llength $members] flops"
      }
      dict set traced $chain $members
      lappend lengths [llength $members]
    }
    set stray [expr {[dict size $scan_flops] - [dict size $on_chain]}]
    item "chains traced" [expr {[llength $problems] == 0 && $stray == 0}] \
      "16 chains of $lengths flops, $stray scan flops on no chain [lrange $problems 0 2]"

    set mixed {}
    dict for {chain members} $traced {
      set domains {}
      foreach inst $members {
        dict set domains [clock_domain [[$inst findITerm CLK] getNet]] 1
      }
      set wanted [expr {$chain == 15 ? "hclk" : "clk"}]
      if {[dict keys $domains] ne $wanted} {
        lappend mixed "chain $chain on [dict keys $domains]"
      }
    }
    item "chain domains" [expr {[llength $mixed] == 0}] "chains 0 to 14 on clk and 15 on hclk, [llength $mixed] differ [lrange $mixed 0 2]"

    set core_lengths [lrange $lengths 0 14]
    set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 15.0}]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    item "chain balance" [expr {$mean > 0 && $spread <= max(2, 0.01 * $mean)}] \
      [format "clk chains %d to %d flops, spread %d (at most 1%% of the mean %.0f)" [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths] $spread $mean]

    # A synchronizer's first stage is tlr_sync's register first, and its
    # second stage the one flop that it feeds.
    set bad_ends {}
    set split {}
    set synchronizers 0
    dict for {inst flag} $scan_flops {
      if {![regexp {[./]first(\\\[[0-9]+\\\])?(\$.*)?$} [$inst getName]]} {
        continue
      }
      incr synchronizers
      set seconds [data_followers [[$inst findITerm QN] getNet]]
      if {![dict exists $on_chain $inst]} {
        continue
      }
      set members [dict get $traced [dict get $on_chain $inst]]
      set index [lsearch -exact $members $inst]
      if {$index == [llength $members] - 1} {
        lappend bad_ends [$inst getName]
      } elseif {[llength $seconds] != 1 || [lindex $members [expr {$index + 1}]] ne [lindex $seconds 0]} {
        lappend split [$inst getName]
      }
    }
    item "chain ends" [expr {$synchronizers > 0 && [llength $bad_ends] == 0}] \
      "$synchronizers synchronizer first stages, [llength $bad_ends] end a chain [lrange $bad_ends 0 2]"

    # In shift mode a first stage must still feed only its own second stage.
    item "synchronizer pairs" [expr {[llength $split] == 0}] \
      "[llength $split] first stages not followed in their chain by their own second stage [lrange $split 0 2]"

    set listed {}
    set file [open $chain_list]
    while {[gets $file line] >= 0} {
      if {[string match #* $line]} {
        continue
      }
      lassign [regexp -all -inline {\S+} $line] chain position name domain
      dict lappend listed $chain $name
    }
    close $file
    set differ {}
    dict for {chain members} $traced {
      set names [lmap inst $members {$inst getName}]
      if {![dict exists $listed $chain] || [dict get $listed $chain] ne $names} {
        lappend differ $chain
      }
    }
    item "chain list" [expr {[llength $differ] == 0 && [dict size $listed] == 16}] "$chain_list, [llength $differ] chains differ from the database [lrange $differ 0 4]"
  }
}

# routing layers
# Signals route on M1 to M7. M8 and M9 carry power only.
group routing {
  set top [$block getMaxRoutingLayer]
  item "routing setting" [expr {$top >= 1 && $top <= 7}] "maximum signal routing layer of the database: level $top"

  set settings {}
  foreach file [concat [glob flow/*.tcl] flow/config.mk] {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[regexp {MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $line -> layer]} {
        lappend settings "[file tail $file]:$layer"
      }
      if {[string match *set_routing_layers* $line]} {
        foreach {range layer} [regexp -all -inline {M[0-9]-(M[0-9])} $line] {
          lappend settings "[file tail $file]:$layer"
        }
      }
    }
    close $handle
  }
  set above [lsearch -all -inline -regexp $settings {:M[89]$}]
  item "flow settings" [expr {[llength $above] == 0}] "top layers set in flow/ [lsort -unique $settings], [llength $above] above M7"

  set decoder [odb::dbWireDecoder]
  set wires 0
  set high {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
          lappend high [$net getName]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wires
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        if {[[$decoder getLayer] getRoutingLevel] > 7} {
          lappend high [$net getName]
          break
        }
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        if {[[[$decoder getTechVia] getTopLayer] getRoutingLevel] > 7} {
          lappend high [$net getName]
          break
        }
      }
    }
  }
  item "signal wires" [expr {[llength $high] == 0}] "$wires routed signal nets, [llength $high] with wire above M7 [lrange $high 0 3]"
}

finish
