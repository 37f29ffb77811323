# Scan chains, stitched by placement before the pins are placed
source [file join [file dirname [info script]] ../lib/scan.tcl]

scan_stitch 8
