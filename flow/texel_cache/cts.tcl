# Hold is repaired from the tree on, at the slow and the fast corner together.
set ::env(FLOW_CORNERS) "SS FF"
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/strict_sdc.tcl
read_block_views $::env(BANK_VIEW_DIR) texel_bank
read_db $::env(BUILD_DIR)/place.odb
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(FLOW_DIR)/texel_cache/wire_rc.tcl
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

# CLOCK GATE SPLIT
# A gate whose registers spread over a long box gets a deep tree below it, so the builder clocks it
# early and its enable loses that time: the fill register's gate (520 registers along 360 um of the
# north strip) was clocked 326 ps before the reset register that feeds its enable, -146.6 ps. Such a
# gate is copied, each copy with the same clock, enable and test enable and the registers of one part
# of the box (below).
# A gate whose enable comes from an input port through logic alone also gets parts of at most 48
# registers, so that the tree below each copy is a single level. The port budget leaves such an
# enable about 380 ps after the ports' mean arrival, and on the global route of commit f2eee4d the
# fill register's gate, with three levels below it, was clocked 336 ps before that mean:
# fill_valid into its enable read -120.4 ps, l2req_ready into the landing buffers' gates -80.3 ps
# and tex_ready into the output queue's gates -45.9 ps.
proc enable_from_port {net} {
    set seen {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL"} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$driver getMaster] getName]]} continue
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}
# The registers are cut in two along the longer side of their box, at the widest gap between two
# neighbours where that gap is over 10 um and near the middle otherwise, until each part fits a box of
# 100 um (width and height together), and 48 registers where the enable comes from a port. Cutting
# slices of equal count along the long side alone left the fill gate's last copy with 40 registers
# over 124 x 140 um (the few fill register bits away from the north strip), 22 buffers in 10 levels
# below it, so it was clocked 267 ps before the ports' mean and fill_valid into its enable was the
# worst setup endpoint of the routed top.
set port_gate_size 48
set part_span 100.0
set part_gap 10.0
proc sink_box {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc bisect_sinks {sinks size_limit} {
    global part_span part_gap
    lassign [sink_box $sinks] width height
    if {[llength $sinks] <= $size_limit && $width + $height <= $part_span} {
        return [list $sinks]
    }
    if {[llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    # Without a gap, the cut leaves whole parts of the size limit on one side where only the count is
    # over, and halves the set otherwise.
    set count [llength $sorted]
    set needed [expr {max(2, int(ceil(double($count) / $size_limit)))}]
    set cut [expr {($needed / 2) * int(ceil(double($count) / $needed))}]
    set widest 0.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set gap_cut $index
        }
    }
    if {$widest > $part_gap} {
        set cut $gap_cut
    }
    return [concat [bisect_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size_limit] \
                   [bisect_sinks [lrange $sorted $cut end] $size_limit]]
}
set split_gates 0
set gate_parts 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {[llength $sinks] < 64} continue
    lassign [sink_box $sinks] width height
    set port_enable [enable_from_port [[$inst findITerm ENA] getNet]]
    set size_limit [expr {$port_enable ? $port_gate_size : [llength $sinks]}]
    set slices [bisect_sinks $sinks $size_limit]
    set parts [llength $slices]
    if {$parts < 2} continue
    for {set part 1} {$part < $parts} {incr part} {
        set slice [lindex $slices $part]
        set copy [odb::dbInst_create $block $master "[$inst getName]_part$part"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$gated getName]_part$part"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach sink $slice {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $copy_net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $copy setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $slice]}]] [ord::microns_to_dbu [expr {$sum_y / [llength $slice]}]]
        $copy setPlacementStatus PLACED
    }
    set kept [lindex $slices 0]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $kept {lindex $sink 1}]] / [llength $kept]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $kept {lindex $sink 2}]] / [llength $kept]}]
    $inst setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
    set largest 0.0
    foreach slice $slices {
        lassign [sink_box $slice] part_width part_height
        set largest [expr {max($largest, $part_width + $part_height)}]
    }
    puts [format "cts: %s split in %d, %d registers over %.0f x %.0f um, largest part %.0f um across%s" [$inst getName] $parts \
        [llength $sinks] $width $height $largest [expr {$port_enable ? ", enable from a port" : ""}]]
    incr split_gates
    incr gate_parts $parts
}
puts "cts: $split_gates clock gates split into $gate_parts parts"
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK TREES
# clk has one tree for the top's registers and a macro tree for the four bank clock pins, which
# the builder starts early by the insertion delay in the bank's Liberty view (max_clock_tree_path)
# and then balances against the registers. ring_clk gets its own tree over the ring node's flops.
# The builder clones a clock gate whose registers it finds a long wire apart, unless the gate is
# fixed. A clone of a fill gate copy with two far registers was clocked 236 ps before the ports'
# mean and became the worst setup endpoint (fill_valid into its enable, -270.1 ps after the tree),
# so the gates, already split by the step above, are held FIRM while the tree is built.
set held_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held_gates $inst
    }
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
foreach inst $held_gates {
    $inst setPlacementStatus PLACED
}
set clones [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^clone_[0-9]+_}]
if {[llength $clones]} {
    error "the tree builder cloned [llength $clones] clock gates"
}

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_strict_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/texel_cache/scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE NETS
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc ungated {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} { return 1 }
        }
        set driver [net_driver $net]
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

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Nets of the ungated tree by their driving buffer, leaving out the leaf buffers named in skip.
proc tree_nets {block skip} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $skip [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [ungated $net]} { dict set nets $net $inst }
    }
    return $nets
}

