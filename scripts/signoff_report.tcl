# Summary of a make signoff run, from the parts' logs and the pending list
#
# Usage: tclsh scripts/signoff_report.tcl LOG_DIR PENDING [OPTION VALUE]... PART...
#
# Options hold for the parts after them: -prefix (of the log names and
# pending keys of a layout's parts), -gate (its gate-level folder), -source
# (the root of its sources) and -runs (its gate-level runs).

lassign $argv log_dir pending_file
set settings [dict create prefix "" gate "" source . runs {rate_switch reset_sch latency counter_clear}]
set parts {}
set part_settings [dict create]
set arguments [lrange $argv 2 end]
for {set i 0} {$i < [llength $arguments]} {incr i} {
  set argument [lindex $arguments $i]
  if { [string match -* $argument] } {
    set option [string range $argument 1 end]
    if { ![dict exists $settings $option] || $i + 1 == [llength $arguments] } {
      puts "signoff_report: bad option $argument"
      exit 2
    }
    incr i
    dict set settings $option [lindex $arguments $i]
  } else {
    set part "[dict get $settings prefix]$argument"
    lappend parts $part
    dict set part_settings $part [dict merge $settings [dict create base $argument]]
  }
}

proc read_lines { path } {
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

proc matching { lines pattern } {
  return [lsearch -all -inline -regexp $lines $pattern]
}

# exit status of each part that ran
set exits [dict create]
if { [file exists $log_dir/times.txt] } {
  foreach line [read_lines $log_dir/times.txt] {
    if { [regexp {^(\S+) \d+ s, exit (\d+)$} $line -> name status] } {
      dict set exits $name $status
    }
  }
}

# own rows of the pending list, keys without a colon
set pending {}
if { [file exists $pending_file] } {
  foreach line [read_lines $pending_file] {
    set key [lindex [split [string trim $line]] 0]
    if { $key ne "" && ![string match #* $key] && [string first : $key] < 0 } {
      lappend pending $key
    }
  }
} else {
  puts "no pending list $pending_file"
}

# Gate-level runs of one corner. Every criterion collects its problems, and
# anything that can't be read goes under runs. Each run but the latency run
# is there for one criterion besides the commands and the phase.
proc judge_gate { dir source gate_runs part_log } {
  set run_criteria {rate_switch handshake reset_sch resets latency latency counter_clear clear}
  set problems [dict create runs {} commands {} resets {} handshake {} latency {}]
  if { "counter_clear" in $gate_runs } {
    dict set problems clear {}
  }
  dict set problems phase {}

  # The bench's own limits, so that the figures are judged against the same
  # numbers as its ERROR lines.
  set phase_limit_ps ""
  set latency_limit ""
  set bench $source/tb/angora_pcs_gate_tb.sv
  if { [file exists $bench] } {
    foreach line [read_lines $bench] {
      if { [regexp {localparam realtime PHASE_MIN_NS = ([0-9.]+);} $line -> limit] } {
        set phase_limit_ps [format %.0f [expr { $limit * 1000 }]]
      }
      regexp {localparam int LATENCY_LIMIT = (\d+);} $line -> latency_limit
    }
  }
  if { $phase_limit_ps eq "" || $latency_limit eq "" } {
    dict lappend problems runs "no phase or latency limit read from the bench"
  }
  set compared {}
  set latency ""
  set phase_ps ""
  set phase_at ""
  set switch_ps ""
  foreach run $gate_runs {
    set own [expr { [dict exists $run_criteria $run] ? [dict get $run_criteria $run] : "runs" }]

    # files
    set missing {}
    foreach suffix {result log check.log} {
      if { ![file exists $dir/$run.$suffix] } {
        lappend missing $run.$suffix
      }
    }
    if { [llength $missing] } {
      dict lappend problems runs "no [join $missing {, }]"
      dict lappend problems $own "$run not judged"
      dict lappend problems commands "$run not judged"
      continue
    }
    set result [lindex [read_lines $dir/$run.result] 0]
    set log [read_lines $dir/$run.log]
    set check_log [read_lines $dir/$run.check.log]

    # result line of the make rule, which the target also printed in this run
    if { $result ni $part_log } {
      dict lappend problems runs "$run: result '$result' is not in the part log"
    }
    set pattern "^FAIL $run: simulation '.*' \\(exit (\\d+)\\), (\\d+) SDF errors, replay '.*'\$"
    if { [regexp $pattern $result -> status sdf_errors] } {
      if { $status != 0 || $sdf_errors != 0 } {
        dict lappend problems runs "$run: simulation exit $status, $sdf_errors SDF errors"
      }
    } elseif { $result ne "PASS $run" } {
      dict lappend problems runs "$run: unreadable result '$result'"
    }

    # verdicts of the bench and of the replay
    set sim [lindex [matching $log {^GATE (PASS|FAIL)$}] end]
    set replay [lindex [matching $check_log {^CHECK (PASS|FAIL)$}] end]
    if { $sim eq "" } {
      dict lappend problems runs "$run: no GATE verdict"
    }
    if { $replay eq "" } {
      dict lappend problems runs "$run: no CHECK verdict"
    }

    # Phase errors count under the phase. Every other bench error counts
    # under the criterion that the run is there for.
    set errors [matching $log {^ERROR }]
    foreach line $errors {
      if { [regexp {clk_sch phase of [0-9.]+ ns at } $line] } {
        dict lappend problems phase $line
      } else {
        dict lappend problems $own "$run: $line"
      }
    }
    if { $sim eq "GATE FAIL" && [llength $errors] == 0 } {
      dict lappend problems $own "$run: GATE FAIL without an ERROR line"
    }
    foreach line [matching $check_log {^ERROR }] {
      dict lappend problems commands "$run replay: $line"
    }
    if { $replay eq "CHECK FAIL" } {
      dict lappend problems commands "$run: CHECK FAIL"
    }

    # figures
    set figures [dict create]
    foreach line [concat [matching $log {^FIGURE}] [matching $check_log {^FIGURE}]] {
      if { [regexp {^FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)$} $line -> name value] } {
        dict set figures $name $value
      } else {
        dict lappend problems runs "$run: unreadable '$line'"
      }
    }
    set needed {commands_compared switch_output_high_ns switch_output_low_ns sink_high_ns sink_low_ns}
    if { $run eq "latency" } {
      lappend needed latency_cycles
    }
    set absent {}
    foreach name $needed {
      if { ![dict exists $figures $name] } {
        lappend absent $name
      }
    }
    if { [llength $absent] } {
      dict lappend problems runs "$run: no FIGURE [join $absent {, }]"
      dict lappend problems $own "$run not judged"
      dict lappend problems commands "$run not judged"
      continue
    }

    # commands
    set count [dict get $figures commands_compared]
    lappend compared "$count in $run"
    if { $count <= 0 } {
      dict lappend problems commands "$run: no command compared"
    }

    # latency
    if { $run eq "latency" } {
      set latency [dict get $figures latency_cycles]
      if { $latency_limit ne "" && $latency > $latency_limit } {
        dict lappend problems latency "over the limit"
      }
    }

    # shortest phase, with the sink that the bench names for it
    foreach {name edge} {switch_output_high_ns high switch_output_low_ns low sink_high_ns high sink_low_ns low} {
      set ps [format %.0f [expr { [dict get $figures $name] * 1000 }]]
      if { [string match switch_* $name] } {
        if { $switch_ps eq "" || $ps < $switch_ps } {
          set switch_ps $ps
        }
        set at "at the switch output"
      } else {
        set line [lindex [matching $log "^shortest sink $edge phase at "] end]
        if { $line eq "" } {
          dict lappend problems runs "$run: no line naming the shortest sink $edge phase"
        }
        set at "at [string range $line [string length "shortest sink $edge phase at "] end]"
      }
      if { $phase_ps eq "" || $ps < $phase_ps } {
        set phase_ps $ps
        set phase_at "$edge $at in $run"
      }
    }
  }

  # figures beside the criteria
  set figures [dict create runs ""]
  set compared "[join $compared {, }] compared"
  if { [llength [dict get $problems commands]] == 0 } {
    append compared ", matching the reference model"
  }
  dict set figures commands $compared
  foreach {criterion run} {resets reset_sch handshake rate_switch clear counter_clear} {
    if { ![dict exists $problems $criterion] } {
      continue
    }
    set fine [expr { [llength [dict get $problems $criterion]] == 0 }]
    dict set figures $criterion "$run[expr { $fine ? ", no error besides the phase" : "" }]"
  }
  if { $latency eq "" } {
    dict set figures latency "no figure"
    if { [llength [dict get $problems latency]] == 0 } {
      dict lappend problems latency "no latency figure"
    }
  } else {
    dict set figures latency "$latency cycles against $latency_limit"
  }
  if { $phase_ps eq "" } {
    dict lappend problems runs "no clk_sch phase figure"
    dict set figures phase "no figure"
    set short "no clk_sch phase figure"
  } else {
    if { $phase_limit_ps ne "" && $phase_ps < $phase_limit_ps } {
      dict lappend problems phase "$phase_ps ps"
    }
    set short "shortest clk_sch phase $phase_ps ps against $phase_limit_ps ps"
    dict set figures phase "$short, $phase_at, switch output $switch_ps ps"
  }
  return [list $problems $figures $short]
}

# Each part gets PASS, OPEN or FAIL, a short figure for the last line and
# the lines of its summary.
set open_parts {}
set failed_parts {}
set part_states [dict create]
foreach part $parts {
  set base [dict get $part_settings $part base]
  set log_file $log_dir/$part.log
  set log [expr { [file exists $log_file] ? [read_lines $log_file] : {} }]
  set key [dict get $part_settings $part prefix][expr { [string match gate_sim_* $base] ? "gate_sim" : $base }]
  set listed [expr { $key in $pending }]
  set state FAIL
  set figure ""
  set lines {}

  if { ![dict exists $exits $part] } {
    set figure "not run"
    lappend lines [expr { [llength $log] ? [lindex $log end] : "no log $log_file" }]
  } elseif { [string match gate_sim_* $base] } {
    # The make target clears the files of its runs first and prints their
    # result lines and its own last line after them. Run files whose result
    # is not in the part log are left from an older run.
    set corner [string range $base [string length gate_sim_] end]
    set last [lindex [matching $log "^(PASS|FAIL) gate_sim ODB=\\S+ CORNER=$corner\\M"] end]
    if { $last eq "" } {
      set figure "no gate_sim line for the $corner corner"
      lappend lines {*}[lrange $log end-4 end]
    } else {
      set setting [dict get $part_settings $part]
      lassign [judge_gate [dict get $setting gate]/$corner [dict get $setting source] [dict get $setting runs] $log] \
        problems figures short
      set failing {}
      foreach criterion [dict keys $problems] {
        set found [dict get $problems $criterion]
        if { [llength $found] } {
          lappend failing $criterion
        }
        set mark [expr { [llength $found] ? "FAIL" : "pass" }]
        if { $criterion eq "phase" && $mark eq "FAIL" && $listed } {
          set mark open
        }
        if { $criterion ne "runs" } {
          lappend lines [format "  %-10s %-5s %s" $criterion $mark [dict get $figures $criterion]]
        }
        if { $criterion ne "phase" } {
          foreach problem [lrange $found 0 2] {
            lappend lines [format "  %-10s FAIL  %s" $criterion $problem]
          }
        }
      }
      lappend lines "  $last"
      set status [dict get $exits $part]
      if { [llength $failing] == 0 && $status == 0 } {
        set state PASS
      } elseif { [llength $failing] == 0 } {
        set figure "exit $status with every criterion met"
      } elseif { $failing eq "phase" && $listed } {
        set state OPEN
        set figure $short
      } else {
        set figure "[join $failing {, }] failed"
      }
    }
  } elseif { $base eq "signoff" } {
    set last [lindex [matching $log {^SIGNOFF }] end]
    set lines [matching $log {^(FAIL|OPEN)\s}]
    lappend lines [expr { $last eq "" ? "no SIGNOFF line" : $last }]
    set status [dict get $exits $part]
    if { $status == 0 && [string match "SIGNOFF PASS *" $last] } {
      set state PASS
    } elseif { $status == 0 && [string match "SIGNOFF OPEN *" $last] } {
      set state OPEN
      set figure [join [lmap line [matching $log {^OPEN\s}] { lindex $line 1 }] {, }]
    } else {
      set figure [expr { $last eq "" ? "no verdict" : [lindex $last 1] }]
    }
  } else {
    # the own check's FAIL lines and verdict, or the flow's last line
    set verdicts [matching $log "^(PASS|FAIL) $base |^$base: "]
    set last [lindex $verdicts end]
    if { $last eq "" } {
      set last [expr { [llength $log] ? [lindex $log end] : "no output" }]
    }
    set lines [lsearch -all -inline -not -exact [matching $log {^FAIL }] $last]
    set items [matching $log {^(PASS|FAIL) [a-z_]+: }]
    if { [llength $items] } {
      lappend lines "[llength [matching $items {^PASS}]] of [llength $items] items passed"
    }
    lappend lines $last
    set status [dict get $exits $part]
    if { $status == 0 && ($base eq "flow" || [regexp "^PASS $base |^$base: all passed" $last]) } {
      set state PASS
    } elseif { $listed && [regexp "^FAIL $base |^$base: \\d+ failed" $last] } {
      set state OPEN
      set figure $last
    } else {
      set figure [expr { $status == 0 ? "no PASS line" : "exit $status" }]
    }
  }

  dict set part_states $part [list $key $state]
  puts "== $part: $state[expr { $figure eq "" ? "" : ", $figure" }]"
  foreach line $lines {
    puts $line
  }
  if { $state eq "OPEN" } {
    lappend open_parts "$part: $figure"
  } elseif { $state eq "FAIL" } {
    lappend failed_parts $part
  }
}

# A row under which nothing fails must go, as with the sign-off command.
foreach key $pending {
  set states {}
  dict for {part entry} $part_states {
    lassign $entry part_key state
    if { $part_key eq $key } {
      lappend states $state
    }
  }
  if { [llength $states] == 0 } {
    puts "== pending: FAIL, the row $key names no part of this run"
    lappend failed_parts "pending $key"
  } elseif { "FAIL" ni $states && "OPEN" ni $states } {
    puts "== pending: FAIL, nothing fails under the row $key"
    lappend failed_parts "pending $key"
  }
}

# last line
set verdicts {}
if { [llength $failed_parts] } {
  lappend verdicts "FAIL ([join $failed_parts {, }])"
}
if { [llength $open_parts] } {
  lappend verdicts "OPEN ([join $open_parts {, }])"
}
if { [llength $verdicts] == 0 } {
  puts "make signoff: PASS"
  exit 0
}
puts "make signoff: [join $verdicts {, }]"
exit 1
