# Hand-off views for chip integration: GDS, LEF, netlist, SPEF, SDC and Liberty
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/tlr/final.odb"}]
set output [string trimright [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/tlr/handoff"}] /]
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS TT FF}
set modes {func shift}
set views [list tlr.gds tlr.lef tlr.v tlr_pg.v]
foreach corner $corners {
    lappend views tlr_$corner.spef tlr_$corner.lib
}
foreach mode $modes {
    lappend views tlr_$mode.sdc
}

# sessions
# Each step runs in an openroad session of its own, because a session keeps
# the corners and constraints it has read. The Liberty models in particular
# need one corner each: with several corners loaded, the fast model gets the
# slow clock-to-output and hides hold at the top.
if {![info exists ::env(HANDOFF_STEP)]} {
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]

    # Views of an earlier run are deleted first, so that no writer follows a
    # symbolic link out of the folder.
    file mkdir $output
    foreach view $views {
        file delete -force $output/$view
    }

    set steps [list layout]
    foreach mode $modes {
        lappend steps sdc_$mode
    }
    foreach corner $corners {
        lappend steps model_$corner
    }
    lappend steps check
    foreach step $steps {
        puts "handoff: $step"
        set ::env(HANDOFF_STEP) $step
        exec openroad -no_init -no_splash -exit -threads $threads [info script] >@ stdout 2>@ stderr
    }
    exit 0
}
set step $::env(HANDOFF_STEP)

# physical-only cells
# Fillers, taps and end caps carry no logic, and integration's netlist leaves
# them out.
proc physical_only {block} {
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
            dict set masters [$master getName] 1
        }
    }
    return [lsort [dict keys $masters]]
}

# one corner's cell and macro Liberty
# The same files as flow/corners.tcl, which reads both sign-off corners at once.
proc read_corner {corner} {
    source $::platform/liberty_suppressions.tcl
    set liberty $::platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set pattern asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*
            set files [glob -nocomplain $liberty/$pattern]
            if {[llength $files] != 1} {
                error "no single Liberty file matches $pattern"
            }
            read_liberty [lindex $files 0]
        }
    }
    foreach macro {fakeram7_256x32 fakeram7_64x28} {
        read_liberty build/macros/$macro.lib
    }
}

if {$step eq "layout"} {
    read_db $database
    set block [ord::get_db_block]

    # GDS from the finish stage
    set source [open [file rootname $database].gds rb]
    set target [open $output/tlr.gds wb]
    fcopy $source $target
    close $source
    close $target

    # abstract
    write_abstract_lef $output/tlr.lef

    # netlists
    set removed [physical_only $block]
    puts "handoff: netlists leave out [join $removed {, }]"
    write_verilog -remove_cells $removed $output/tlr.v
    write_verilog -include_pwr_gnd -remove_cells $removed $output/tlr_pg.v

    # parasitics
    # The kit's rules hold a single process model, so the three corners
    # share one extraction.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output/tlr_SS.spef
    file copy -force $output/tlr_SS.spef $output/tlr_TT.spef
    file copy -force $output/tlr_SS.spef $output/tlr_FF.spef
    exit 0
}

if {[regexp {^sdc_(\w+)$} $step -> mode]} {
    read_db $database
    source flow/corners.tcl
    read_spef -corner ss $output/tlr_SS.spef
    read_spef -corner ff $output/tlr_FF.spef

    # The committed constraints source the sign-off command's port budget
    # script, which integration will not have. Written back from a session
    # with the clock tree built, every budget names its reference register
    # outright, so the file stands alone.
    set ::clock_tree_built 1
    read_sdc constraints/tlr_$mode.sdc
    write_sdc -no_timestamp $output/tlr_$mode.sdc

    set stream [open $output/tlr_$mode.sdc]
    set text [read $stream]
    close $stream
    set stream [open $output/tlr_$mode.sdc w]
    puts $stream "# tlr $mode mode in ps and fF, written by flow/handoff.tcl from constraints/tlr_$mode.sdc"
    puts -nonewline $stream $text
    close $stream
    exit 0
}

