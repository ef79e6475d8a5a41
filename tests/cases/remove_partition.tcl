read_db $::env(ADDED_CELLS_SOURCE_DB)
set block [ord::get_db_block]
set partition [$block findInst $::env(ADDED_CELLS_REMOVED)]
if {$partition eq "NULL"} {
  puts "error: no instance $::env(ADDED_CELLS_REMOVED) in $::env(ADDED_CELLS_SOURCE_DB)"
  exit 1
}

# The trees keep their nets from edits, which would stop the removal.
foreach iterm [$partition getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
$partition setDoNotTouch 0
odb::dbInst_destroy $partition
write_db $::env(ADDED_CELLS_BAD_DB)
