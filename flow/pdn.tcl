# supply nets, cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails joined by stacked vias to vertical TopMetal1 straps. the 37.8 um pitch puts a VDD
# strap over every 38.8 um wide group of VDD! bars of a turned macro. the straps run out to the
# north and south die edges, where their ends are the block's supply pins (flow/pdn_post.tcl).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# north row and symbol buffer
# their Metal4 supply bars run upright, so horizontal Metal5 straps cross them and reach the
# TopMetal1 straps above; a 20 um pitch puts a VDD strap over the 38.8 um VDD! bars
define_pdn_grid -name upright_macros -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX} -voltage_domains CORE
add_pdn_stripe -grid upright_macros -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid upright_macros -layers {Metal4 Metal5}
add_pdn_connect -grid upright_macros -layers {Metal5 TopMetal1}

# check-state columns
# turned macros have lying Metal4 bars, parallel to Metal5, so the vertical TopMetal1 straps
# that pass over them reach the bars by stacked vias. the macro grid draws no straps of its own,
# because pdngen would cut the core straps around it and leave it unconnected.
define_pdn_grid -name turned_macros -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270} -voltage_domains CORE
add_pdn_connect -grid turned_macros -layers {Metal4 TopMetal1}
