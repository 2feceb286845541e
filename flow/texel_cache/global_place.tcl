source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/strict_sdc.tcl
read_liberty $::env(BANK_VIEW_DIR)/texel_bank_SS.lib
read_db $::env(BUILD_DIR)/scan.odb
source $::env(FLOW_DIR)/common/parasitics.tcl

# CONSTRAINTS
read_strict_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/texel_cache/scan_enable.tcl
require_legal_macros
require_supply_grid

# GLOBAL PLACEMENT
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/texel_cache/stitch.tcl
global_connect
require_constrained
require_supply_nets

write_db $::env(BUILD_DIR)/global_place.odb
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
