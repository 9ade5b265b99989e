# Power grid

# Join cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the TopMetal1 stripes as the block's supply pins
# There is no ring, because TopMetal2 belongs to the chip. The rails are joined
# straight to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Channel grid
# Sparse Metal5 pairs every 151.2 um, each 2 um wide and centred on a rail of
# its own net, so the rails beside it keep their vias to TopMetal1. They stand
# in a grid of their own, because in the core grid the generator takes the
# rails near a Metal5 stripe as cut off (PDN-0178) and stops.
define_pdn_grid -name channels -voltage_domains CORE
add_pdn_stripe -grid channels -layer Metal5 -width 2.0 -spacing 1.78 -pitch 151.2 -offset 83.16
add_pdn_connect -grid channels -layers {Metal5 TopMetal1}

# Memory grids
# Metal5 stripes every 15 um cross the Metal4 supply pins of every macro
# region: the shortest is VDDARRAY! of the coefficient memory, 18.9 um tall.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width 3.0 -pitch 15.0 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
