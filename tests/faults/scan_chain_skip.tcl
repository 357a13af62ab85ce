# deliberate test bug
# Chain 3 skips its flop at position 99, so the chain list no longer matches
# the netlist and tests/scan_shift.sh must fail on the result.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

set skipped {}
set feeder {}
set target {}
set list [open $::env(FAULT_CHAINS)]
while {[gets $list line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] chain position name
  if {$chain == 3 && $position == 98} {
    set feeder [$block findInst $name]
  }
  if {$chain == 3 && $position == 100} {
    set target [$block findInst $name]
  }
}
close $list

set si [$target findITerm SI]
$si disconnect
$si connect [[$feeder findITerm QN] getNet]
puts "fault: SI of [$target getName] now taken from [$feeder getName]"
write_db $::env(FAULT_OUTPUT)
