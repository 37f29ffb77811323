# SDC of one level in one mode as handed to integration, resolved on the final layout
#
# The project's SDCs take each port budget's reference register from the
# layout's mean clock arrival, through the sign-off tool's procedures, which
# integration does not have. This session reads the final database with its
# slow-corner parasitics, as sign-off does, sources the project's SDC and
# writes it back with every reference register named, so that the file
# stands alone.
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)

read_db $::env(SDC_ODB)
foreach library $::env(SDC_LIBERTY) {
  read_liberty $library
}

# Sign-off's SPEF names the tree builder's buffers plain (see views.tcl)
set block [ord::get_db_block]
foreach one [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$one getName] / plain]} {
    $one rename $plain
  }
}
set spef $::env(SDC_SPEF)
set divider /
set file [open $spef]
while {[gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line match divider]} {
    break
  }
}
close $file
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
source $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT)

utl::info FLW 991 "$level $mode: SDC written to $::env(SDC_OUT)"
