# deliberate test bug
# LVT and RVT cells are swapped for their SLVT twins until SLVT holds 35% of
# the standard cells, so tests/slvt_share.tcl must fail on the result.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } else {
    lappend cells $inst
  }
}

set wanted [expr {int(ceil(0.35 * ($slvt + [llength $cells])))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set twin [$db findMaster [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
if {$slvt < $wanted} {
  error "only $slvt SLVT cells after the swap, $wanted wanted"
}
puts "fault: $swapped cells swapped to SLVT, $slvt of [expr {$slvt + [llength $cells] - $swapped}] now SLVT"
write_db $::env(FAULT_OUTPUT)
