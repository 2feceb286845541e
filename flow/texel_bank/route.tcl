set ::env(FLOW_CORNERS) "SS FF"
source $::env(FLOW_DIR)/texel_bank/setup.tcl
read_db $::env(BUILD_DIR)/cts.odb
source $::env(FLOW_DIR)/texel_bank/timing.tcl
set ::clock_tree_built 1
read_strict_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/scan_enable.tcl
set_propagated_clock [all_clocks]
set report_dir $::env(BUILD_DIR)/reports

# GLOBAL ROUTE
# Signals stay on M2 to M6 (timing.tcl). Global route stops on any overflow, so a congested
# placement never reaches the detailed router. The platform reserves 25% of every layer, which left
# 45 gcells one track over at the fill pins (x 60 to 80 um on the south edge) with 34% of the tracks
# used overall, so 15% is reserved here.
set_global_routing_layer_adjustment M2-M6 0.15
pin_access
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# REPAIR AFTER GLOBAL ROUTE
# The repaired placement is routed globally afresh. An incremental route after 600 resized cells
# took 25 minutes here, and a full one takes two.
estimate_parasitics -global_routing
puts "global route, before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
detailed_placement
global_connect
check_placement -verbose
require_supply_nets
global_route -congestion_report_file $report_dir/route_congestion_repair.rpt -verbose

estimate_parasitics -global_routing
puts "global route, after repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_grt_drv.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# The database is written only when the router leaves no marker. Otherwise it is kept under another
# name for the DRC viewer.
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set handle [open $report_dir/route_drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle
}
puts "route: $markers DRC markers"
if {$markers} {
    write_db $::env(BUILD_DIR)/route_markers.odb
    error "detailed route left $markers DRC markers"
}
if {![design_is_routed]} {
    error "detailed route left unrouted nets"
}
write_db $::env(BUILD_DIR)/route.odb

# REPORTS
# Extraction replaces the router's patches in this session only, after the database is written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.rpt
puts "detailed route, extracted:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
