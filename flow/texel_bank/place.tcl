source $::env(FLOW_DIR)/texel_bank/setup.tcl
read_db $::env(BUILD_DIR)/global_place.odb
source $::env(FLOW_DIR)/texel_bank/timing.tcl

# PORT BUFFERS
# Every input gets its own buffer, and the scan restitch after the tree keeps these and the
# scan_out buffers in the chains.
buffer_ports

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALISATION
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
require_legal_macros
require_constrained
require_supply_grid
require_supply_nets

# REPORTS
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area > $report_dir/place_area.rpt
# SLVT share, limit 25%
set slvt 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr total
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/place.odb
