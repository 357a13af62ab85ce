# Power grid and bump straps

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(PDN_INPUT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites
# Bumps sit on a 48 um grid in two rows at mid-height plus and minus 24 um, in
# columns centred on the die. Supplies alternate in a checkerboard with VDD at
# the south-west bump.
set bump_pitch 48.0
set pad_size 16.0
set strap_width 2.0
set strap_pitch 4.0
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
set die_x [expr {[$die xMin] / double($units)}]
set die_y [expr {[$die yMin] / double($units)}]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

# A column's four straps span 14 um and must lie inside the core.
set group_width [expr {3 * $strap_pitch + $strap_width}]
set columns [expr {int(floor(($core_right - $core_left - $group_width) / $bump_pitch)) + 1}]
set centre_x [expr {$die_x + $die_width / 2.0}]
set middle_y [expr {$die_y + $die_height / 2.0}]
set first_column [expr {$centre_x - ($columns - 1) * $bump_pitch / 2.0}]
set rows [list [expr {$middle_y - $bump_pitch / 2.0}] [expr {$middle_y + $bump_pitch / 2.0}]]
if {$columns < 1 || [lindex $rows 0] - $pad_size / 2.0 < $core_bottom || [lindex $rows 1] + $pad_size / 2.0 > $core_top} {
  error "the core ([expr {$core_right - $core_left}] x [expr {$core_top - $core_bottom}] um) cannot hold two bump rows"
}

set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$first_column + $column * $bump_pitch}]
  foreach y $rows row {0 1} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net $x $y]
  }
}

# M9 straps
# M9 is at most 2 um wide, so every bump lands on four 2 um straps of its own
# supply. Under a bump column the straps are cut at mid-height, the south half
# on the south bump's supply and the north half on the north bump's. Straps
# between columns alternate VDD and VSS over the full height. pdngen cannot
# change a strap's supply along its length, so these are drawn here.
proc to_dbu {value} {
  return [expr {round($value * $::units)}]
}

set m9 [$tech findLayer M9]
set supply_wire [dict create]
foreach net_name {VDD VSS} {
  dict set supply_wire $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set gap 2.0
set slot [expr {int(ceil(($core_left + $strap_width / 2.0 - $first_column - $strap_pitch / 2.0) / $strap_pitch))}]
while {1} {
  set x [expr {$first_column + $strap_pitch / 2.0 + $slot * $strap_pitch}]
  if {$x + $strap_width / 2.0 > $core_right} {
    break
  }
  set left [to_dbu [expr {$x - $strap_width / 2.0}]]
  set right [to_dbu [expr {$x + $strap_width / 2.0}]]
  set phase [expr {($slot % 12 + 12) % 12}]
  set column [expr {int(floor(($x - $first_column + $bump_pitch / 2.0) / $bump_pitch))}]
  if {$phase in {10 11 0 1} && $column >= 0 && $column < $columns} {
    set south [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    set north [expr {$column % 2 == 0 ? "VSS" : "VDD"}]
    odb::dbSBox_create [dict get $supply_wire $south] $m9 $left [to_dbu $core_bottom] $right [to_dbu [expr {$middle_y - $gap / 2.0}]] STRIPE
    odb::dbSBox_create [dict get $supply_wire $north] $m9 $left [to_dbu [expr {$middle_y + $gap / 2.0}]] $right [to_dbu $core_top] STRIPE
  } else {
    set net_name [expr {$slot % 2 == 0 ? "VDD" : "VSS"}]
    odb::dbSBox_create [dict get $supply_wire $net_name] $m9 $left [to_dbu $core_bottom] $right [to_dbu $core_top] STRIPE
  }
  incr slot
}

# standard cell grid
# Each M5 pair takes the rails up through a via stack at every row, and the
# stacks' pads on M2 to M4 lie in the signal tracks. At one pair every 5.4 um
# the detailed router of route-3 left most of its violations on M2 to M4
# (end-of-line and spacing) after three passes of over an hour each, so the
# pairs stand 10.8 um apart. The rails' own drop
# between stacks stays far below its budget: about 0.5 mV at 10.8 um, for
# 5 A/mm2 on a 0.27 um row and about 25 ohm/um for M1 and M2 in parallel.
# M7 carries signals as well, so its straps are single and one every 5.4 um.
# M8 and M9 carry power only and give each supply 25% of the layer. pdngen's
# default via arrays between M6 and M7, and between M8 and M9, stand closer
# than the kit's deck allows, so those get a wider cut pitch.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# SRAM grid
# The macros' supply pins run along M4 across their whole width, so M5 straps
# over each macro pick them up and join the M6 straps above. The halo must
# stay narrower than the rows' own distance from the macros, or the rails of
# the rows beside a macro lose their M5 straps.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_masters [$master getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
if {[llength $sram_masters] > 0} {
  define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6 -snap_to_grid
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# M8 to M9 vias
# The M9 straps drawn above form a grid of their own that only takes vias.
# They are drawn before pdngen runs, so that it trims no M8 strap short of
# the outermost M9 straps.
define_pdn_grid -existing -name bump_straps
add_pdn_connect -grid bump_straps -layers {M8 M9} -cut_pitch 0.114
pdngen

# supply pins
# The strap segments under each 16 um pad are the block's only supply pins.
foreach bump $bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    $port setSpecial
  }
  set pin [odb::dbBPin_create $port]
  foreach offset {-6 -2 2 6} {
    set strap_x [expr {$x + $offset}]
    odb::dbBox_create $pin $m9 [to_dbu [expr {$strap_x - $strap_width / 2.0}]] [to_dbu [expr {$y - $pad_size / 2.0}]] \
      [to_dbu [expr {$strap_x + $strap_width / 2.0}]] [to_dbu [expr {$y + $pad_size / 2.0}]]
  }
  $pin setPlacementStatus FIRM
  puts [format "bump %s at (%.3f, %.3f)" $net_name $x $y]
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

if {[info exists ::env(PDN_OUTPUT)]} {
  write_db $::env(PDN_OUTPUT)
}
