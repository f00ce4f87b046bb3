# Port slacks of a Liberty model against those of the block, one mode and
# corner: tclsh flow/handoff_compare.tcl OPTIMISM_PS PESSIMISM_PS BLOCK_TABLE MODEL_TABLE
lassign $argv optimism pessimism block_table model_table
set failures {}

proc fail { message } {
  lappend ::failures $message
}

proc read_table { file_name } {
  set table {}
  if { [catch { open $file_name } file] } {
    fail "can't read $file_name"
    return $table
  }
  set number 0
  while { [gets $file line] >= 0 } {
    incr number
    if { [string match #* $line] } {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set value {^(-?[0-9]+\.[0-9]+|none|clock|constant)$}
    if { [llength $fields] != 4 || [lindex $fields 1] ni {input output}
         || ![regexp $value [lindex $fields 2]] || ![regexp $value [lindex $fields 3]] } {
      fail "$file_name:$number: unparsed line \"$line\""
      continue
    }
    lassign $fields port direction setup hold
    if { [dict exists $table $port] } {
      fail "$file_name:$number: $port given twice"
    }
    dict set table $port [list $direction $setup $hold]
  }
  close $file
  if { [dict size $table] == 0 } {
    fail "$file_name: no port"
  }
  return $table
}

set block [read_table $block_table]
set model [read_table $model_table]

foreach port [dict keys $block] {
  if { ![dict exists $model $port] } {
    fail "$port: in the block, not in the model"
  }
}
foreach port [dict keys $model] {
  if { ![dict exists $block $port] } {
    fail "$port: in the model, not in the block"
  }
}

# differences, model minus block: the highest is the most optimistic
array set highest {}
array set lowest {}
set timed 0
set beyond {}
dict for {port block_values} $block {
  if { ![dict exists $model $port] } {
    continue
  }
  set model_values [dict get $model $port]
  if { [lindex $block_values 0] ne [lindex $model_values 0] } {
    fail "$port: [lindex $block_values 0] in the block, [lindex $model_values 0] in the model"
    continue
  }
  foreach check {setup hold} column {1 2} {
    set ours [lindex $block_values $column]
    set theirs [lindex $model_values $column]
    if { ![string is double $ours] || ![string is double $theirs] } {
      if { $ours ne $theirs } {
        fail "$port $check: $ours in the block, $theirs in the model"
      }
      continue
    }
    incr timed
    set difference [expr { $theirs - $ours }]
    foreach extreme {highest lowest} sign {1 -1} {
      upvar 0 ${extreme}($check) value
      if { ![info exists value] || $sign * $difference > $sign * [lindex $value 0] + 0.0005 } {
        set value [list $difference [list $port]]
      } elseif { $sign * $difference >= $sign * [lindex $value 0] - 0.0005 } {
        lset value 1 end+1 $port
      }
    }
    if { $difference > $optimism + 1e-9 } {
      lappend beyond [format "optimistic: %s %s: block %.3f, model %.3f, difference %+.3f ps" $port $check $ours $theirs $difference]
    } elseif { -$difference > $pessimism + 1e-9 } {
      lappend beyond [format "pessimistic: %s %s: block %.3f, model %.3f, difference %+.3f ps" $port $check $ours $theirs $difference]
    }
  }
}

set title "[file tail $model_table] against [file tail $block_table]"
puts "handoff_compare: $title, [dict size $block] ports, $timed slacks compared"
foreach check {setup hold} {
  if { ![info exists highest($check)] } {
    puts "handoff_compare: $check: no slack on both sides"
    continue
  }
  set text {}
  foreach extreme {highest lowest} {
    lassign [set ${extreme}($check)] difference where
    set ports [lrange $where 0 7]
    if { [llength $where] > 8 } {
      lappend ports "and [expr { [llength $where] - 8 }] more"
    }
    lappend text [format "%s %+.3f ps at %s" $extreme $difference [join $ports {, }]]
  }
  puts "handoff_compare: $check: difference [join $text {, }]"
}
set limits "model at most $optimism ps better and $pessimism ps worse than the block"
foreach line [lrange $beyond 0 19] {
  puts "handoff_compare: beyond limit, $line"
}
if { [llength $beyond] > 20 } {
  puts "handoff_compare: beyond limit, [expr { [llength $beyond] - 20 }] more"
}
foreach message [lrange $failures 0 19] {
  puts "handoff_compare: $message"
}
if { [llength $beyond] || [llength $failures] } {
  puts "FAIL handoff_compare $title: [llength $beyond] slacks beyond the limits ($limits), [llength $failures] other faults"
  exit 1
}
puts "PASS handoff_compare $title: every slack within the limits ($limits)"
