# TARGETS
set utilisation_goal  50.0
set utilisation_band  2.0
set utilisation_growth 6.0     ;# tree, hold buffers and repair still to come before routing
set ram_master        fakeram7_64x256
set ram_halo          2.0
set chain_max         500
set chain_count       11
set top_layer         M6
set supply_pin_layer  M6
set pin_layers        {M3 M5}
set issue_east_start  0.70
set flow_dir          [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]

set failures 0
proc rule {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} { return [ord::dbu_to_microns $value] }
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}
proc unescape {name} { string map {\\ ""} $name }

# A netlist with split ports stores bus bits escaped (scan_in\[0\]).
proc find_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    return $bterm
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "CHECK_DB must name a placed database"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]

# UTILISATION
# Standard cells with taps, without fill, plus macros, over the core area.
set cell_area 0.0
set rams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        if {[$master getName] eq $ram_master} { lappend rams $inst }
    } else {
        lappend cells $inst
    }
}
# The band holds on the routed database. Before routing the lower end is wider by the growth still to come.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set utilisation_max [expr {$utilisation_goal + $utilisation_band}]
set utilisation_min [expr {$utilisation_goal - $utilisation_band - ($routed ? 0 : $utilisation_growth)}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $cell_area / $core_area}]
rule utilisation [expr {$utilisation >= $utilisation_min && $utilisation <= $utilisation_max}] \
    [format "%.1f%% of %.0f um2 (allowed %.0f to %.0f %s)" $utilisation $core_area $utilisation_min $utilisation_max \
        [expr {$routed ? "when routed" : "before routing"}]]
set ratio [expr {double([$die dx]) / [$die dy]}]
rule aspect [expr {$ratio >= 1.8 && $ratio <= 2.2}] [format "outline %.2f x %.2f um, %.2f:1" $die_width [um [$die dy]] $ratio]

# RAM PLACEMENT AND ORIENTATION
# Both RAMs touch the outer (north) core edge with their pin edge towards the middle of the block.
rule ram_count [expr {[llength $rams] == 2}] "[llength $rams] $ram_master"
foreach ram $rams {
    set box [$ram getBBox]
    set name [unescape [$ram getName]]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2}]
    set orient [$ram getOrient]
    set wanted [expr {$west ? "MY" : "R0"}]
    rule ram_orientation [expr {$orient eq $wanted}] "$name is $orient, wants $wanted"
    set gap [expr {[um [$core yMax]] - [um [$box yMax]]}]
    rule ram_outer_edge [expr {$gap >= 0 && $gap < 0.27}] [format "%s ends %.3f um below the core top" $name $gap]
}

# KEEP-OUTS
set halo [ord::microns_to_dbu $ram_halo]
set intruders 0
foreach ram $rams {
    set box [$ram getBBox]
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        if {[overlaps [$inst getBBox] $keep_out]} { incr intruders }
    }
}
rule ram_halo [expr {$intruders == 0}] "$intruders cells within $ram_halo um of a RAM"
set strips 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr strips }
}
rule pin_strips [expr {$strips >= [llength $rams]}] "$strips soft blockages beside the RAM pins"

# PINS
set wrong_side {}
set wrong_layer {}
set east_end {}
foreach bterm [$block getBTerms] {
    set name [unescape [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong_side "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match texel* $name]} {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
    } else {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$on_edge} { lappend wrong_side $name }
    if {$layer ni $pin_layers} { lappend wrong_layer "$name on $layer" }
    if {[string match pending* $name] || [string match rd_* $name]} {
        if {[um $centre_x] < $issue_east_start * $die_width} { lappend east_end $name }
    }
}
rule pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
rule pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off $pin_layers [lrange $wrong_layer 0 4]"
rule issue_pins_east [expr {![llength $east_end]}] "[llength $east_end] pending or read pins west of [expr {$issue_east_start * 100}]% of the width"

# SUPPLY PINS AND LAYERS
set supply_faults {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend supply_faults "$net has no pin"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_pin_layer} { lappend supply_faults "$net pin on $layer" }
        }
    }
}
rule supply_pins [expr {![llength $supply_faults]}] "[lsort -unique $supply_faults]"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires }
        }
    }
}
rule supply_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $top_layer"
set text [read [set handle [open $flow_dir/texel_bank/timing.tcl]]]
close $handle
set layer_limit [string range $top_layer 1 end]
set setting_ok [expr {[regexp {set_routing_layers -signal M\d-M(\d) -clock M\d-M(\d)} $text -> signal_top clock_top]
    && $signal_top <= $layer_limit && $clock_top <= $layer_limit}]
rule routing_layers $setting_ok "the flow routes signals to [expr {[info exists signal_top] ? "M$signal_top" : "an unread layer"}], limit $top_layer"

# SCAN CHAINS
# Each chain is traced from scan_in[i] through SI pins to scan_out[i].
set chained 0
set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan_flops }
    if {[string match DFF* $master]} { incr plain_flops }
}
rule scan_swap [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops without scan"

# The root of a clock pin's net, through tree buffers and clock gates.
proc clock_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" && [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return [$net getName] }
        set net [$input getNet]
    }
    return NULL
}

# Repair may put buffers or inverters on a chain net, so the trace passes through them.
proc chain_step {net out_port} {
    set found {}
    set visited {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        if {[lsearch -exact [$net getBTerms] $out_port] >= 0} { lappend found port }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

for {set index 0} {$index < $chain_count} {incr index} {
    set in_port [find_port $block "scan_in\[$index\]"]
    set out_port [find_port $block "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        rule chain_$index 0 "no scan_in or scan_out port"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set domains {}
    set ended 0
    set forks 0
    while {$net ne "NULL" && $length <= 2 * $chain_max} {
        set next [chain_step $net $out_port]
        if {[llength $next] > 1} { incr forks }
        if {[lindex $next 0] eq "port" && $length > 0} {
            set ended 1
            break
        }
        if {![llength $next] || [lindex $next 0] eq "port"} break
        set flop [lindex $next 0]
        incr length
        dict set domains [clock_root [[$flop findITerm CLK] getNet]] 1
        set net [[$flop findITerm QN] getNet]
    }
    incr chained $length
    set ok [expr {$ended && !$forks && $length > 0 && $length <= $chain_max && [dict size $domains] == 1}]
    rule chain_$index $ok "$length flops, clocks [dict keys $domains], [expr {$ended ? {reaches} : {does not reach}}] scan_out\[$index\], $forks forks"
}
rule chain_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# SE pins may sit behind the buffers that repair put on scan_en.
proc from_scan_enable {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} { return 1 }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set enable_faults 0
foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} { incr enable_faults }
}
rule scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops whose SE is not driven from scan_en"

# FLOW SETTINGS
set text [read [set handle [open $flow_dir/texel_bank/stitch.tcl]]]
close $handle
rule chain_setting [expr {[regexp {set chain_limit (\d+)} $text -> limit] && $limit <= $chain_max}] "stitch.tcl limits chains to [expr {[info exists limit] ? $limit : {nothing}}]"

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures rules broken"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
