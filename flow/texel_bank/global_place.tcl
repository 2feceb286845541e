source $::env(FLOW_DIR)/texel_bank/setup.tcl
read_db $::env(BUILD_DIR)/scan.odb
source $::env(FLOW_DIR)/texel_bank/timing.tcl
require_legal_macros
require_supply_grid

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/texel_bank/stitch.tcl
global_connect
require_constrained
require_supply_nets

write_db $::env(BUILD_DIR)/global_place.odb
report_worst_slack -max
