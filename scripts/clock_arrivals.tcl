# Clock arrival at every flop and macro clock pin, in one mode and corner
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111

read_db $::env(ODB)

# Only this corner is loaded. With several, a generated clock's latency is
# taken from a mix of them.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# The mode's SDC propagates the clocks once the tree is built, and takes the
# macro derate of this corner.
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner

# parasitics
# Tree dummy loads drive no net and stay unannotated. Any other driver that
# the SPEF leaves out is listed for the judge. An extraction is read ahead of
# the SDC, as in sign-off, since the port budgets take their reference
# register when it is read; estimated parasitics need the SDC's clocks first.
set unannotated {}
if { $::env(SPEF) != {} } {
  read_spef $::env(SPEF)
  read_sdc $::env(SDC_DIR)/$mode.sdc
  set parasitics "SPEF $::env(SPEF)"
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { $name == {} || [string match Found* $name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin == "NULL" || $pin == {} } {
      lappend unannotated $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != {} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
      lappend unannotated $name
    }
  }
} else {
  read_sdc $::env(SDC_DIR)/$mode.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# sinks
# The clock gates are inside the tree, so a macro's sink is its own clock pin.
set block [ord::get_db_block]
set sinks {}
set sequential_without_clock {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match ICG* [$master getName]] } {
    continue
  }
  set clock_pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      lappend sinks [list [expr { [$master isBlock] ? "macro" : "flop" }] "[$inst getName]/[[$iterm getMTerm] getName]"]
      incr clock_pins
    }
  }
  if { $clock_pins == 0 && [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [$master getName]] } {
    lappend sequential_without_clock [$inst getName]
  }
}

# arrivals by sink
set out [open $::env(CHECK_DIR)/arrivals_${mode}_$corner.txt w]
puts $out "# database $::env(ODB)"
puts $out "# mode $mode, corner $corner, parasitics $parasitics"
foreach name $unannotated {
  puts $out "# unannotated driver $name"
}
foreach name $sequential_without_clock {
  puts $out "# no clock pin on $name"
}
puts $out "# clock late_ps early_ps kind pin"
foreach sink $sinks {
  lassign $sink kind name
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == {} } {
    puts $out "? - - $kind $name"
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if { [llength $clocks] == 0 } {
    puts $out "- - - $kind $name"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $out [format "%s %.2f %.2f %s %s" [join [lsort $clocks] +] $late $early $kind $name]
}
close $out
puts "clock_arrivals: [llength $sinks] sinks, mode $mode, corner $corner, parasitics $parasitics"
