# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on Metal1, straps on TopMetal1 and TopMetal2, supply pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 6.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -spacing 6.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Bank grid
# The banks' VDD!, VDDARRAY! and VSS! pins stand upright on Metal4, so Metal5 straps cross them and
# join the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Lane grid: the lanes' supply pins on TopMetal1 meet the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells {lane} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Keep the TopMetal1 straps off the bus channel while the grid is drawn, and free it again for signals
set bus_layer [[ord::get_db_tech] findLayer TopMetal1]
set bus_obstruction [odb::dbObstruction_create $design $bus_layer $bus_x_min $bus_y_min $bus_x_max $bus_y_max]
pdngen
odb::dbObstruction_destroy $bus_obstruction
