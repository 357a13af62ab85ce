# IR hot-spot fix from the drop map: supply straps and vias, or clock buffers moved

set_thread_count $::env(NUM_CORES)
set step [expr {[info exists ::env(FIX_STEP)] ? $::env(FIX_STEP) : "straps"}]
set database [expr {[info exists ::env(FIX_INPUT)] ? $::env(FIX_INPUT) : "build/tlr/place.odb"}]
set drop_map [expr {[info exists ::env(FIX_MAP)] ? $::env(FIX_MAP) : "build/tlr/ir_fix/before"}]
set output [expr {[info exists ::env(FIX_OUTPUT)] ? $::env(FIX_OUTPUT) : "build/tlr/ir_fix.odb"}]
set overlay [expr {[info exists ::env(FIX_OVERLAY)] && $::env(FIX_OVERLAY) eq "1"}]
if {$step ni {straps clock}} {
  error "IR fix: FIX_STEP is straps or clock, not $step"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::units}]
}

# drop map
# Both files come from flow/ir.tcl on this same database. A map of another
# placement would put the fix in the wrong places, so the map must list
# exactly the instances that the database joins to each supply. Fillers,
# taps and macros are not taken as hot cells.
set supply_volts 0.7
set hot_share 0.8
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set hot {}
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    error "IR fix: $database has no net $net_name"
  }
  set joined {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    dict set joined [string map {\\ {}} [[$iterm getInst] getName]] 1
  }
  set file $drop_map/$net_name.voltage.csv
  if {![file readable $file]} {
    error "IR fix: no drop map $file"
  }
  set stream [open $file]
  set header [split [gets $stream] ,]
  set columns {}
  foreach name {Instance {X location} {Y location} Voltage} {
    set index [lsearch -exact $header $name]
    if {$index < 0} {
      error "IR fix: $file has no column '$name'"
    }
    lappend columns $index
  }
  set points {}
  set seen {}
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign [lmap index $columns { lindex $fields $index }] name x y volts
    set name [string map {\\ {}} $name]
    if {![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "IR fix: unreadable line in $file: $line"
    }
    if {![dict exists $joined $name]} {
      error "IR fix: $file names $name, which $database lacks or leaves off $net_name"
    }
    set inst [dict get $instances $name]
    dict set seen $name 1
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [[$inst getMaster] isBlock]} continue
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    lappend points [list $drop [expr {round($x * $units)}] [expr {round($y * $units)}] $inst]
  }
  close $stream
  if {[dict size $seen] != [dict size $joined]} {
    error "IR fix: $file covers [dict size $seen] of the [dict size $joined] instances on $net_name in $database"
  }
  if {[dict size $joined] < [dict size $instances]} {
    puts "IR fix: [expr {[dict size $instances] - [dict size $joined]}] instances of $database are not joined to $net_name and not in the map"
  }
  set worst [lindex [lsort -real -decreasing -index 0 $points] 0 0]
  if {$worst <= 0.0} {
    error "IR fix: $file shows no drop on $net_name"
  }
  dict set worst_of $net_name $worst
  set count 0
  foreach point $points {
    if {[lindex $point 0] >= $hot_share * $worst} {
      lappend hot [list $net_name {*}$point]
      incr count
    }
  }
  puts [format "IR fix: %s worst %.2f mV, %d cells at %.0f%% of it or more" $net_name [expr {1e3 * $worst}] \
    $count [expr {100 * $hot_share}]]
}