# BANK INSERTION DELAY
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

# BRANCH BALANCE
# The builder puts the clock gates and the banks on its macro tree and balances that against the
# free registers only by whole buffer levels. It left the registers' mean arrivals of the gates
# spread over 95 ps at SS and the free registers over 110 ps behind up to 17 levels of delay
# buffers. Each clock gate and each leaf buffer of the free registers is hung again on the
# ungated tree net that brings its registers nearest the mean arrival, and each choice is timed
# again, in five rounds, since the third still found a group 66 ps off. The bank clock pins stay
# on the builder's tree, because moving them gave 187 ps of slew at a bank pin and put the banks
# further off the mean.

# The builder's dummy loads (clkload) have no output net and do not count.
proc registers_only {net} {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return 0 }
        }
    }
    return 1
}

proc sink_groups {block flop_pins} {
    set groups {}
    dict for {pin corners} $flop_pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set net [[$inst findITerm CLK] getNet]
        set group NULL
        for {set depth 0} {$depth < 30 && $group eq "NULL"} {incr depth} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                # A gate behind another gate stays where it is, or it would lose the outer enable.
                if {![ungated [[$driver findITerm CLK] getNet]]} break
                set group [list $driver CLK]
            } elseif {[string match BUF* $master] && [ungated $net]} {
                # Only a buffer that drives registers alone is moved, so that no loop can form.
                if {![registers_only $net]} break
                set group [list $driver A]
            } elseif {[string match BUF* $master]} {
                set net [[$driver findITerm A] getNet]
            } else {
                break
            }
        }
        if {$group eq "NULL"} continue
        dict lappend groups $group [dict get $corners SS]
    }
    return $groups
}

lassign [::clock_arrival::measure clk] name flop_pins means
set target [dict get $means SS]
set wire_penalty 0.15e-12
set tolerance 5e-12
for {set round 1} {$round <= 5} {incr round} {
    set groups [sink_groups $block $flop_pins]
    set leaves {}
    dict for {group times} $groups {
        lassign $group inst pin_name
        if {$pin_name eq "A"} { dict set leaves [$inst getName] 1 }
    }
    set candidates {}
    dict for {net driver} [tree_nets $block $leaves] {
        lassign [$driver getLocation] x y
        lappend candidates [list $net $x $y [arrival [get_pins [$driver getName]/Y] SS]]
    }
    set moved 0
    set worst 0
    dict for {group times} $groups {
        lassign $group inst pin_name
        set iterm [$inst findITerm $pin_name]
        set input_time [arrival [iterm_pin $iterm] SS]
        set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $input_time}]
        # A gate is clocked earlier only by what its enable can spare.
        set earliest 0
        if {$pin_name eq "CLK"} {
            set spare [get_property [get_pins [$inst getName]/ENA] slack_max]
            set earliest [expr {$input_time - max(0.0, $spare) * 1e-12}]
        }
        set error [expr {$input_time + $offset - $target}]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) < $tolerance} continue
        lassign [$inst getLocation] group_x group_y
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate net x y time
            if {$net eq [$iterm getNet]} continue
            set distance [ord::dbu_to_microns [expr {abs($x - $group_x) + abs($y - $group_y)}]]
            lappend ranked [list $distance $net $time]
        }
        set best NULL
        set best_error [expr {abs($error) - $tolerance}]
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 15] {
            lassign $candidate distance net time
            set arrives [expr {$time + $distance * $wire_penalty}]
            set guess [expr {abs($arrives + $offset - $target)}]
            if {$guess < $best_error && $arrives >= $earliest} {
                set best_error $guess
                set best $net
            }
        }
        if {$best eq "NULL"} continue
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name flop_pins means
    puts [format "cts: balance round %d, %d of %d groups moved, worst offset before %.1f ps, mean now %.1f ps" \
        $round $moved [dict size $groups] [expr {$worst * 1e12}] [expr {[dict get $means SS] * 1e12}]]
}

