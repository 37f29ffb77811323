# Bank clock pins off the tree builder's macro tree
source [file join [file dirname [info script]] ../lib/checks.tcl]

# The tree builder would give the eight bank clock pins a macro tree of their
# own, clocked well apart from the registers that talk to them. They are taken
# off the net here and hung on leaves of the register tree after it is built.
set ::bank_clock_pins {}
foreach inst [macro_insts] {
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend ::bank_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::bank_clock_pins] bank clock pins held off the tree"
