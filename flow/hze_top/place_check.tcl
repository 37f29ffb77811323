# Placement checks once timing is repaired
source [file join [file dirname [info script]] ../lib/checks.tcl]

check_placement -verbose
check_macros
check_constrained

# repair buffers join the supplies only here
global_connect
check_supplies