proc remove_unloaded_buffers {block} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set found 1
        }
    }
    return $removed
}
puts "cts: [remove_unloaded_buffers $block] tree buffers left without loads removed"
estimate_parasitics -placement

# FIFO RAM CLOCK BUFFERS
# Each register file gets a buffer beside its pins, fed from the ungated clk net among the sixteen
# nearest that brings the RAM closest to the flops' mean arrival at SS. With a BUFx4 and eight
# candidates, the sideband RAM took a leaf net 99 ps off the mean, and its read clock had 126.3 ps
# of slew after the tree of commit 4f30de1, against the limit of 100 ps.
lassign [::clock_arrival::measure clk] name flop_pins means
set target [dict get $means SS]
set tree_nets [tree_nets $block {}]
set ram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 15] {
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

# PORT REGISTERS
# Registers that take an input port through logic or drive an output port. Sign-off holds each of
# them within 5% of the period of their mean arrival, so they are launched early only within that.
proc is_flop {inst} { regexp {^(DFF|SDF)} [[$inst getMaster] getName] }
proc port_registers {block} {
    set found {}
    set seen {}
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$bterm getIoType] eq "INPUT"} { lappend forward $net } else { lappend backward $net }
    }
    while {[llength $forward]} {
        set forward [lassign $forward net]
        if {[dict exists $seen f[$net getId]]} continue
        dict set seen f[$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend forward [$output getNet] }
            }
        }
    }
    while {[llength $backward]} {
        set backward [lassign $backward net]
        if {[dict exists $seen b[$net getId]]} continue
        dict set seen b[$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_flop $inst]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
    return $found
}
set port_flops [port_registers $block]

# Port registers of ring_clk are left out.
proc port_arrivals {port_flops} {
    sta::worst_slack_cmd max
    set times {}
    dict for {name inst} $port_flops {
        set pin [get_pins [$inst getName]/CLK]
        set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $clocks clk]} { dict set times $name [dict get $clocks clk SS] }
    }
    return $times
}
proc port_mean {times} {
    expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}
}
set port_times [port_arrivals $port_flops]
set port_target [port_mean $port_times]
puts [format "cts: %d port registers, mean arrival %.1f ps at SS" [dict size $port_flops] [expr {$port_target * 1e12}]]

