source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(PLACED_DB)
source $::env(FLOW_DIR)/common/parasitics.tcl

write_verilog -remove_cells {FILLER* TAPCELL*} $::env(PLACED_OUT).v
estimate_parasitics -placement -spef_file $::env(PLACED_OUT).spef
