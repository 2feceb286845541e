source $::env(FLOW_DIR)/texel_bank/setup.tcl
source $::env(FLOW_DIR)/common/lef.tcl

read_verilog $::env(BUILD_DIR)/synth.v
link_design $design

# OUTLINE
set die_width   175.23
set die_height  88.56
set core_margin 1.08
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# DATA RAMS
# Both RAMs sit on the outer (north) edge. Their pins are all on the left side, so the west
# one is mirrored to face east and the east one stays R0 facing west, both towards the word select.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend rams $inst }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
if {[llength $rams] != 2} {
    error "expected two fakeram7_64x256, found [llength $rams]"
}
set ram_width  [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getHeight]]
set ram_top    [ord::dbu_to_microns [$core yMax]]
set ram_bottom [expr {floor(($ram_top - $ram_height - $core_margin) / 0.27) * 0.27 + $core_margin}]
set west_ram [lindex $rams 0]
set east_ram [lindex $rams 1]
set west_x [ord::dbu_to_microns [$core xMin]]
set east_x [expr {[ord::dbu_to_microns [$core xMax]] - $ram_width}]
place_macro -macro_name [$west_ram getName] -location [list $west_x $ram_bottom] -orientation MY
place_macro -macro_name [$east_ram getName] -location [list $east_x $ram_bottom] -orientation R0
foreach ram $rams { $ram setPlacementStatus FIRM }

# RAM KEEP-OUTS
# Rows stop 2 um from each RAM. On the pin side a further 8 um strip carries a soft blockage:
# global placement keeps logic out of it, and repair and the B0 hold buffers (about five per RAM input) can still use it.
set ram_halo 2.0
set pin_strip 8.0
set ram_top_dbu [ord::microns_to_dbu $ram_top]
set west_pin_x [expr {$west_x + $ram_width + $ram_halo}]
set east_pin_x [expr {$east_x - $ram_halo - $pin_strip}]
foreach strip_x [list $west_pin_x $east_pin_x] {
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $strip_x] [ord::microns_to_dbu [expr {$ram_bottom - $ram_halo}]] \
        [ord::microns_to_dbu [expr {$strip_x + $pin_strip}]] $ram_top_dbu]
    $blockage setSoft
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $ram_halo -halo_width_y $ram_halo

# PINS
# Texel bits leave on the outer edge between the RAMs. Everything else is on the inner edge,
# with the clock in the middle and the pending vector and read command at the east end.
set ram_span_west [expr {$west_pin_x + $pin_strip}]
set ram_span_east $east_pin_x
set edge_points {}
foreach fraction {0.48 0.52 0.74 0.76 0.98} {
    lappend edge_points [expr {$die_width * $fraction}]
}
lassign $edge_points fill_end control_start control_end issue_start issue_end

place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.4} -force_to_die_boundary

set_io_pin_constraint -region top:[format %.3f $ram_span_west]-[format %.3f $ram_span_east] \
    -pin_names [get_ports texel*]
set_io_pin_constraint -region bottom:[format %.3f $core_margin]-[format %.3f $fill_end] \
    -pin_names [get_ports fill_*]
set_io_pin_constraint -region bottom:[format %.3f $control_start]-[format %.3f $control_end] \
    -pin_names [get_ports {lk_* res_* miss_* rst_n scan_*}]
set_io_pin_constraint -region bottom:[format %.3f $issue_start]-[format %.3f $issue_end] \
    -pin_names [get_ports {pending* rd_*}]
place_pins -hor_layers M4 -ver_layers {M3 M5} -exclude left:* -exclude right:*

write_db $::env(BUILD_DIR)/floorplan.odb
