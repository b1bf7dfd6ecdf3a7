# sgdma_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# In the spine, M5 straps every 2.7 um and M6 straps every 5.4 um take the rails up to M7,
# as in the tile. With the rails joined to M7 alone, by single cuts every 10.8 um, clock
# buffers and the port buffers at the spine's west end made local drops of 10 mV. Over the
# tiles, whose blockages reach M6, pdngen leaves both out.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 runs over everything and lands on the tiles' M6 pins and the SRAMs' grid, under a mesh
# on M8 and M9.
# The mesh carries each bump's current out over 35 um or more of thin metal, so it takes the
# widest straps that the deck allows (2 um) every 10.8 um. With 1.6 um straps every 21.6 um
# the top dropped 4.05% of VDD, against its 1.9%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0

# The deck wants wider spacing between cuts than pdngen's default arrays give, from M6 up
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The spine's M5 and M6 straps stop a halo short of each tile and SRAM. Run up to the
# tile's edge, an M5 strap left 0.15 um below a tile pin in its column, and the router
# reached such pins through the tile's blockage from M6 (14 shorts). At the log SRAM's edge
# the spine's M6-M7 cuts stood beside the SRAM grid's own (64 cut-spacing faults).
define_pdn_grid -name tiles -macro -cells $tile -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Each SRAM's current reaches M7 through straps on M5 and M6 that cross all of its M4 pins.
# Joined to M7 alone, its pins met the grid only where two M7 straps crossed them, and the
# log SRAM was the top's worst point.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.15
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# Every supply net must reach its pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
