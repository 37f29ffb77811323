# Quadrant power grid: supply pins on TopMetal1, Metal5 straps over the banks

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and upright TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The offset keeps every strap clear of the rail ends beside the banks' inner
# edges, where a strap that overlaps a rail by a fraction gets no via.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 7.2 -spacing 8.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM banks
# The banks' supply pins run upright on Metal4: VSS! and part of VDD! over the
# full height, the rest of VDD! over the periphery (0 to 47 um from the pin
# edge) and VDDARRAY! over the array (53.4 um to the far edge). The VDD straps
# lie 3, 22, 41, 60, 79, 98 and 117 um from the macro's lower edge, wholly
# inside one of those bands in both R0 and MX. Offsets count from the halo.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid bank -layer Metal5 -width 4.0 -pitch 19.0 -offset 5.0 -spacing 5.0 \
  -starts_with POWER -number_of_straps 7
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
