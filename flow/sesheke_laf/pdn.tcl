add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, TopMetal1 straps over the rows and TopMetal2 straps over the die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.4 -spacing 22.2 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -spacing 25.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# each partition's TopMetal1 supply pins join the TopMetal2 straps
define_pdn_grid -name partition -macro -cells link_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