# GATE ENABLE FEEDS
# The core reset reaches the gate enables through the reset's buffer tree, which spans the die:
# core_rst_n to the fill register's gate took 813 ps of data path, 540 ps of it in the tree's
# trunk, and missed by 179.9 ps. Each gate input within two levels of a missed gate enable that
# hangs three or more buffers below its source net is moved onto a buffer of its own on that net,
# one buffer for each source net, at the centre of its loads.
proc load_centre {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# A point over a bank or a RAM moves 2 um past the nearest edge of that macro.
proc outside_macros {block point} {
    lassign $point x y
    set margin [ord::microns_to_dbu 2.0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc buffer_root {net} {
    set depth 0
    while {$depth < 40} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        incr depth
    }
    return [list $net $depth]
}
proc gate_inputs {net levels} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL" || [is_flop $driver] || [string match ICG* [[$driver getMaster] getName]]} { return {} }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend inputs $iterm
        if {$levels > 1} { lappend inputs {*}[gate_inputs [$iterm getNet] [expr {$levels - 1}]] }
    }
    return $inputs
}
set feeds {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set end_iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$end_iterm eq "NULL" || ![string match ICG* [[[$end_iterm getInst] getMaster] getName]]} continue
    if {[[$end_iterm getMTerm] getName] ne "ENA"} continue
    foreach input [gate_inputs [$end_iterm getNet] 2] {
        lassign [buffer_root [$input getNet]] root depth
        if {$depth < 3 || [$root getSigType] ne "SIGNAL"} continue
        dict set feeds [$root getName] [$input getInst]/[[$input getMTerm] getName] $input
    }
}
set feed_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set feed_index 0
dict for {root_name inputs} $feeds {
    set root [$block findNet $root_name]
    set loads [dict values $inputs]
    set buffer [odb::dbInst_create $block $feed_buffer enable_feed_$feed_index]
    set feed_net [odb::dbNet_create $block enable_feed_${feed_index}_net]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $feed_net
    foreach load $loads {
        $load disconnect
        $load connect $feed_net
    }
    set centre [outside_macros $block [load_centre $loads]]
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $loads] gate enable inputs fed from $root_name by enable_feed_$feed_index"
    incr feed_index
}
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# EARLY LAUNCH INTO GATE ENABLES
# A gate's enable is captured at the gate, which the tree clocks before its registers, and the core
# reset reaches every gate's enable from one register (-85.5 ps into the fill register's gate). Each
# register that launches a setup miss into a gate enable is hung on the ungated tree net nearest to
# it that arrives 60 to 150 ps before its own clock. Its paths into registers then have that much
# less hold slack, which the hold repair below takes up. Only registers on the ungated tree move:
# the first version also moved rd_line[18] and rd_line[20] off their gate, which sign-off's
# equivalence and gate-level simulation caught.
set early {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set end_iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    set start_iterm [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$end_iterm eq "NULL" || $start_iterm eq "NULL"} continue
    if {![string match ICG* [[[$end_iterm getInst] getMaster] getName]]} continue
    set start_inst [$start_iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$start_inst getMaster] getName]]} continue
    # A register behind a clock gate stays there: on the ungated tree it would load every cycle.
    if {![ungated [[$start_inst findITerm CLK] getNet]]} continue
    dict set early [$start_inst getName] $start_inst
}
set tree_nets [tree_nets $block {}]
dict for {name inst} $early {
    set clock_iterm [$inst findITerm CLK]
    set own [arrival [iterm_pin $clock_iterm] SS]
    # The release top's core reset and fill_busy registers, launched 60 to 150 ps early, broke the
    # port-register skew by up to 56 ps. A port register keeps within 35 ps of the ports' mean. A tap
# further than 40 um is not taken: the first run of this window hung core_rst_n on one 255 um away.
    set latest [expr {$own - 60e-12}]
    set earliest [expr {$own - 150e-12}]
    if {[dict exists $port_flops $name]} {
        set latest [expr {$own - 15e-12}]
        set earliest [expr {max($earliest, $port_target - 35e-12)}]
    }
    lassign [$inst getLocation] inst_x inst_y
    set best NULL
    set best_distance 1e9
    dict for {net driver} $tree_nets {
        if {$net eq [$clock_iterm getNet]} continue
        set time [arrival [get_pins [$driver getName]/Y] SS]
        if {$time > $latest || $time < $earliest} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
        if {$distance > [ord::microns_to_dbu 40.0]} continue
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq "NULL"} {
        puts "cts: no earlier tap for $name"
        continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    puts [format "cts: %s launched early from %s, %.0f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

# CLOCK SLEW
# A register clock pin over 80 ps at SS has the buffer or clock gate that drives it sized up, to keep
# sign-off's 60 ps at TT with room for the routed wires (92.6 ps at TT in the release top, which
# was held to 90 ps at SS here). A buffer that is already the largest (the south
# crossbar selects hang on one BUFx12 over 150 um) is split instead. The loads east of their median
# go to a copy of the buffer at their centre, and the buffer moves to the centre of the rest.
set larger {
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
}


proc split_buffer {block buffer index} {
    set net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend loads [list [lindex [$load getAvgXY] 1] $load] }
    }
    if {[llength $loads] < 2} { return 0 }
    set loads [lsort -integer -index 0 $loads]
    set half [expr {[llength $loads] / 2}]
    set west {}
    set east {}
    foreach item [lrange $loads 0 [expr {$half - 1}]] { lappend west [lindex $item 1] }
    foreach item [lrange $loads $half end] { lappend east [lindex $item 1] }
    set copy [odb::dbInst_create $block [$buffer getMaster] "clock_split_$index"]
    set copy_net [odb::dbNet_create $block "clock_split_${index}_out"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $east {
        $load disconnect
        $load connect $copy_net
    }
    $copy setLocation {*}[load_centre $east]
    $copy setPlacementStatus PLACED
    $buffer setLocation {*}[load_centre $west]
    return 1
}

set split_count 0
for {set round 1} {$round <= 2} {incr round} {
    set resized {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] < 80} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || [dict exists $resized [$driver getName]]} continue
        set master [[$driver getMaster] getName]
        if {[dict exists $larger $master]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        } elseif {[string match BUF* $master]} {
            incr split_count [split_buffer $block $driver $split_count]
        } else {
            continue
        }
        dict set resized [$driver getName] $master
    }
    puts "cts: clock slew round $round, [dict size $resized] drivers sized up or split"
    global_connect
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# PORT REGISTER SKEW
# Port registers on the ungated tree that arrive more than 30 ps off the ports' mean are hung on
# the tree net among the 16 nearest within 40 um that brings them closest to it. The release top
# had 198 of 1,552 port registers over sign-off's 47 ps. Without the distance bound, registers were
# hung on far taps that gave them nearly 300 ps of clock slew.
set port_times [port_arrivals $port_flops]
set port_target [port_mean $port_times]
set candidates {}
dict for {net driver} [tree_nets $block {}] {
    lassign [$driver getLocation] x y
    lappend candidates [list $net $x $y [arrival [get_pins [$driver getName]/Y] SS]]
}
set moved 0
set gated_off 0
dict for {name time} $port_times {
    set error [expr {$time - $port_target}]
    if {abs($error) < 30e-12} continue
    set inst [dict get $port_flops $name]
    set iterm [$inst findITerm CLK]
    if {![ungated [$iterm getNet]]} {
        incr gated_off
        continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net x y arrives
        if {$net eq [$iterm getNet]} continue
        set distance [ord::dbu_to_microns [expr {abs($x - $inst_x) + abs($y - $inst_y)}]]
        lappend ranked [list $distance $net $arrives]
    }
    set best NULL
    set best_error [expr {abs($error) - 10e-12}]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 15] {
        lassign $candidate distance net arrives
        if {$distance > 40.0} break
        set guess [expr {abs($arrives + $distance * $wire_penalty - $port_target)}]
        if {$guess < $best_error} {
            set best_error $guess
            set best $net
        }
    }
    if {$best eq "NULL"} continue
    $iterm disconnect
    $iterm connect $best
    incr moved
}
estimate_parasitics -placement
set port_times [port_arrivals $port_flops]
set port_target [port_mean $port_times]
set over 0
dict for {name time} $port_times {
    if {abs($time - $port_target) > 40e-12} { incr over }
}
puts [format "cts: %d port registers moved, %d behind gates left; %d of %d now over 40 ps from their mean of %.1f ps" \
    $moved $gated_off $over [dict size $port_times] [expr {$port_target * 1e12}]]

