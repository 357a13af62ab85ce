# deliberate test bug
# Broken copies of a good hand-off folder, which the check step of
# flow/handoff.tcl must refuse. Each copy links the good views and replaces
# one of them, and its file expected holds the line the check must print.
#
#   tclsh tests/faults/handoff_views.tcl GOOD_FOLDER FOLDER
lassign $argv source folder
set source [file normalize $source]
set views {
    tlr.gds tlr.lef tlr.v tlr_pg.v tlr_SS.spef tlr_TT.spef tlr_FF.spef
    tlr_func.sdc tlr_shift.sdc tlr_SS.lib tlr_TT.lib tlr_FF.lib
}
foreach view $views {
    if {![file isfile $source/$view] || [file size $source/$view] == 0} {
        error "$source/$view is missing or empty, so it is no good hand-off"
    }
}

proc text {path} {
    set stream [open $path]
    set content [read $stream]
    close $stream
    return $content
}

# a copy with one view replaced by content
proc fault {name view content expected} {
    set copy $::folder/$name
    file delete -force $copy
    file mkdir $copy
    foreach other $::views {
        if {$other ne $view} {
            file link -symbolic $copy/$other $::source/$other
        }
    }
    set stream [open $copy/$view w]
    puts -nonewline $stream $content
    close $stream
    set stream [open $copy/expected w]
    puts $stream $expected
    close $stream
}

# empty supply netlist
fault empty tlr_pg.v "" "tlr_pg.v is empty"

# abstract without its VDD pin
set lef [text $source/tlr.lef]
if {[regsub {\n  PIN VDD\n.*?\n  END VDD\n} $lef "\n" lef] != 1} {
    error "tlr.lef has no PIN VDD to drop"
}
fault no_vdd_pin tlr.lef $lef "tlr.lef has no pin VDD"

# a filler in the integration netlist
set netlist [text $source/tlr.v]
if {[regsub {\nendmodule\s*$} $netlist "\n FILLER_ASAP7_75t_R filler_fault ();\nendmodule\n" netlist] != 1} {
    error "tlr.v has no endmodule"
}
fault filler tlr.v $netlist "tlr.v has 1 instances of FILLER_ASAP7_75t_R, the database 0"

# constraints that still need the sign-off script
fault sourced_sdc tlr_shift.sdc "source /opt/signoff/sdc.tcl\n[text $source/tlr_shift.sdc]" \
    "tlr_shift.sdc still sources a script"

# a model cut short
set model [text $source/tlr_TT.lib]
fault truncated_model tlr_TT.lib [string range $model 0 [expr {[string length $model] / 2}]] \
    "tlr_TT.lib does not read back"

# an output whose clock-to-output arc became combinational
set model [text $source/tlr_SS.lib]
set start [string first {pin("tx_valid")} $model]
set tail [string range $model $start end]
if {$start < 0 || [regsub {related_pin : "clk";(\s*)timing_type : rising_edge;} $tail \
        {related_pin : "rx_valid";\1timing_type : combinational;} tail] != 1} {
    error "tlr_SS.lib has no rising_edge arc at tx_valid"
}
fault untimed_output tlr_SS.lib "[string range $model 0 [expr {$start - 1}]]$tail" \
    "tlr_SS.lib has no output arc at tx_valid"

# the slow model in place of the fast one
set model [text $source/tlr_SS.lib]
if {[regsub {^library \(tlr_SS\)} $model "library (tlr_FF)" model] != 1} {
    error "tlr_SS.lib does not begin with library (tlr_SS)"
}
fault slow_model tlr_FF.lib $model "tlr_FF.lib has clk latency"
