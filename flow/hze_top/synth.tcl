# Synthesis of hze_top with the quadrant partition as a black box
yosys -import

set project [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(TOP_SYNTH_OUT)

set design [exec python3 -c "import json; print(' '.join(json.load(open('$project/designs/hze_top.json'))\['files'\]))"]
set files {}
foreach file $design {
  lappend files $project/$file
}

read_liberty -lib $liberty
read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# the quadrant is hardened on its own
read_slang --ignore-assertions --top hze_top --blackboxed-module hze_quadrant {*}$files
hierarchy -top hze_top

synth -top hze_top -flatten
opt_clean -purge
dfflibmap -liberty $liberty
abc -liberty $liberty -D 7500
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
opt_clean -purge
splitnets

# The netlist reader of the timer takes no parameters on a black box.
setparam -unset BANKS -unset LANES -unset LANE_FIFO_DEPTH -unset bank -unset lane t:hze_quadrant
stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out
