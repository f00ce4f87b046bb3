# ECO detailed route, one session an attempt (flow/eco_route.tcl)
# The router can stop on a pin that it finds no access to (DRT-1231), on a
# net that the edits did not touch. The next attempt then unroutes that net
# as well, and the last one routes every signal net from its guides.
set stage_dir $::env(STAGE_DIR)
set attempts $::env(ECO_ROUTE_ATTEMPTS)
set unreached_file $stage_dir/unreached_pins.txt
set unreached {}
set start [clock seconds]

for { set attempt 1 } { $attempt <= $attempts } { incr attempt } {
  set out [open $unreached_file w]
  puts $out [join $unreached "\n"]
  close $out
  set ::env(ECO_UNREACHED_PINS) $unreached_file
  set ::env(ECO_ROUTE_ALL) [expr { $attempt == $attempts }]
  set log $stage_dir/route_attempt_$attempt.log
  puts "eco route: attempt $attempt, [llength $unreached] unreached pins, every net: $::env(ECO_ROUTE_ALL)"
  set failed [catch { exec openroad -no_init -no_splash -exit flow/eco_route.tcl > $log 2>@1 } message]
  set text [read [set channel [open $log]]]
  close $channel
  puts $text
  puts "eco route: attempt $attempt ended after [expr { [clock seconds] - $start }] s"
  if { !$failed } {
    exit 0
  }
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if { $found == {} } {
    puts "eco route: attempt $attempt failed without DRT-1231: $message"
    exit 1
  }
  foreach { line pin } $found {
    lappend unreached $pin
  }
}
puts "eco route: no attempt succeeded"
exit 1