# routed wires
# The fix runs before routing. A routed database is taken only as a copy
# for the IR record: the new shapes are laid over its signal wires on M6
# and M7, which are counted here and left as they are.
set signal_boxes {}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  incr wired
  if {!$overlay || $step ne "straps"} continue
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer_name $layers {
        if {$layer_name in {M6 M7}} {
          lappend signal_boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
if {$wired > 0 && !$overlay} {
  error "IR fix: $database has $wired routed signal nets, and the fix belongs before routing (FIX_OVERLAY=1 lays it over a copy for the IR record only)"
}

# grid shapes
# Each entry is {net x0 y0 x1 y1} in database units.
proc straps {layer_name} {
  set found {}
  foreach net_name {VDD VSS} {
    foreach wire [[$::block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend found [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $found] == 0} {
    error "IR fix: $::database has no supply straps on $layer_name"
  }
  return $found
}
set m1 [straps M1]
set m5 [straps M5]
set m6 [straps M6]
set m7 [straps M7]
set m8 [straps M8]

# The most common strap size on a layer is the core grid's.
proc common_size {shapes index} {
  set counts {}
  foreach shape $shapes {
    lassign $shape net x0 y0 x1 y1
    dict incr counts [expr {$index == 0 ? $x1 - $x0 : $y1 - $y0}]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}
set m5_width [common_size $m5 0]
set m6_height [common_size $m6 1]
set m7_width [common_size $m7 0]
set m8_height [common_size $m8 1]

# Distance between neighbouring straps of one net, taken from the core
# grid's straps, which run the whole length or height of the core. The
# macro grid's M5 straps have the same width but a pitch of their own.
proc net_pitch {shapes index size} {
  set longest 0
  foreach shape $shapes {
    lassign $shape net x0 y0 x1 y1
    set length [expr {$index == 0 ? $y1 - $y0 : $x1 - $x0}]
    if {$net eq "VDD" && $length > $longest} {
      set longest $length
    }
  }
  set centres {}
  foreach shape $shapes {
    lassign $shape net x0 y0 x1 y1
    if {$net ne "VDD"} continue
    if {$index == 0 && $x1 - $x0 == $size && $y1 - $y0 == $longest} {
      lappend centres [expr {$x0 + $x1}]
    } elseif {$index == 1 && $y1 - $y0 == $size && $x1 - $x0 == $longest} {
      lappend centres [expr {$y0 + $y1}]
    }
  }
  set centres [lsort -integer -unique $centres]
  set steps {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    lappend steps [expr {($b - $a) / 2}]
  }
  if {[llength $steps] == 0} {
    error "IR fix: fewer than two whole VDD straps to take a pitch from"
  }
  return [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]]
}
set m5_pitch [net_pitch $m5 0 $m5_width]
set m8_pitch [net_pitch $m8 1 $m8_height]

if {$step eq "straps"} {

  # grid vias
  # The new vias copy the ones that pdngen made for the same strap sizes,
  # so they keep the grid's cut pitch, which the kit's deck accepts.
  proc via_sizes {via} {
    set sizes {}
    foreach box [$via getBoxes] {
      dict set sizes [[$box getTechLayer] getName] [list [$box getDX] [$box getDY]]
    }
    return $sizes
  }
  proc grid_via {bottom top bottom_size top_size} {
    foreach via [$::block getVias] {
      set params [$via getViaParams]
      if {[[$params getBottomLayer] getName] ne $bottom || [[$params getTopLayer] getName] ne $top} continue
      set sizes [via_sizes $via]
      if {[lsearch -exact [dict get $sizes $bottom] $bottom_size] >= 0
          && [lsearch -exact [dict get $sizes $top] $top_size] >= 0} {
        return $via
      }
    }
    error "IR fix: no grid via from $bottom to $top for straps of [um $bottom_size] and [um $top_size] um"
  }
  set via56 [grid_via M5 M6 $m5_width $m6_height]
  set via67 [grid_via M6 M7 $m6_height $m7_width]
  set via78 [grid_via M7 M8 $m7_width $m8_height]

  # new shapes
  # Every added piece of M6 and M7 is kept, to check the room for the next
  # one and to count what the signal routes lose.
  set supply_wires {}
  foreach net_name {VDD VSS} {
    dict set supply_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  }
  set added {M6 {} M7 {}}
  proc add_strap {net_name layer_name x0 y0 x1 y1} {
    odb::dbSBox_create [dict get $::supply_wires $net_name] [$::tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
    dict lappend ::added $layer_name [list $x0 $y0 $x1 $y1]
  }
  proc add_via {net_name via x y} {
    odb::dbSBox_create [dict get $::supply_wires $net_name] $via $x $y STRIPE
    foreach box [$via getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name in {M6 M7}} {
        dict lappend ::added $layer_name [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }

  # True if the box comes within the spacing of any shape in the list.
  proc crowded {box shapes spacing} {
    lassign $box x0 y0 x1 y1
    foreach shape $shapes {
      lassign [lrange $shape end-3 end] a0 b0 a1 b1
      if {$a0 < $x1 + $spacing && $a1 > $x0 - $spacing && $b0 < $y1 + $spacing && $b1 > $y0 - $spacing} {
        return 1
      }
    }
    return 0
  }

  # edge straps
  # pdngen starts the M6 pairs next to the south core edge, and the pitch
  # can leave a wider band without M6 along the north edge. Rows in such a
  # band reach M6 only through the thin M5 straps. Where hot cells stand
  # in it, the outermost pair is repeated toward the edge, whole tracks
  # further out, as close to it as the first pair stands to the opposite
  # edge, over the hot stretch and one M5 pitch beyond it on each side.
  # M6 and M7 wires wider than 33 nm keep 72 nm from each other.
  set track [[$tech findLayer M6] getPitch]
  set spacing 72
  set top_edge -1
  set bottom_edge [$core yMax]
  foreach shape $m6 {
    lassign $shape net x0 y0 x1 y1
    if {$y1 - $y0 != $m6_height} continue
    set top_edge [expr {max($top_edge, $y1)}]
    set bottom_edge [expr {min($bottom_edge, $y0)}]
  }
  set north_gap [expr {[$core yMax] - $top_edge}]
  set south_gap [expr {$bottom_edge - [$core yMin]}]
  set inset [expr {min($north_gap, $south_gap)}]
  set edge_straps 0
  set lengthened 0
  set edge_vias 0
  foreach side {north south} {
    set gap [expr {$side eq "north" ? $north_gap : $south_gap}]
    set outer [expr {$side eq "north" ? $top_edge : $bottom_edge}]
    set pair {}
    foreach shape $m6 {
      lassign $shape net x0 y0 x1 y1
      if {$y1 - $y0 != $m6_height} continue
      if {($side eq "north" && $y1 > $outer - 2 * $m6_height - $track)
          || ($side eq "south" && $y0 < $outer + 2 * $m6_height + $track)} {
        lappend pair $shape
      }
    }
    set pair_low [tcl::mathfunc::min {*}[lmap shape $pair { lindex $shape 2 }]]
    set pair_high [tcl::mathfunc::max {*}[lmap shape $pair { lindex $shape 4 }]]
    set shift [expr {(($gap - $inset) / $track) * $track}]
    if {$shift < $pair_high - $pair_low + $spacing} continue

    set stretch {}
    foreach point $hot {
      lassign $point net drop x y
      if {($side eq "north" && $y > $outer) || ($side eq "south" && $y < $outer)} {
        lappend stretch $x
      }
    }
    if {[llength $stretch] == 0} continue
    set stretch [lsort -integer $stretch]
    set spans {}
    set start [lindex $stretch 0]
    set end $start
    foreach x [lrange $stretch 1 end] {
      if {$x - $end > 2 * $m5_pitch} {
        lappend spans [list $start $end]
        set start $x
      }
      set end $x
    }
    lappend spans [list $start $end]

    set sign [expr {$side eq "north" ? 1 : -1}]
    foreach span $spans {
      foreach shape $pair {
        lassign $shape net x0 y0 x1 y1
        set left [expr {max($x0, [lindex $span 0] - $m5_pitch)}]
        set right [expr {min($x1, [lindex $span 1] + $m5_pitch)}]
        set low [expr {$y0 + $sign * $shift}]
        set high [expr {$y1 + $sign * $shift}]
        set centre [expr {($low + $high) / 2}]
        add_strap $net M6 $left $low $right $high
        incr edge_straps
        puts [format "IR fix: %s edge strap %s on M6, x %.1f to %.1f, y %.3f to %.3f um" $side $net \
          [um $left] [um $right] [um $low] [um $high]]

        # M5 straps below
        foreach strap $m5 {
          lassign $strap strap_net a0 b0 a1 b1
          if {$strap_net ne $net || $a1 - $a0 != $m5_width || $a0 < $left || $a1 > $right || $b0 > $low || $b1 < $high} continue
          add_via $net $via56 [expr {($a0 + $a1) / 2}] $centre
          incr edge_vias
        }

        # M7 straps above, lengthened to the new strap where they stop short
        foreach strap $m7 {
          lassign $strap strap_net a0 b0 a1 b1
          if {$strap_net ne $net || $a1 - $a0 != $m7_width || $a0 < $left || $a1 > $right} continue
          if {$side eq "north" && $b1 < $high && $b1 > $outer - $m8_pitch} {
            add_strap $net M7 $a0 [expr {$b1 - $m7_width}] $a1 $high
            incr lengthened
          } elseif {$side eq "south" && $b0 > $low && $b0 < $outer + $m8_pitch} {
            add_strap $net M7 $a0 $low $a1 [expr {$b0 + $m7_width}]
            incr lengthened
          } elseif {$b0 > $low || $b1 < $high} {
            continue
          }
          add_via $net $via67 [expr {($a0 + $a1) / 2}] $centre
          incr edge_vias
        }
      }
    }
  }

  # via stacks
  # Where M8 crosses an M5 strap of its own net within one M8 pitch of a
  # hot cell, a stack of vias through M7 and M6 pads joins the two, beside
  # the path over the sparse M7 straps. The M6 pad sits on an M6 track and
  # the M7 pad on an M7 track, both clear of every other supply shape.
  set m7_track [[$tech findLayer M7] getPitch]
  set m6_origin [expr {([lindex $m6 0 2] + [lindex $m6 0 4]) / 2}]
  set m7_origin [expr {([lindex $m7 0 1] + [lindex $m7 0 3]) / 2}]
  set enclosure [expr {($m8_height - [lindex [dict get [via_sizes $via78] M7] 1]) / 2}]
  set m6_shapes [concat $m6 [lmap box [dict get $added M6] { list - {*}$box }]]
  set m7_shapes [concat $m7 [lmap box [dict get $added M7] { list - {*}$box }]]
  set sites {}
  foreach point $hot {
    lassign $point net drop x y
    foreach strap $m8 {
      lassign $strap strap_net x0 y0 x1 y1
      if {$strap_net ne $net || $y1 - $y0 != $m8_height} continue
      set strap_y [expr {($y0 + $y1) / 2}]
      if {abs($strap_y - $y) > $m8_pitch} continue
      foreach column $m5 {
        lassign $column column_net a0 b0 a1 b1
        if {$column_net ne $net || $a1 - $a0 != $m5_width || $b0 > $y0 || $b1 < $y1 || $a0 < $x0 || $a1 > $x1} continue
        set column_x [expr {($a0 + $a1) / 2}]
        if {hypot($column_x - $x, $strap_y - $y) <= $m8_pitch} {
          dict set sites [list $net $column_x $strap_y $y0 $y1] 1
        }
      }
    }
  }
  set stacks 0
  set left_out 0
  foreach site [dict keys $sites] {
    lassign $site net column_x strap_y y0 y1
    set pad_x [expr {$m7_origin + round(double($column_x - $m7_origin) / $m7_track) * $m7_track}]
    set pad7 [list [expr {$pad_x - $m7_width / 2}] [expr {$y0 + $enclosure}] [expr {$pad_x + $m7_width / 2}] [expr {$y1 - $enclosure}]]
    if {[crowded $pad7 $m7_shapes $spacing]} {
      incr left_out
      continue
    }
    set placed 0
    set steps [expr {($y1 - $y0 - $m6_height) / 2 / $track}]
    for {set try 0} {$try <= 2 * $steps && !$placed} {incr try} {
      set offset [expr {($try % 2 ? 1 : -1) * (($try + 1) / 2) * $track}]
      set pad_y [expr {$m6_origin + round(double($strap_y - $m6_origin) / $track) * $track + $offset}]
      if {$pad_y - $m6_height / 2 < $y0 + $enclosure || $pad_y + $m6_height / 2 > $y1 - $enclosure} continue
      set pad6 [list [expr {min($column_x, $pad_x) - $m6_height / 2}] [expr {$pad_y - $m6_height / 2}] \
        [expr {max($column_x, $pad_x) + $m6_height / 2}] [expr {$pad_y + $m6_height / 2}]]
      if {[crowded $pad6 $m6_shapes $spacing]} continue
      add_via $net $via56 $column_x $pad_y
      add_via $net $via67 $pad_x $pad_y
      add_via $net $via78 $pad_x $strap_y
      lappend m6_shapes [list $net {*}$pad6]
      lappend m7_shapes [list $net {*}$pad7]
      incr stacks
      set placed 1
    }
    if {!$placed} {
      incr left_out
    }
  }

  # signal layers taken
  puts "IR fix: $edge_straps edge straps, $lengthened M7 straps lengthened, $edge_vias vias to them"
  puts "IR fix: $stacks via stacks from M8 to M5, $left_out crossings left for lack of room"
  set core_area [expr {double([$core dx]) * [$core dy]}]
  foreach layer_name {M6 M7} {
    set area 0
    foreach box [dict get $added $layer_name] {
      lassign $box x0 y0 x1 y1
      incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
    }
    set overlapped 0
    foreach shape $signal_boxes {
      lassign $shape shape_layer a0 b0 a1 b1
      if {$shape_layer ne $layer_name} continue
      foreach box [dict get $added $layer_name] {
        lassign $box x0 y0 x1 y1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          incr overlapped
          break
        }
      }
    }
    puts [format "IR fix: %s takes %.1f um2 more, %.3f%% of the core%s" $layer_name \
      [expr {$area / double($units * $units)}] [expr {100.0 * $area / $core_area}] \
      [expr {$overlay ? ", over $overlapped signal shapes of the routed copy" : ""}]]
  }
  if {$edge_straps + $stacks == 0} {
    error "IR fix: no strap or via added, though the map has hot cells"
  }

} else {

  # clock buffers
  # A clock buffer draws tens of times the current of a flop through a few
  # um of the thin M1 and M2 rails, so one that stands among hot cells adds
  # its own drop to theirs. The core is cut into 2 um tiles, and the tiles
  # that hold a cell at 90% of the worst drop or more, with the tiles
  # around them, become placement blockages for one detailed placement in
  # which every other cell is held. Tree buffers inside them move to the
  # nearest free sites outside, and the blockages go again. The share is
  # higher than for the straps so that only the worst spots, and a few
  # percent of the tree, are touched.
  set clock_share 0.9
  set tile [expr {2 * $units}]
  set hot_tiles {}
  foreach point $hot {
    lassign $point net drop x y
    if {$drop < $clock_share * [dict get $worst_of $net]} continue
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set hot_tiles [list [expr {$x / $tile + $dx}] [expr {$y / $tile + $dy}]] 1
      }
    }
  }

  # Rail ends that reach past the last M5 strap of their net, beside the
  # macros, hang from a single via stack. A buffer moved there raised the
  # drop of its row from 5.2 to 16.4 mV on a routed copy of route-5, so
  # every tile with rail more than half an M5 pitch from a via stack is
  # blocked as well.
  set weak_tiles {}
  foreach rail $m1 {
    lassign $rail net x0 y0 x1 y1
    set stacks {}
    foreach strap $m5 {
      lassign $strap strap_net a0 b0 a1 b1
      if {$strap_net eq $net && $a1 > $x0 && $a0 < $x1 && $b0 <= $y0 && $b1 >= $y1} {
        lappend stacks [expr {($a0 + $a1) / 2}]
      }
    }
    set reach [expr {$m5_pitch / 2}]
    set bare {}
    set from $x0
    foreach stack [lsort -integer $stacks] {
      if {$stack - $reach > $from} {
        lappend bare [list $from [expr {$stack - $reach}]]
      }
      set from [expr {max($from, $stack + $reach)}]
    }
    if {$x1 > $from} {
      lappend bare [list $from $x1]
    }
    set rows [list [expr {$y0 / $tile}] [expr {$y1 / $tile}]]
    foreach span $bare {
      lassign $span left right
      for {set column [expr {$left / $tile}]} {$column * $tile < $right} {incr column} {
        foreach row $rows {
          dict set weak_tiles [list $column $row] 1
        }
      }
    }
  }
  proc tile_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::tile}] [expr {([$box yMin] + [$box yMax]) / 2 / $::tile}]]
  }
  set tree 0
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} continue
    incr tree
    if {[dict exists $hot_tiles [tile_of $inst]]} {
      dict set buffers $inst [$inst getLocation]
    }
  }
  if {$tree == 0} {
    error "IR fix: $database has no clock tree yet; the clock step belongs after the clock tree stage"
  }
  puts "IR fix: [dict size $buffers] of $tree clock buffers stand in [dict size $hot_tiles] hot tiles, [dict size $weak_tiles] tiles on bare rail ends are kept free"

  if {[dict size $buffers] > 0} {

    # Fillers draw no current and leave no free site, so a routed copy
    # loses them here. That copy is for the IR record only.
    if {$overlay} {
      remove_fillers
    }

    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $buffers $inst]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    set blockages {}
    foreach key [dict keys [dict merge $hot_tiles $weak_tiles]] {
      lassign $key column row
      lappend blockages [odb::dbBlockage_create $block [expr {$column * $tile}] [expr {$row * $tile}] \
        [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}]]
    }
    detailed_placement -max_displacement {40 20}
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement

    set distances {}
    dict for {inst location} $buffers {
      if {[dict exists $hot_tiles [tile_of $inst]]} {
        error "IR fix: [$inst getName] is still in a hot tile"
      }
      lassign $location x0 y0
      lassign [$inst getLocation] x1 y1
      lappend distances [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    }
    puts [format "IR fix: clock buffers moved %.1f um on average, %.1f um at most" \
      [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
  }
}

write_db $output
