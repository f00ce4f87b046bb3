# Scan flops and test enables, by odb: ASAP7 has no working scan_replace
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# DFFHQNx<n> to SDFHx<n>
# Both have QN only and the same function with SE low. The asynchronous-reset
# flops (clock switch handshake, reset synchronizers) have no scan twin and
# stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt] } {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [regexp -- $pattern $name] } {
      set excluded 1
    }
  }
  if { $excluded } {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] kept off the chains by name"
foreach name $kept {
  puts "  kept $name"
}

# Every clock gate's test enable on scan_en
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if { [$test_enable getNet] != $scan_enable } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
  }
}
puts "scan: $gates clock gates, $rewired test enables moved to $::env(SCAN_ENABLE)"

# tie cells left without loads
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" &&
         [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
