# Port slack table shared by the block and model sessions

# One line a signal port: name, direction, worst setup and worst hold slack
# in ps, or "none" where no check reaches it. The slack of an input is the
# worst over every path from it, and that of an output is taken at the port.
# A clock port carries every path of its clock and an input under case
# analysis carries none, so both are named as such, not given a slack. An
# output tied inside has no path, as in a model.
proc write_port_slacks { file_name title } {
  sta::find_timing
  set file [open $file_name w]
  puts $file "# $title"
  puts $file "# port direction setup_ps hold_ps"
  set lines {}
  foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    if { $direction ni {input output} } {
      continue
    }
    set pin [sta::get_port_pin $object]
    if { [sta::is_clock_src $pin] } {
      lappend lines "$port $direction clock clock"
      continue
    }
    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      if { $direction eq "input" } {
        lappend lines "$port $direction constant constant"
      } else {
        lappend lines "$port $direction none none"
      }
      continue
    }
    set slacks {}
    foreach side {max min} {
      set slack [get_property $object slack_$side]
      if { $slack eq {} || abs($slack) > 1e9 } {
        lappend slacks none
      } else {
        lappend slacks [format %.3f $slack]
      }
    }
    lappend lines "$port $direction [join $slacks { }]"
  }
  puts $file [join [lsort -dictionary $lines] \n]
  close $file
}
