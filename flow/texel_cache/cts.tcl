# Hold is repaired from the tree on, at the slow and the fast corner together.
set ::env(FLOW_CORNERS) "SS FF"
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/strict_sdc.tcl
foreach corner $flow_corners {
    read_liberty -corner $corner $::env(BANK_VIEW_DIR)/texel_bank_$corner.lib
}
read_db $::env(BUILD_DIR)/place.odb
source $::env(FLOW_DIR)/common/parasitics.tcl
read_strict_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/texel_cache/scan_enable.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# FIFO RAM CLOCK PINS
# The tree builder would put the register files on the banks' macro tree, which is started early
# by the banks' insertion delay. Their clock pins are taken off the net here and hung on the
# register tree afterwards.
set fifo_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set pins {}
    foreach name {wclk rclk} {
        set pin [$inst findITerm $name]
        lappend pins $pin
        $pin disconnect
    }
    lappend fifo_rams [list $inst $pins]
}
if {[llength $fifo_rams] != 4} {
    error "expected four fakeregfile_64x64, found [llength $fifo_rams]"
}

# CLOCK TREES
# clk has one tree for the top's registers and a macro tree for the four bank clock pins, which
# the builder starts early by the insertion delay in the bank's Liberty view (max_clock_tree_path)
# and then balances against the registers. ring_clk gets its own tree over the ring node's flops.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -repair_clock_nets

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_strict_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/texel_cache/scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FIFO RAM CLOCK BUFFERS
# Each register file gets a buffer beside its pins, fed from the ungated clk net among the eight
# nearest that brings the RAM closest to the flops' mean arrival at SS.
proc ungated {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} { return 1 }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc arrival {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [dict get $times clk $corner]
}

set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [ungated $net]} { dict set tree_nets $net $inst }
}

lassign [::clock_arrival::measure clk] name flop_pins means
set target [dict get $means SS]
set ram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach ram $fifo_rams {
    lassign $ram inst pins
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set ranked {}
    dict for {net driver} $tree_nets {
        lassign [$driver getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    set buffer [odb::dbInst_create $block $ram_buffer fifo_clock_buffer_$index]
    set net [odb::dbNet_create $block fifo_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    $buffer setLocation [expr {int($pin_x) - [ord::microns_to_dbu 3.0]}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set sta_pin [get_pins [$inst getName]/wclk]
    set best NULL
    set best_error 1.0
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
        set tree_net [lindex $candidate 1]
        [$buffer findITerm A] connect $tree_net
        estimate_parasitics -placement
        set error [expr {abs([arrival $sta_pin SS] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $tree_net
        }
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $best
    puts [format "cts: %s from %s, %.0f ps off the mean arrival" [$inst getName] [$best getName] [expr {$best_error * 1e12}]]
    incr index
}
detailed_placement
estimate_parasitics -placement

# BANK CLOCK BALANCE
# A bank's registers see its clock pin's arrival plus the insertion delay of its view, taken
# midway between the view's early and late values as the mean arrival is.
proc insertion_delay {corner} {
    set source [open $::env(BANK_VIEW_DIR)/texel_bank_$corner.lib]
    set text [read $source]
    close $source
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "no $kind on the clock pin of texel_bank_$corner.lib"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

set balance [open $report_dir/cts_balance.rpt w]
puts $balance "corner bank pin_ps insertion_ps registers_ps top_mean_ps offset_ps"
foreach corner $flow_corners {
    set insertion [insertion_delay $corner]
    set mean [expr {[dict get $means $corner] * 1e12}]
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        set pin_time [expr {[arrival [get_pins $bank/clk] $corner] * 1e12}]
        set registers [expr {$pin_time + $insertion}]
        puts $balance [format "%s %s %.1f %.1f %.1f %.1f %+.1f" $corner $bank $pin_time $insertion $registers $mean [expr {$registers - $mean}]]
    }
}
close $balance

# TIMING REPAIR
repair_design
repair_timing -setup -repair_tns 100
# Most hold misses are shift paths between neighbours in a chain on differently gated branches,
# where the builder's coarse balance leaves up to about 100 ps of skew. The first run stopped at the
# default buffer limit (RSZ-0060, 7,412 buffers), so the limit is raised and a stop is reported
# rather than lost, leaving what remains to the route stage and sign-off.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 40} message]} {
    puts "cts: hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
require_legal_macros
require_constrained
require_supply_grid
require_supply_nets
write_db $::env(BUILD_DIR)/cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_latency -include_internal_latency > $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/cts_drv.rpt

# Clock slew, limit 100 ps
set worst_clock_slew 0
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_clock_slew} { set worst_clock_slew $slew }
}
puts [format "worst slew at register clock pins: %.1f ps" $worst_clock_slew]
puts [read [open $report_dir/cts_balance.rpt]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