# PORT REGISTER DELAY
# Where a whole region of the tree is early, no tap within 40 um is late enough, and the step above
# moved no port register on the trees of commits 28d80da to a609fad: 214 of 1,559 port registers
# stayed over 40 ps from the ports' mean, and the request register, the landing buffers and the
# FIFO credits, 100 to 230 ps early, missed setup from req_line_valid, l2req_ready and req_valid by
# up to 182 ps. Most of them sit behind clock gates, whose copies the tree builder balances only as
# a whole. The early port registers on each clock net, gated or not, are therefore moved together
# behind a chain of BUFx4 delay buffers beside them, one buffer for each 20 ps of their mean error,
# in two rounds. Their launches move as late, so their paths into the banks and the FIFO lose that
# slack, which the spec's port budgets, counted from the ports' mean, leave to the inside.
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delayed 0
set delay_buffers 0
for {set round 1} {$round <= 2} {incr round} {
    set port_times [port_arrivals $port_flops]
    set port_target [port_mean $port_times]
    set early_groups {}
    dict for {name time} $port_times {
        if {$time - $port_target > -30e-12} continue
        set iterm [[dict get $port_flops $name] findITerm CLK]
        dict lappend early_groups [[$iterm getNet] getName] [list $iterm [expr {$port_target - $time}]]
    }
    dict for {net_name members} $early_groups {
        set errors [lmap member $members {lindex $member 1}]
        set error [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
        set count [expr {int(round($error / 20e-12))}]
        if {$count < 1} continue
        set iterms [lmap member $members {lindex $member 0}]
        set source [$block findNet $net_name]
        lassign [load_centre $iterms] x y
        for {set index 0} {$index < $count} {incr index} {
            set buffer [odb::dbInst_create $block $delay_buffer "port_clock_delay_${round}_${delay_buffers}"]
            set net [odb::dbNet_create $block "port_clock_delay_${round}_${delay_buffers}_out"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set source $net
            incr delay_buffers
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $source
        }
        incr delayed [llength $iterms]
    }
    detailed_placement
    estimate_parasitics -placement
}
set port_times [port_arrivals $port_flops]
set port_target [port_mean $port_times]
set over 0
dict for {name time} $port_times {
    if {abs($time - $port_target) > 40e-12} { incr over }
}
puts [format "cts: %d port register clock pins moved behind %d delay buffers; %d of %d now over 40 ps from their mean of %.1f ps" \
    $delayed $delay_buffers $over [dict size $port_times] [expr {$port_target * 1e12}]]

# BANK CLOCK PINS
# The builder left each bank's registers 74 to 121 ps ahead of the top's mean at SS on the tree
# of commit 26cd469, so every path into a bank lost that much (-145 to -170 ps in flat timing)
# and the paths out of it missed hold. A chain of buffers at each bank clock pin delays it until
# its registers, at the view's insertion delay, are within 15 ps of the mean or no longer early.
lassign [::clock_arrival::measure clk] name flop_pins means
set target [expr {[dict get $means SS] * 1e12}]
set insertion [insertion_delay SS]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set box [[$block findInst $bank] getBBox]
    set pin [[$block findInst $bank] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set step [ord::microns_to_dbu [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? 2.0 : -2.0}]]
    set added 0
    while {$added < 16} {
        set offset [expr {[arrival [get_pins $bank/clk] SS] * 1e12 + $insertion - $target}]
        if {$offset > -15.0} break
        set net [$pin getNet]
        set buffer [odb::dbInst_create $block $delay_buffer ${bank}_clock_delay_$added]
        set delayed [odb::dbNet_create $block ${bank}_clock_delayed_$added]
        $delayed setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $pin connect $delayed
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y) + $step}]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        incr added
    }
    set offset [expr {[arrival [get_pins $bank/clk] SS] * 1e12 + $insertion - $target}]
    puts [format "cts: %s clock pin delayed by %d buffers, registers %+.1f ps from the mean at SS" $bank $added $offset]
}
detailed_placement
estimate_parasitics -placement