if {[regexp {^model_(\w+)$} $step -> corner]} {
    read_corner $corner
    read_db $database
    read_spef $output/tlr_$corner.spef

    # The model reads the functional constraints as handed off, which also
    # shows that they stand alone, but without drivers and loads. The model
    # writer counts the clock port's driving cell into every arc (about 25 ps
    # at SS). A port load that was timed before the model is written stays in
    # the output arcs on top of each table's own load (14 ps for 5 fF on
    # tx_valid at SS). The copy lives only for this session.
    set stream [open $output/tlr_func.sdc]
    set lines [split [read $stream] \n]
    close $stream
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*(set_driving_cell|set_load)\M} $line -> command]} {
            if {[string match {*\\} $line]} {
                error "tlr_func.sdc continues a $command line, which the model copy cannot drop"
            }
            continue
        }
        lappend kept $line
    }
    set stream [file tempfile copy tlr_model.sdc]
    puts $stream [join $kept \n]
    close $stream
    read_sdc $copy
    file delete $copy

    # write_timing_model leaves the derates out and ignores the port budgets,
    # so the arcs are nominal at the corner and the top applies its own OCV.
    write_timing_model -library_name tlr_$corner -cell_name tlr $output/tlr_$corner.lib

    # supply pins
    # The model writer lists VDD and VSS as plain inputs, which a supply
    # netlist at the top would load as signals. They become pg_pin groups on
    # the library's own voltage map.
    set stream [open $output/tlr_$corner.lib]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
        error "tlr_$corner.lib has no nom_voltage"
    }
    set voltages {}
    foreach port [[ord::get_db_block] getBTerms] {
        set supply [$port getName]
        switch -- [$port getSigType] {
            POWER { set type primary_power; set level $voltage }
            GROUND { set type primary_ground; set level 0 }
            default { continue }
        }
        set pattern "\n( *)pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        set replacement "\n\\1pg_pin($supply) {\n\\1  pg_type : $type;\n\\1  voltage_name : \"$supply\";\n\\1}"
        if {[regsub $pattern $text $replacement text] != 1} {
            error "tlr_$corner.lib has no plain pin $supply to turn into a pg_pin"
        }
        append voltages "  voltage_map ($supply, $level);\n"
    }
    regsub -line {^\s*nom_voltage\s*:.*$} $text "&\n[string trimright $voltages \n]" text
    set stream [open $output/tlr_$corner.lib w]
    puts -nonewline $stream $text
    close $stream
    exit 0
}

if {$step ne "check"} {
    error "unknown hand-off step $step"
}

# checks
read_corner SS
read_db $database
set block [ord::get_db_block]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "handoff: FAIL $message"
}

# files present
foreach name $views {
    set path $output/$name
    if {![file isfile $path]} {
        fail "$path is missing"
    } elseif {[file size $path] == 0} {
        fail "$path is empty"
    } else {
        puts [format "handoff: %-14s %12d bytes" $name [file size $path]]
    }
}
if {[llength $failures]} {
    puts "handoff: FAIL, [llength $failures] faults"
    exit 1
}

