# ECO detailed route of the nets that the edits unrouted, in a scratch copy
# whose other nets are held as fixed metal (flow/eco_held_route.sh)
# Routed in the database itself, the router stopped on scan-enable pins
# without access (DRT-1231) on nets that no edit had touched, and its last
# resort, a route of every net, lost what the edits had gained. In the held
# copy no other wire can move, and the stage fails if one did.
set stage_dir $::env(STAGE_DIR)
set edited $::env(STAGE_INPUT)
set start [clock seconds]

proc step { name args } {
  set log $::stage_dir/$name.log
  set failed [catch { exec {*}$args > $log 2>@1 } message]
  set channel [open $log]
  set text [read $channel]
  close $channel
  puts [string trimright $text]
  puts "eco route: $name ended after [expr { [clock seconds] - $::start }] s"
  if { $failed } {
    puts "eco route: $name failed: $message"
    exit 1
  }
}

foreach file [glob -nocomplain $stage_dir/forced_nets.txt $stage_dir/obstructions.txt] {
  file delete $file
}
step planned openroad -python -no_splash -exit flow/eco_wires.py planned $edited $stage_dir/eco.rpt
set ::env(EDITED) $edited
set ::env(ECO_REPORT) $stage_dir/eco.rpt
step held_route flow/eco_held_route.sh
set ::env(STAGE_INPUT) $stage_dir/spliced.odb
step finish openroad -no_init -no_splash -exit flow/eco_finish.tcl
step compare openroad -python -no_splash -exit flow/eco_wires.py compare $::env(ECO_RELEASED_DEF) \
  $stage_dir/$::env(DESIGN).def $stage_dir/routed_nets.txt $stage_dir/wire_changes.rpt
file delete $stage_dir/held.odb $stage_dir/spliced.odb $stage_dir/routed_copy.odb
