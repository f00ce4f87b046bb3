# ECO detailed route that leaves every other net's wires as they are
# The scratch session (flow/eco_route_held.tcl) routes the unrouted nets
# around the others, held as obstructions. Their wiring is spliced into the
# edited layout's DEF (flow/def_splice.py), which this session reads back,
# fills and writes as the stage's checkpoint.
source flow/load.tcl
set edited_def [file rootname $::env(STAGE_INPUT)].def
set report [file dirname $::env(STAGE_INPUT)]/eco.rpt
set ::env(ECO_REPORT) $report

if { [catch { exec openroad -no_init -no_splash -exit flow/eco_route_held.tcl > $stage_dir/held_route.log 2>@1 } message] } {
  puts [exec tail -20 $stage_dir/held_route.log]
  utl::error FLW 71 "Held route failed: $message"
}
puts [exec grep -E {^held route|DRT-0199|elapsed} $stage_dir/held_route.log]
puts [exec python3 flow/def_splice.py $edited_def $stage_dir/held.def $report $stage_dir/spliced.def]

# The DEF carries no supply connection rules, so they are set again as the
# power grid stage set them.
read_def $stage_dir/spliced.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
elapsed "spliced layout read"

finish_route
