# Top power grid: cell rails in the strip, TopMetal2 straps over the die
# that join the quadrants' TopMetal1 supply pins

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps, with the top's supply pins on TopMetal2
# The TopMetal1 straps match the quadrant's (3.2 um every 50.4 um) and stop
# at the quadrants, whose own TopMetal1 lies below. The TopMetal2 pairs run
# the length of the die every 60.48 um (16 rows). Straps wider than 5 um
# would need 5 um to any signal wire beside them (the kit's TM2.bR), which
# the router does not keep: top-c's DRC found six such wires at 2.94 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 7.2 -spacing 8.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 60.48 -offset 10.0 -spacing 6.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# quadrants
# Each crossing of a TopMetal2 strap with a quadrant supply pin of its net
# gets a via, so the quadrant hangs from the top's straps.
define_pdn_grid -name quadrant -macro -cells hze_quadrant -voltage_domains CORE
add_pdn_connect -grid quadrant -layers {TopMetal1 TopMetal2}
