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
# Texel bits leave on the outer edge between the RAMs. Everything else is on the inner edge, with the
# clock and control in the middle and the pending vector and read command at the east end. Each RAM's
# half of the fill data enters below that RAM's pins. Every group is spread evenly over its span in bit
# order, because the pin placer packed the 512 fill pins into two 14 um runs, where 45 gcells overflowed.
proc spread_pins {names layers from to edge} {
    global die_width die_height
    set names [lsort -dictionary $names]
    set step [expr {$die_width * ($to - $from) / [llength $names]}]
    set y [expr {$edge eq "top" ? $die_height : 0}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {$layer eq "M5" ? 0.024 : 0.018}]
        set x [expr {$die_width * $from + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.4] -force_to_die_boundary
        incr index
    }
}
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

set west_fill {}
set east_fill {}
foreach name [port_names fill_data*] {
    regexp {\[(\d+)\\?\]$} $name -> bit
    if {($bit >= 256) == [string match *high* [$west_ram getName]]} {
        lappend west_fill $name
    } else {
        lappend east_fill $name
    }
}

place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.4} -force_to_die_boundary
spread_pins [concat [port_names {fill_valid fill_line*}] $west_fill] {M3 M5} 0.01 0.42 bottom
spread_pins [port_names {lk_* res_* miss_* rst_n scan_*}] M3 0.44 0.56 bottom
spread_pins $east_fill {M3 M5} 0.58 0.76 bottom
spread_pins [port_names {pending* rd_*}] {M3 M5} 0.78 0.99 bottom
spread_pins [port_names texel*] {M3 M5} [expr {($west_pin_x + $pin_strip) / $die_width}] [expr {$east_pin_x / $die_width}] top

write_db $::env(BUILD_DIR)/floorplan.odb
