# Router violations by layer and type, at a pin or in the wiring, and by column

read_db $::env(VIOLATIONS_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report $::env(VIOLATIONS_REPORT)

# A violation counts as pin access when it lies within 0.1 um of a pin of
# one of the signal nets that it names. Pins are taken as their iterm boxes.
set margin [expr {round(0.1 * $units)}]
proc pin_boxes {name} {
    global block pin_box
    if {[info exists pin_box($name)]} {
        return $pin_box($name)
    }
    set boxes {}
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route violations: net $name of the report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        set pin_box($name) {}
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set pin_box($name) $boxes
    return $boxes
}

# parse
set file [open $report]
set type ""
set nets {}
set total 0
set line_number 0
array set count {}
array set column {}
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^violation type: (.+)$} $line -> type]} {
        set type [string map {{ } _} $type]
        set nets {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
        set nets {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            lappend nets $name
        }
    } elseif {[regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
        if {$type eq ""} {
            error "route violations: line $line_number of $report has a box before any type"
        }
        set left [expr {round($x1 * $units) - $margin}]
        set bottom [expr {round($y1 * $units) - $margin}]
        set right [expr {round($x2 * $units) + $margin}]
        set top [expr {round($y2 * $units) + $margin}]
        set place wire
        foreach name $nets {
            foreach box [pin_boxes $name] {
                lassign $box pin_left pin_bottom pin_right pin_top
                if {$left <= $pin_right && $right >= $pin_left && $bottom <= $pin_top && $top >= $pin_bottom} {
                    set place pin
                    break
                }
            }
            if {$place eq "pin"} break
        }
        incr total
        set key "$layer $type $place"
        if {![info exists count($key)]} {
            set count($key) 0
        }
        incr count($key)
        set slot [expr {int(floor($x1 / 10.0)) * 10}]
        if {![info exists column($slot)]} {
            set column($slot) 0
        }
        incr column($slot)
    } elseif {![regexp {^\s*$} $line]} {
        error "route violations: line $line_number of $report not understood: $line"
    }
}
close $file
if {$total == 0 && [file size $report] > 0} {
    error "route violations: no violation read from $report"
}

# by layer, type and place
puts [format "%-6s %-28s %8s %8s" layer type pin wire]
set pin_total 0
foreach key [lsort -unique [lmap key [array names count] { lrange $key 0 1 }]] {
    lassign $key layer type
    set at_pin [expr {[info exists count($key\ pin)] ? $count($key\ pin) : 0}]
    set in_wire [expr {[info exists count($key\ wire)] ? $count($key\ wire) : 0}]
    incr pin_total $at_pin
    puts [format "%-6s %-28s %8d %8d" $layer $type $at_pin $in_wire]
}
puts [format "route violations: %d, %d (%.1f%%) within 0.1 um of a pin of their nets" \
    $total $pin_total [expr {$total ? 100.0 * $pin_total / $total : 0}]]

# by column of 10 um
foreach slot [lsort -integer [array names column]] {
    puts [format "x %5d um %6d" $slot $column($slot)]
}