# abstract read back
# Every port keeps its shapes, the supply pins are exactly the M9 strap
# segments under the bumps, and the signal layers M1 to M7 are obstructed.
read_lef $output/tlr.lef
set master [[ord::get_db] findMaster tlr]
set die [$block getDieArea]
if {$master eq "NULL"} {
    fail "tlr.lef holds no macro tlr"
} else {
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "tlr.lef is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        fail "tlr.lef has [llength [$master getMTerms]] pins, the block [llength [$block getBTerms]] ports"
    }
    set signal_layers {M1 M2 M3 M4 M5 M6 M7}
    set supply_boxes 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        set pin [$master findMTerm $name]
        if {$pin eq "NULL"} {
            fail "tlr.lef has no pin $name"
            continue
        }
        if {[$pin getSigType] ne [$port getSigType] || [$pin getIoType] ne [$port getIoType]} {
            fail "tlr.lef pin $name is [$pin getSigType] [$pin getIoType], the port [$port getSigType] [$port getIoType]"
        }
        set written {}
        foreach mpin [$pin getMPins] {
            foreach box [$mpin getGeometry] {
                dict set written [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
        }
        set drawn {}
        foreach bpin [$port getBPins] {
            foreach box [$bpin getBoxes] {
                dict set drawn [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]] 1
            }
        }
        if {[lsort [dict keys $written]] ne [lsort [dict keys $drawn]]} {
            fail "tlr.lef pin $name has [dict size $written] shapes, the port [dict size $drawn] others"
            continue
        }
        foreach shape [dict keys $written] {
            set layer [lindex $shape 0]
            if {[$port getSigType] in {POWER GROUND}} {
                incr supply_boxes
                if {$layer ne "M9"} {
                    fail "supply pin $name has a shape on $layer"
                }
            } elseif {$layer ni $signal_layers} {
                fail "signal pin $name has a shape on $layer"
            }
        }
    }
    foreach supply {VDD VSS} {
        set pin [$master findMTerm $supply]
        if {$pin eq "NULL" || [llength [$pin getMPins]] == 0} {
            fail "tlr.lef has no $supply pin"
        }
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        dict incr obstructed [[$box getTechLayer] getName]
    }
    foreach layer $signal_layers {
        if {![dict exists $obstructed $layer]} {
            fail "tlr.lef has no obstruction on $layer"
        }
    }
    puts "handoff: tlr.lef reads back, [llength [$master getMTerms]] pins, $supply_boxes M9 supply shapes, obstructions on [join [lsort [dict keys $obstructed]] {, }]"
}

# netlists
# Every logic cell of the database appears once, and no physical-only cell.
set known {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        dict set known [$master getName] 1
    }
}
set expected {}
set removed [physical_only $block]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $removed} {
        dict incr expected $name
    }
}
foreach name {tlr.v tlr_pg.v} {
    set stream [open $output/$name]
    set found {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s+(\S+)\s+\S+\s+\(} $line -> cell] && [dict exists $known $cell]} {
            dict incr found $cell
        }
    }
    close $stream
    foreach cell [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set want [expr {[dict exists $expected $cell] ? [dict get $expected $cell] : 0}]
        set got [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
        if {$want != $got} {
            fail "$name has $got instances of $cell, the database $want"
        }
    }
    set total 0
    dict for {cell count} $found {
        incr total $count
    }
    puts "handoff: $name has $total instances"
}

# constraints stand alone
# The model sessions have read the functional file back at every corner, and
# the shift file is read here.
if {[catch {read_sdc $output/tlr_shift.sdc} message]} {
    fail "tlr_shift.sdc does not read back: $message"
}
foreach mode $modes {
    set stream [open $output/tlr_$mode.sdc]
    set text [read $stream]
    close $stream
    if {[regexp -line {^\s*source\M.*$} $text line]} {
        fail "tlr_$mode.sdc still sources a script: $line"
    }
    foreach clock {clk hclk} {
        if {![regexp "create_clock -name $clock " $text]} {
            fail "tlr_$mode.sdc defines no clock $clock"
        }
    }
}

# timing models read back
# Each model holds every signal port of the block. Every output has a
# clock-to-output arc, and every input a setup and a hold arc, except the
# clocks, the pins that the functional mode holds constant and the ports
# that reach no cell (the unused AHB-Lite fields).
set untimed {}
set stream [open $output/tlr_func.sdc]
foreach {- port} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} [read $stream]] {
    lappend untimed $port
}
close $stream
set signal_ports {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
        dict set signal_ports [$port getName] [string tolower [$port getIoType]]
        set net [$port getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend untimed [$port getName]
        }
    }
}
puts "handoff: no arcs expected at [join [lsort -unique $untimed] {, }]"

# worst clock latency, clock-to-output, setup and hold of each clock, from
# the model's text, at the smallest load and input slew of each table
proc liberty_figures {path} {
    set figures {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            continue
        }
        if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            continue
        }
        if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            continue
        }
        if {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} {
            continue
        }
        if {![regexp {values\("([^",]+)} $line -> value]} {
            continue
        }
        switch -glob -- "$type $table" {
            "max_clock_tree_path cell_*" { set kind latency; set clock $pin }
            "rising_edge cell_*" - "falling_edge cell_*" { set kind output; set clock $related }
            "setup_* *_constraint" - "recovery_* *_constraint" { set kind setup; set clock $related }
            "hold_* *_constraint" - "removal_* *_constraint" { set kind hold; set clock $related }
            default { set kind "" }
        }
        if {$kind ne ""} {
            set key [list $clock $kind]
            if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                dict set figures $key $value
            }
        }
        set table ""
    }
    close $stream
    return $figures
}

