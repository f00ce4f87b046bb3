# A copy of a Liberty model with one delay table of one pin moved:
# tclsh edit_arc.tcl IN OUT PIN TABLE DELTA_PS
lassign $argv in out pin table delta
set file [open $in]
set lines [split [read $file] \n]
close $file

set start [lsearch -exact $lines "    pin(\"$pin\") \{"]
if { $start < 0 } {
  puts "edit_arc: no pin $pin in $in"
  exit 1
}
set at [lsearch -glob -start $start $lines "*$table\(*"]
set values [lsearch -glob -start $at $lines "*values(*"]
if { $at < 0 || $values < 0 } {
  puts "edit_arc: no $table table under $pin in $in"
  exit 1
}
set line [lindex $lines $values]
regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail
set moved [lmap number [split $numbers ,] { format %.5f [expr { [string trim $number] + $delta }] }]
lset lines $values "$head[join $moved ,]$tail"

set file [open $out w]
puts -nonewline $file [join $lines \n]
close $file
puts "edit_arc: $pin $table moved by $delta ps in $out: [string trim $line] -> [string trim [lindex $lines $values]]"
