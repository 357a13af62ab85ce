# deliberate test bug
# Eight delay cells go in front of one leaf buffer of the clk tree, so its
# registers are clocked far later than the rest and tests/clock_skew.tcl
# must fail on the result.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# a leaf buffer of the register tree
set leaf NULL
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set leaf $inst
        break
    }
}
if {$leaf eq "NULL"} {
    error "no leaf buffer of the clock tree found"
}

set delay_cell [$db findMaster HB4xp67_ASAP7_75t_L]
set input [$leaf findITerm A]
set net [$input getNet]
lassign [$leaf getLocation] x y
$input disconnect
for {set stage 0} {$stage < 8} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell fault_delay_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block fault_delay_net_$stage]
    [$cell findITerm Y] connect $net
}
$input connect $net
puts "fault: eight delay cells ahead of [$leaf getName]"
write_db $::env(FAULT_OUTPUT)
