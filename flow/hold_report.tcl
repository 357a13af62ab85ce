# Hold buffers by path class, mode and unit
#
#   HOLD_DB=build/tlr/final.odb openroad -no_init -exit flow/hold_report.tcl
#
# Repair names its hold buffers hold*. Each is followed forward through
# buffers to the pins it delays and back through buffers to the driver of
# its path. A path into a scan input (SI) is a shift-mode path; one into a
# data or enable pin is a functional one. The unit is the first level of
# the receiving register's name.

set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "build/tlr/final.odb"}]
read_db $database
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the pins that a net reaches through buffers
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[sinks_of [[$inst findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

# the driver of a net, back through buffers
proc source_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        return none
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
        return [source_of [[$inst findITerm A] getNet]]
    }
    if {[[$inst getMaster] isSequential]} {
        return register
    }
    return logic
}

set buffers 0
set classes [dict create]
set units [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    # only the first buffer of a chain speaks for the chain
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} continue
    incr buffers
    set source [source_of $input]
    foreach sink [sinks_of [[$inst findITerm Y] getNet]] {
        if {[string match *dbBTerm* $sink]} {
            set kind "output port"
            set unit top
        } else {
            set pin [[$sink getMTerm] getName]
            set sink_inst [$sink getInst]
            if {$pin eq "SI"} {
                set kind "scan input (shift)"
            } elseif {[[$sink_inst getMaster] isSequential]} {
                set kind "register data (func)"
            } else {
                set kind "logic input"
            }
            set unit [lindex [split [$sink_inst getName] /] 0]
            if {$unit eq [$sink_inst getName]} {
                set unit top
            }
        }
        dict incr classes "$source -> $kind"
        dict incr units "$unit, $kind"
    }
}

set chains 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr chains
    }
}
puts "hold report: $database, $chains hold buffers in $buffers chains"
foreach key [lsort [dict keys $classes]] {
    puts [format "hold report: class %-45s %6d pins" $key [dict get $classes $key]]
}
foreach key [lsort [dict keys $units]] {
    puts [format "hold report: unit %-45s %6d pins" $key [dict get $units $key]]
}
if {$chains == 0} {
    error "hold report: no hold buffer in $database"
}
