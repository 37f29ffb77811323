# Grid and bank checks before placement
source [file join [file dirname [info script]] ../lib/checks.tcl]

check_supplies floorplan
check_macros
