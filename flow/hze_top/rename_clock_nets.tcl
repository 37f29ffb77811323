# Clock nets of the routed top renamed apart from their drivers
# Run once on the database of top-c, which was routed before clock.tcl gave
# each structure net a name of its own. Only names change.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_out
    incr renamed
  }
}
utl::info FLW 980 "$renamed nets renamed"
write_db $::env(TOP_ODB)
