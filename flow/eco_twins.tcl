# Procedures of the swap stages

# Masters of the same kind whose outline and pin shapes equal the cell's.
set twin_cache [dict create]
proc twins { master } {
  set name [$master getName]
  if { [dict exists $::twin_cache $name] } {
    return [dict get $::twin_cache $name]
  }
  set twins {}
  if { [regexp {^([A-Z0-9]+?)x[0-9p]+[a-zA-Z]*_ASAP7_75t_(R|L|SL)$} $name -> kind vt] } {
    set shape [outline $master]
    foreach candidate [get_lib_cells -quiet */${kind}x*_ASAP7_75t_*] {
      set other [get_name $candidate]
      set other_master [[ord::get_db] findMaster $other]
      if { $other != $name && $other_master != "NULL" && [allowed_cell $other]
           && [outline $other_master] == $shape } {
        lappend twins $other
      }
    }
  }
  dict set ::twin_cache $name [lsort -unique $twins]
  return [dict get $::twin_cache $name]
}

# Standard cells without taps, fillers and decaps, as slvt_share counts
# them, and the SLVT cells among them.
proc cell_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master getType] != "CORE_WELLTAP" && ![regexp {^(FILLER|DECAP)} [$master getName]] } {
      incr cells
      if { [string match *_ASAP7_75t_SL [$master getName]] } {
        incr slvt
      }
    }
  }
  return [list $cells $slvt]
}

# The worst slack at any pin of a cell, setup (max) or hold (min).
proc cell_slack { cell side } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$side]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The database escapes the brackets of bus bits in instance names, and the
# timer does not.
proc find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
