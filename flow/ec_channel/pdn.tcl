# Channel partition power grid

source flow/ec_channel/setup.tcl
load_stage floorplan

# Connect cells and SRAMs to the two supplies
# VDDARRAY! feeds the SRAM arrays from the same VDD, as the kit's views expect.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid: Metal1 rails and TopMetal1 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 21.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Join the SRAMs' Metal4 supply pins to TopMetal1 through Metal5 straps across each strip
define_pdn_grid -name sram -macro -cells $srams -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
