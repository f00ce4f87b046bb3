# Port slacks of a Liberty model against those of the block, one mode and
# corner: tclsh flow/handoff_compare.tcl TOLERANCE_PS BLOCK_TABLE MODEL_TABLE
lassign $argv tolerance block_table model_table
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

# differences, model minus block
array set largest {setup 0.0 hold 0.0}
array set where {setup {} hold {}}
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
    set size [expr { abs($difference) }]
    if { $size > abs($largest($check)) + 0.0005 } {
      set largest($check) $difference
      set where($check) [list $port]
    } elseif { $size >= abs($largest($check)) - 0.0005 } {
      lappend where($check) $port
    }
    if { $size > $tolerance } {
      lappend beyond [format "%s %s: block %.3f, model %.3f, difference %+.3f ps" $port $check $ours $theirs $difference]
    }
  }
}

set title "[file tail $model_table] against [file tail $block_table]"
puts "handoff_compare: $title, [dict size $block] ports, $timed slacks compared"
foreach check {setup hold} {
  set ports [lrange $where($check) 0 7]
  if { [llength $where($check)] > 8 } {
    lappend ports "and [expr { [llength $where($check)] - 8 }] more"
  }
  puts [format "handoff_compare: %s: largest difference %+.3f ps at %s" $check $largest($check) [join $ports {, }]]
}
foreach line [lrange $beyond 0 19] {
  puts "handoff_compare: beyond $tolerance ps: $line"
}
if { [llength $beyond] > 20 } {
  puts "handoff_compare: beyond $tolerance ps: [expr { [llength $beyond] - 20 }] more"
}
foreach message [lrange $failures 0 19] {
  puts "handoff_compare: $message"
}
if { [llength $beyond] || [llength $failures] } {
  puts "FAIL handoff_compare $title: [llength $beyond] slacks beyond $tolerance ps, [llength $failures] other faults"
  exit 1
}
puts "PASS handoff_compare $title: every slack within $tolerance ps"