# SCAN RESTITCH
# The chains are stitched again by leaf buffer and branch, so that neighbours in a chain share a
# leaf and only the joins between leaves need hold buffers. Buffers that placement put on the old
# chain nets are then left without loads and are removed.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_master} {
        [$inst findITerm SI] disconnect
    }
}
source $::env(FLOW_DIR)/texel_cache/stitch.tcl
puts "cts: [remove_unloaded_buffers $block] buffers left without loads by the restitch removed"
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -repair_tns 100
# The first run, with chains stitched by location and the branches unbalanced, stopped at the
# default buffer limit (RSZ-0060, 7,412 buffers). The limit stays raised, and a stop is reported
# rather than lost.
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

# CLOCK BALANCE
# Insertion delay and skew of the top's registers at each corner, midway between early and late, and
# each bank's registers against their mean.
lassign [::clock_arrival::measure clk] name flop_pins means
set balance [open $report_dir/cts_balance.rpt w]
puts $balance "corner registers min_ps mean_ps max_ps skew_ps"
foreach corner $flow_corners {
    set times {}
    dict for {pin corners} $flop_pins { lappend times [expr {[dict get $corners $corner] * 1e12}] }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $balance [format "%s %d %.1f %.1f %.1f %.1f" $corner [llength $times] $low [expr {[dict get $means $corner] * 1e12}] $high [expr {$high - $low}]]
}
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

# Clock slew, limit 100 ps
set worst_clock_slew 0
set worst_clock_pin ""
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_clock_slew} {
        set worst_clock_slew $slew
        set worst_clock_pin [get_full_name $pin]
    }
}
puts [format "worst slew at register clock pins: %.1f ps at %s" $worst_clock_slew $worst_clock_pin]

# Hold buffers and their share of the standard cell area
set cell_area 0
set hold_area 0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "hold buffers: %d, %.1f um2, %.1f%% of %.1f um2 of cells" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
puts [read [open $report_dir/cts_balance.rpt]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
