# Signals whose value the ECO's patch changes: the released and the patched
# RTL, flattened as synthesis reads them, compared signal by signal under
# matching names. What equiv_simple leaves unproven differs or may differ,
# and the patch generator settles each register of it with z3.
yosys -import
package require struct::set
set top $::env(DESIGN)
set out $::env(STAGE_DIR)

proc cell_views {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -lib -overwrite $lib
  }
}

proc elaborate { files name } {
  cell_views
  read_slang -D SYNTHESIS --ignore-assertions --top $::top -G QUEUE_DEPTH=$::env(QUEUE_DEPTH) {*}$files
  hierarchy -check -top $::top
  yosys proc
  memory_collect
  memory_map
  opt_clean
  flatten
  opt_clean
  yosys rename $::top $name
  tee -q -o $::out/registers_$name.txt select -list {t:$*ff*} {%co:+[Q]} {w:*} %i
  design -stash $name
}

elaborate $::env(RELEASED_FILES) released
elaborate $::env(PATCHED_FILES) patched

# Registers stay matched by name, so each register's next state is compared
# on its own. equiv_simple also takes every other matched signal for equal
# where it reads it, so a wire left unproven hides the difference downstream:
# each round stops matching the wires that the last left unproven, until no
# new signal turns up.
set channel [open $out/registers_released.txt]
set registers {}
foreach line [split [read $channel] "\n"] {
  if { [regexp {^released/\\?(\S+)$} $line - name] } {
    lappend registers $name
  }
}
close $channel
puts "rtl_diff: [llength $registers] register wires"
set blacklist $out/unmatched.txt
set unproven {}
for { set round 1 } { $round <= $::env(ECO_DIFF_ROUNDS) } { incr round } {
  design -reset
  cell_views
  design -copy-from released -as released released
  design -copy-from patched -as patched patched

  # The wires that an unproven wire reaches, up to the registers, are
  # unmatched with it.
  set wires {}
  foreach signal $unproven {
    if { $signal ni $registers } {
      lappend wires "released/w:[string map {[ \\[ ] \\] * \\* ? \\?} $signal]"
    }
  }
  set cone {}
  if { $wires != {} } {
    tee -q -o $out/cone_$round.txt select -list {*}$wires {%co*:-[Q]} {w:*} %i
    set channel [open $out/cone_$round.txt]
    foreach line [split [read $channel] "\n"] {
      if { [regexp {^released/\\?(\S+)$} $line - name] && $name ni $registers } {
        lappend cone $name
      }
    }
    close $channel
  }
  set channel [open $blacklist w]
  foreach signal [lsort -unique $cone] {
    puts $channel "\\$signal"
  }
  close $channel
  puts "rtl_diff round $round: [llength [lsort -unique $cone]] wires unmatched"

  # The reset synchronizers' asynchronous loads become synchronous here, on
  # both sides alike.
  async2sync
  equiv_make -blacklist $blacklist released patched equiv
  hierarchy -top equiv
  equiv_struct
  equiv_simple -ignore-unknown-cells
  tee -q -o $out/status_$round.txt equiv_status

  set channel [open $out/status_$round.txt]
  set text [read $channel]
  close $channel
  set found {}
  foreach { line signal } [regexp -all -inline -line {^\s*Unproven \$equiv \S+ \\(\S+?)_(?:gold|released)\M} $text] {
    lappend found $signal
  }
  set found [lsort -unique $found]
  set new [lsort [struct::set difference $found $unproven]]
  puts "rtl_diff round $round: [llength $found] signals unproven, [llength $new] new"
  if { $new == {} } {
    file copy -force $out/status_$round.txt $out/status.txt
    break
  }
  set unproven [lsort -unique [concat $unproven $found]]
}
if { ![file exists $out/status.txt] } {
  error "rtl_diff: no fixed point within $::env(ECO_DIFF_ROUNDS) rounds"
}
