# Procedures of the ECO sessions

# A master's outline and pin shapes. Masters with equal outlines swap on a
# routed layout without moving a cell or a wire.
proc outline { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc allowed_cell { name } {
  foreach pattern $::env(DONT_USE) {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}

# The nets of an instance's pins, pin by pin.
proc connections { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]:[expr { $net == "NULL" ? "" : [$net getName] }]"
  }
  return [lsort $pins]
}
