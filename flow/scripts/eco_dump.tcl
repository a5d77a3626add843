# connectivity of a database as text, for scripts/eco_patch.py: one line a
# cell with its place, one a signal pin, one a port
read_db $::env(ECO_DUMP_DB)
set block [ord::get_db_block]
set file [open $::env(ECO_DUMP_OUT) w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $file "I [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    puts $file "P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  puts $file "B [$bterm getName] [$bterm getIoType] [$net getName]"
}
close $file
