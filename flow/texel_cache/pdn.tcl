source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(BUILD_DIR)/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the top's own regions and stop at the banks. M7, M8 and M9 cover the
# whole die, with VSS half a pitch from VDD on each layer. The M9 straps are the supply pins
# under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# M6 inside the bank and M8 above both run east to west, so the M7 straps that cross each bank
# carry the vias down onto its M6 supply pins. At 0.544 um every 5.4 um they take about 22% of
# the M7 tracks over a bank.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells texel_bank -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# FIFO RAM GRID
# The M5 straps cross the register files and drop onto their M4 supply pins.
define_pdn_grid -name fifo_ram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid fifo_ram -layers {M4 M5}

pdngen

# SUPPLY CHECK
source $::env(FLOW_DIR)/common/checks.tcl
require_supply_grid
require_supply_nets

write_db $::env(BUILD_DIR)/pdn.odb
