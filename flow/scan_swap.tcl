# Scan flop swap, after the floorplan
set_thread_count $::env(NUM_CORES)
read_db build/tlr/floorplan.odb
source flow/corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# scan twins of the plain flops
set twins {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^DFFHQN(x[0-9]+_.*)$} [$master getName] -> flavour]} {
      set twin [$db findMaster SDFH$flavour]
      if {$twin ne "NULL"} {
        dict set twins [$master getName] $twin
      }
    }
  }
}

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  error "scan_en is not a connected port of [$block getName]"
}
set scan_en [$scan_en_term getNet]

# every register and latch of the netlist
set registers [all_registers]
if {[llength $registers] == 0} {
  error "no registers found: the Liberty files must be read before the swap"
}

set swapped {}
set already 0
set failed {}
foreach register $registers {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match SDFH* $name]} {
    incr already
    continue
  }
  if {![dict exists $twins $name]} {
    lappend failed "[$inst getName] ($name)"
    continue
  }

  # The scan twin has two more pins, which swapMaster refuses, so the flop is
  # rebuilt under its own name and the old instance removed.
  set flop [$inst getName]
  $inst rename "${flop}_plain"
  set scan [odb::dbInst_create $block [dict get $twins $name] $flop 0 [$inst getModule]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  $scan setOrient [$inst getOrient]
  $scan setLocation {*}[$inst getLocation]
  $scan setPlacementStatus [$inst getPlacementStatus]
  $scan setDoNotTouch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  dict incr swapped $name
}

# clock gates keep SE on scan_en from the RTL
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    incr gates
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne $scan_en} {
      lappend failed "[$inst getName] (clock gate SE not on scan_en)"
    }
  }
}

set total 0
dict for {name count} $swapped {
  puts [format "scan swap: %-24s %6d" $name $count]
  incr total $count
}
puts "scan swap: $total flops swapped, $already already scan flops, $gates clock gates checked"

if {[llength $failed] > 0} {
  foreach line [lrange $failed 0 49] {
    puts "scan swap: cannot swap $line"
  }
  error "scan swap: [llength $failed] registers or clock gates cannot be made scannable"
}

write_db build/tlr/scan_swap.odb
