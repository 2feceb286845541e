source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/lef.tcl
read_lef $::env(BANK_VIEW_DIR)/texel_bank.lef

read_verilog $::env(BUILD_DIR)/synth.v
link_design texel_cache

set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster texel_bank]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step}   { expr {ceil($value / $step - 1e-6) * $step} }

# OUTLINE
# Bank origins step by 0.432 um in x, a multiple of the site and of the M3 and M5 pitches, so the
# bank pins stay on the top's tracks in both orientations. Rows step by 0.27 um in y.
set x_step 0.432
set y_step 0.27
set core_margin 1.08
set west_column 20.0
set north_strip 54.0
set south_strip 36.0
set channel_limit 12.0
set aspect 1.8

set west_x    [snap_up [expr {$core_margin + $west_column}] $x_step]
set east_x    [snap_down [expr {$west_x + $bank_width + $channel_limit}] $x_step]
set south_y   [snap_up [expr {$core_margin + $south_strip}] $y_step]
set north_y   [snap_down [expr {$south_y + $bank_height + $channel_limit}] $y_step]
set core_top   [snap_up [expr {$north_y + $bank_height + $north_strip}] $y_step]
set die_height [expr {$core_top + $core_margin}]

# The east column takes the rest of the width at the outline's aspect ratio.
set core_right [snap_up [expr {$aspect * $die_height - $core_margin}] $x_step]
set die_width  [expr {$core_right + $core_margin}]
set east_column [expr {$core_right - $east_x - $bank_width}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
# The south row is mirrored about x, so every bank's inner edge faces the central channel.
set bank_places [dict create \
    u_bank0 [list $west_x $north_y R0] \
    u_bank1 [list $east_x $north_y R0] \
    u_bank2 [list $west_x $south_y MX] \
    u_bank3 [list $east_x $south_y MX]]
dict for {name place} $bank_places {
    lassign $place x y orientation
    if {[$block findInst $name] eq "NULL"} {
        error "no bank instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
set array_east [expr {$east_x + $bank_width}]
set channel_y  [expr {($south_y + $bank_height + $north_y) / 2}]
set channel_x  [expr {($west_x + $bank_width + $east_x) / 2}]

# FIFO RAMS
# The four register files stand in one stack in the east column, centred on the central channel,
# with their pin edges facing west towards the head control. The 24 um gap to the bank array
# holds the result queues, the head register and the RAMs' hold buffers.
set fifo_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend fifo_rams $inst }
}
set fifo_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fifo_rams]
if {[llength $fifo_rams] != 4} {
    error "expected four fakeregfile_64x64, found [llength $fifo_rams]"
}
set ram_master [[lindex $fifo_rams 0] getMaster]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set ram_gap 4.32
set ram_step [snap_up [expr {$ram_height + $ram_gap}] 2.16]
set ram_x [snap_up [expr {$array_east + 24.0}] $x_step]
set ram_y [snap_down [expr {$channel_y - 2 * $ram_step + $ram_gap / 2}] 2.16]
foreach ram $fifo_rams {
    place_macro -macro_name [$ram getName] -location [list $ram_x $ram_y] -orientation R0 -exact
    $ram setPlacementStatus FIRM
    set ram_y [expr {$ram_y + $ram_step}]
}

# KEEP-OUTS
# Rows stop 2 um from every macro. The detailed placer treats even a partial blockage as closed,
# so the room in front of the RAM pins is left open rather than held at a lower density.
set halo 2.0

# The bank outlines are hard blockages, so that no cell is legalised into a bank.
foreach name [dict keys $bank_places] {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# clk enters under the vertical channel. Requests are west, texels east, L2 traffic north and
# the ring, resets and scan south. The L2 request pins sit over the vertical channel, where the
# miss requests come up to the arbiter, and the fill pins spread over the bank array.
set_io_pin_constraint -region bottom:[format %.3f [expr {$channel_x - 1}]]-[format %.3f [expr {$channel_x + 1}]] \
    -pin_names [get_ports clk]
set_io_pin_constraint -region left:* -pin_names [get_ports req_*]
set_io_pin_constraint -region right:* -pin_names [get_ports tex_*]
set_io_pin_constraint -region top:[format %.3f [expr {$channel_x - 20}]]-[format %.3f [expr {$channel_x + 20}]] \
    -pin_names [get_ports l2req_*]
set_io_pin_constraint -region top:[format %.3f $west_x]-[format %.3f $array_east] \
    -pin_names [get_ports fill_*]
set_io_pin_constraint -region bottom:* \
    -pin_names [get_ports {ring_* rst_n scan_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5}

puts [format "floorplan: die %.3f x %.3f um, banks %.2f x %.2f um, east column %.1f um, channels %.3f and %.3f um" \
    $die_width $die_height $bank_width $bank_height $east_column \
    [expr {$east_x - $west_x - $bank_width}] [expr {$north_y - $south_y - $bank_height}]]
write_db $::env(BUILD_DIR)/floorplan.odb
