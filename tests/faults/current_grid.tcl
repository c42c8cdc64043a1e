# Karri-CMP small grid for the current density fault

# Read the kit's technology and cells
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef

# Place three buffers on a 60 um die
read_verilog $::env(CURRENT_GRID_NETLIST)
link_design current_grid
initialize_floorplan -die_area {0 0 60 60} -core_area {4.8 7.56 55.2 52.92} -site CoreSite
place_inst -name u1 -location {10.0 15.12} -status FIRM
place_inst -name u2 -location {25.0 22.68} -status FIRM
place_inst -name u3 -location {40.0 30.24} -status FIRM

# Build the block's kind of grid at a smaller pitch
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 22.68 -offset 9.45 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 15.12 -offset 3.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
pdngen
write_db $::env(CURRENT_GRID_OUT)
