# Balance pads trimmed on routed parasitics
#
# flow/cts.tcl pads early parts of the clk tree up to its latest register
# on placement parasitics. Routed, the padded branches come out late: on the
# extracted parasitics of route-6 the core skew was 85.1 ps at SS against
# 80, and its latest registers were all parser key pairs behind balance
# pads of their own (runs/cts.rst). trim_pads walks the tree from the root
# on the parasitics in hand and takes out each pad under which every
# register is later than the earliest register of the tree by more than
# LATE and would still be later by EARLY once the pad's own delay is gone.
# A pad's delay is measured at its pins, and the pads below a removed one
# are judged with it subtracted. The caller wraps it in incremental global
# routing and times the result again.
#
# Times are late arrivals at SS, the slowest corner loaded, in ps.

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc clock_output {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm Y]
}

proc late_arrival {pin name} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        error "clock trim: $name has no clock arrival"
    }
    return $time
}

# late arrival at each register and macro clock pin of clk, by
# instance/pin name
proc clock_sinks {} {
    set ::clock_sinks [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        dict set ::clock_sinks $name [late_arrival $pin $name]
    }
    if {[dict size $::clock_sinks] == 0} {
        error "clock trim: no register is clocked by clk"
    }
}

# a pad's own delay; pads have plain names
proc pad_delay {inst} {
    set name [$inst getName]
    return [expr {[late_arrival [get_pins $name/Y] $name/Y] - [late_arrival [get_pins $name/A] $name/A]}]
}

# {earliest latest} register arrival under a clock net; the buffers and
# gates below it go to ::tree_nodes in walking order, each with its own
# span in ::span
proc span_below {net} {
    set times {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            lappend ::tree_nodes $inst
            set below [span_below [[clock_output $inst] getNet]]
            dict set ::span $inst $below
            lappend times {*}$below
        } elseif {[dict exists $::clock_sinks [$inst getName]/[[$iterm getMTerm] getName]]} {
            lappend times [dict get $::clock_sinks [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $times] == 0} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# {earliest latest} over the whole clk tree
proc clock_span {} {
    clock_sinks
    set ::tree_nodes {}
    set ::span [dict create]
    return [span_below [[[ord::get_db_block] findBTerm clk] getNet]]
}

proc trim_pads {late early} {
    lassign [clock_span] first last
    puts [format "clock trim: clk late arrival at SS %.1f to %.1f ps" $first $last]
    set removed {}
    set shift [dict create]
    foreach inst $::tree_nodes {
        set driver [[[clock_input $inst] getNet] getFirstOutput]
        set above 0.0
        if {$driver ne "NULL" && [dict exists $shift [$driver getInst]]} {
            set above [dict get $shift [$driver getInst]]
        }
        dict set shift $inst $above
        if {![string match clock_pad_* [$inst getName]] || [dict get $::span $inst] eq {}} continue
        lassign [dict get $::span $inst] earliest latest
        set delay [pad_delay $inst]
        if {$latest - $above > $first + $late && $earliest - $above - $delay >= $first + $early} {
            dict set shift $inst [expr {$above + $delay}]
            lappend removed $inst
        }
    }
    # Each removed pad's loads move to the net that fed it.
    foreach inst $removed {
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
    puts "clock trim: [llength $removed] pads removed"
    return [llength $removed]
}
