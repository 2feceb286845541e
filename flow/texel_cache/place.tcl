source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/strict_sdc.tcl
read_liberty $::env(BANK_VIEW_DIR)/texel_bank_SS.lib
read_db $::env(BUILD_DIR)/global_place.odb
source $::env(FLOW_DIR)/common/parasitics.tcl
read_strict_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/texel_cache/scan_enable.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# ELECTRICAL REPAIR
# Synthesis leaves one tie cell for each value, wired to every constant pin across the die
# (2.5 ns slews on the FIFO RAM masks). Each pin gets its own tie cell instead.
repair_tie_fanout -separation 0.5 [join $tie_low /]
repair_tie_fanout -separation 0.5 [join $tie_high /]

# Every switching port gets its own buffer, and scan_en then a tree from it to its 5,500 loads.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
write_db $::env(BUILD_DIR)/repair.odb

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
# Timing repair leaves a few slews above the limit on the nets that it rebuffered.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
require_legal_macros
require_constrained
require_supply_grid
require_supply_nets
write_db $::env(BUILD_DIR)/place.odb

# REPORTS
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end > $report_dir/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area > $report_dir/place_area.rpt

# Cells of the top's own, without taps and macros, and their SLVT share
set own 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr own
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "own cells: %d, SLVT %d (%.1f%%)" $own $slvt [expr {100.0 * $slvt / $own}]]
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
