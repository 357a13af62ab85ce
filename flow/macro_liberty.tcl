# Writes a copy of an SRAM macro's Liberty without its power data
#
#   tclsh flow/macro_liberty.tcl KIT_LIBERTY OUTPUT_LIBERTY
#
# The kit's figures (1.345 pJ per clock edge and 128.9 uW of leakage) stand
# in for no real macro. The block's macro power is the specification's
# per-macro figure alone, so the flow and sign-off both read this copy.

lassign $argv source target
if {$source eq "" || $target eq ""} {
    error "usage: tclsh macro_liberty.tcl KIT_LIBERTY OUTPUT_LIBERTY"
}

set file [open $source]
set lines [split [read $file] "\n"]
close $file

# drop power groups and leakage
set kept {}
set depth 0
set groups 0
set leakage 0
foreach line $lines {
    if {$depth > 0} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^\s*(internal_power|leakage_power)\s*\(\s*\)\s*\{} $line]} {
        set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        incr groups
        continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
        incr leakage
        continue
    }
    lappend kept $line
}

if {$depth != 0} {
    error "$source: a power group does not close"
}
if {$groups == 0 || $leakage != 1} {
    error "$source: expected power groups and one cell_leakage_power, found $groups and $leakage"
}

# The copy is rewritten only when it changes, so that stages which hash
# their inputs see the same file.
set text [join $kept "\n"]
if {[file exists $target]} {
    set file [open $target]
    set old [read $file]
    close $file
    if {$old eq $text} {
        exit 0
    }
}
file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
puts "$target: $groups power groups and the cell leakage removed"
