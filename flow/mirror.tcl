# Cell mirroring on a database read from its file
read_db $::env(MIRROR_DB)
set block [ord::get_db_block]

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [$inst getOrient]
}

optimize_mirroring

set out [open $::env(MIRROR_OUT) w]
foreach inst [$block getInsts] {
  if { [$inst getOrient] != $before([$inst getName]) } {
    puts $out "[$inst getName] [$inst getOrient]"
  }
}
close $out
