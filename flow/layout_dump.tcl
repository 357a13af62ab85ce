# Instance boxes of a database by unit, for the layout picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_CSV) w]
set die [$block getDieArea]
puts $out "die,[expr {[$die xMax] / double($micron)}],[expr {[$die yMax] / double($micron)}],,"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set box [$inst getBBox]
    set unit [lindex [split [$inst getName] /] 0]
    if {[$master isBlock]} {
        set unit macro
    } elseif {![string match u_* $unit]} {
        set unit other
    }
    puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" $unit \
        [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
close $out