foreach corner $corners {
    set name tlr_$corner.lib
    if {[catch {read_liberty $output/$name} message]} {
        fail "$name does not read back: $message"
        continue
    }
    set cell [get_lib_cells -quiet tlr_$corner/tlr]
    if {$cell eq ""} {
        fail "$name holds no cell tlr in library tlr_$corner"
        continue
    }
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            set supply [$cell find_liberty_port [$port getName]]
            if {$supply eq "NULL" || ![$supply is_pwr_gnd]} {
                fail "$name has no pg_pin [$port getName]"
            }
        }
    }
    set modelled {}
    foreach port [get_lib_pins -quiet tlr_$corner/tlr/*] {
        if {![$port is_bus] && ![$port is_pwr_gnd]} {
            dict set modelled [get_name $port] [get_property $port direction]
        }
    }
    dict for {port direction} $signal_ports {
        if {![dict exists $modelled $port]} {
            fail "$name has no pin $port"
        } elseif {[dict get $modelled $port] ne $direction} {
            fail "$name has $port as [dict get $modelled $port], the block as $direction"
        }
    }
    if {[dict size $modelled] != [dict size $signal_ports]} {
        fail "$name has [dict size $modelled] pins, the block [dict size $signal_ports] signal ports"
    }
    set clocks {}
    set launching {}
    set arcs {}
    foreach set [$cell timing_arc_sets] {
        set role [$set role]
        set to [[$set to] name]
        switch -- $role {
            "Reg Clk to Q" { dict set arcs $to output 1; dict set launching [[$set from] name] 1 }
            setup - recovery { dict set arcs $to setup 1 }
            hold - removal { dict set arcs $to hold 1 }
            "max clock tree path" { dict set clocks $to 1 }
        }
    }
    if {[dict size $clocks] == 0} {
        fail "$name has no clock tree latency"
    }
    dict for {port direction} $signal_ports {
        if {[dict exists $clocks $port] || $port in $untimed} {
            continue
        }
        set wanted [expr {$direction eq "output" ? {output} : {setup hold}}]
        foreach kind $wanted {
            if {![dict exists $arcs $port $kind]} {
                fail "$name has no $kind arc at $port"
            }
        }
    }
    set figures($corner) [liberty_figures $output/$name]
    foreach clock [dict keys $clocks] {
        if {![dict exists $figures($corner) [list $clock latency]]} {
            fail "$name gives no latency figure for $clock"
        }
    }
    foreach clock [dict keys $launching] {
        if {![dict exists $figures($corner) [list $clock output]]} {
            fail "$name gives no clock-to-output figure for $clock"
        }
    }
    foreach key [lsort [dict keys $figures($corner)]] {
        puts [format "handoff: %s %-4s %-7s %8.1f ps" $corner {*}$key [dict get $figures($corner) $key]]
    }
}

# Slower corners must show a later clock and a later output at every clock.
# A model timed with the wrong corner's cells fails here.
foreach {slow fast} {SS TT TT FF} {
    if {![info exists figures($slow)] || ![info exists figures($fast)]} {
        continue
    }
    dict for {key value} $figures($slow) {
        if {[lindex $key 1] ni {latency output}} {
            continue
        }
        if {![dict exists $figures($fast) $key]} {
            fail "tlr_$fast.lib has no [lindex $key 1] figure for [lindex $key 0]"
        } elseif {[dict get $figures($fast) $key] >= $value} {
            fail [format "tlr_%s.lib has %s %s %.1f ps, not below %.1f ps at %s" \
                $fast {*}$key [dict get $figures($fast) $key] $value $slow]
        }
    }
}

if {[llength $failures]} {
    puts "handoff: FAIL, [llength $failures] faults"
    exit 1
}
puts "handoff: PASS"
