# deliberate test bug
# Four broken copies of a good power table, which flow/ir.tcl must refuse
# before it solves: header.tsv without the header, number.tsv with a power
# that is not a number, stranger.tsv naming an instance that the database
# lacks, and short.tsv missing one instance.
#
#   tclsh tests/faults/ir_power_table.tcl GOOD.tsv FOLDER
lassign $argv source folder
set stream [open $source]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[llength $lines] < 3} {
  error "$source holds no instance rows"
}
file mkdir $folder

proc write {path lines} {
  set stream [open $path w]
  puts $stream [join $lines \n]
  close $stream
}

# the first instance row with a power above zero
set row 1
while {[lindex [split [lindex $lines $row] \t] 5] == 0.0} {
  incr row
}
set fields [split [lindex $lines $row] \t]

write $folder/header.tsv [lrange $lines 1 end]
write $folder/number.tsv [lreplace $lines $row $row [join [lreplace $fields 5 5 watts] \t]]
write $folder/stranger.tsv [lreplace $lines $row $row [join [lreplace $fields 0 0 no_such_instance] \t]]
write $folder/short.tsv [lreplace $lines $row $row]
puts "fault: four tables from $source in $folder, row $row ([lindex $fields 0]) changed"
