# sgdma_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M7 runs over everything and lands on the tiles' M6 pins and the SRAMs' M4 pins, under a
# mesh on M8 and M9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0

# The deck wants wider spacing between cuts than pdngen's default arrays give, from M6 up
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells $tile -halo 0 -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -halo 0 -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch 0.078

pdngen

# Every supply net must reach its pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
