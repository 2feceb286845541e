# SCAN STITCH
# The bank chains already reach ports 0 to 43 in the RTL. The top's core-clock flops fill chains
# 44 to 60 and its ring-clock flops chain 61. SDFHx1 has only QN, so every stage inverts.
set core_chains {44 45 46 47 48 49 50 51 52 53 54 55 56 57 58 59 60}
set ring_chains {61}
set chain_limit 500
source $::env(FLOW_DIR)/texel_cache/pins.tcl
set chain_plan 450
set band_height 5.4

set block [ord::get_db_block]

# A flop's clock root, and its branch: the clock gate's output above it, or the root for a free flop.
# Tree buffers and inverters are passed through, and a gate from its output to its CLK pin.
proc clock_branch {net} {
    set branch ""
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { break }
        set input [$driver findITerm CLK]
        if {$input ne "NULL"} {
            if {$branch eq ""} { set branch [$net getName] }
        } elseif {[regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
        } else {
            break
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            error "scan: [$driver getName] has no clock input net"
        }
    }
    if {$branch eq ""} { set branch [$net getName] }
    return [list [$net getName] $branch]
}

# Items are {x y payload}. The order follows a serpentine over the die in bands of band_height.
proc serpentine_order {items} {
    global band_height
    set keyed {}
    foreach item $items {
        lassign $item x y payload
        set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $payload]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# Leaves and branches are few and far between, so a band of the serpentine holds one or two of them
# and a chain crossed the die from one to the next: 35 links over 200 um after the tree of commit
# c6633c4, the longest 498 um, each the worst setup path of its chain at the functional clock
# (u_request.fifo_credits[4] into u_output.count[2] SI, -248.5 ps). They are ordered instead by
# nearest neighbour, from the item nearest the south-west corner.
proc nearest_order {items} {
    set left $items
    set start 0
    set best ""
    for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [lindex $left $index] x y
        if {$best eq "" || $x + $y < $best} {
            set best [expr {$x + $y}]
            set start $index
        }
    }
    set order {}
    while {[llength $left]} {
        set item [lindex $left $start]
        set left [lreplace $left $start $start]
        lappend order [lindex $item 2]
        lassign $item from_x from_y
        set best ""
        set start 0
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] x y
            set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set start $index
            }
        }
    }
    return $order
}

proc centre {flops} {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# FLOPS BY DOMAIN, BRANCH AND CLOCK NET
# A chain should change clock net as rarely as possible, because only there does a shift path see
# skew. Flops on one clock net stay together, and so do the nets of one branch. Before the tree
# the clock net is the branch itself, and after it a leaf buffer's output.
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [clock_branch $clock_net] root branch
    if {![dict exists $domains $root]} {
        error "scan: [$inst getName] is clocked from $root"
    }
    dict update domains $root tree {
        dict lappend tree $branch [$clock_net getName] $inst
    }
}

# CHAINS
set chains {}
foreach {root ports} [list clk $core_chains ring_clk $ring_chains] {
    set branches {}
    dict for {branch nets} [dict get $domains $root] {
        set leaves {}
        set branch_flops {}
        foreach {net flop} $nets { dict lappend leaves $net $flop }
        set leaf_items {}
        dict for {net flops} $leaves {
            set flop_items {}
            foreach flop $flops {
                lappend flop_items [concat [$flop getLocation] [list $flop]]
            }
            lappend leaf_items [concat [centre $flops] [list [serpentine_order $flop_items]]]
            lappend branch_flops {*}$flops
        }
        lappend branches [concat [centre $branch_flops] [list [join [nearest_order $leaf_items]]]]
    }
    set flops [join [nearest_order $branches]]

    set length [expr {int(ceil(double([llength $flops]) / [llength $ports]))}]
    if {$length > $chain_limit} {
        error "scan: $root needs chains of $length flops, over the limit of $chain_limit"
    }
    if {$length > $chain_plan} {
        puts "scan: $root chains hold $length flops, over the planned $chain_plan"
    }
    set index 0
    foreach port $ports {
        lappend chains [list $port $root [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]]
        incr index
    }
}

# A synchroniser's first stage must not end a chain, so the last flop that is not one moves to the
# end. Swapping only the last two left the ring chain ending on a first stage when two of them came
# last, and sign-off's crossings check failed.
proc fix_chain_end {members} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $members $index] getName]]} break
    }
    if {$index < 0 || $index == [llength $members] - 1} {
        return $members
    }
    set flop [lindex $members $index]
    return [concat [lreplace $members $index $index] [list $flop]]
}

# A netlist with split ports stores bus bits escaped (scan_in\[0\]).
proc port_term {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

# The buffer that placement put on a port, or NULL before placement. A scan_in buffer is the only
# load of its port's net, and a scan_out buffer the only driver of its port's net.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} { return NULL }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
    return $inst
}

# SCAN PORTS AT THE CHAIN ENDS
# The floorplan puts the scan ports on the south edge before any flop is placed, so a chain could
# start or end hundreds of micrometres from its port, and functional mode times those wires in one
# cycle: scan_in[57] to tex_data[42] read -309.2 ps after the tree of commit 4f30de1. Each chain's
# ports move along the south edge, on their own track grid, to the x of the chain's first and last
# flop, at least two tracks from every other pin there. A buffer that placement put on a port moves with it.
proc move_port_buffer {bterm} {
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} return
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [$buffer getLocation] x y
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 1.08]}]
}
set occupied [edge_pins $block south]
set port_moves {}
foreach chain $chains {
    lassign $chain port root members
    set members [fix_chain_end $members]
    foreach {name flop} [list "scan_in\[$port\]" [lindex $members 0] "scan_out\[$port\]" [lindex $members end]] {
        set bterm [port_term $block $name]
        set before [lindex [dict get $occupied [$bterm getName]] 0]
        lassign [$flop getLocation] flop_x flop_y
        set span [move_pin_along_edge $block $bterm $flop_x $occupied]
        dict set occupied [$bterm getName] $span
        move_port_buffer $bterm
        lappend port_moves [expr {abs([lindex $span 0] - $before)}]
    }
}
puts [format "scan: %d ports moved along the south edge to their chain ends, by up to %.1f um" \
    [llength $port_moves] [ord::dbu_to_microns [tcl::mathfunc::max {*}$port_moves]]]

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock length, then one flop a line from scan_in to scan_out"
set flop_total 0
foreach chain $chains {
    lassign $chain port root members
    set members [fix_chain_end $members]

    set in_port [port_term $block "scan_in\[$port\]"]
    set in_buffer [port_buffer $in_port]
    if {$in_buffer ne "NULL"} {
        set net [[$in_buffer findITerm Y] getNet]
    } else {
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$in_port getName]]
            $in_port connect $net
        }
    }
    foreach flop $members {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # scan_out is tied low in the RTL. The tie is removed once nothing else reads it.
    set out_port [port_term $block "scan_out\[$port\]"]
    set out_buffer [port_buffer $out_port]
    if {$out_buffer ne "NULL"} {
        [$out_buffer findITerm A] disconnect
        [$out_buffer findITerm A] connect $net
    } else {
        set old_net [$out_port getNet]
        $out_port disconnect
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set readers 0
            foreach iterm [$old_net getITerms] {
                if {[$iterm isInputSignal]} { incr readers }
            }
            if {$readers == 0} {
                foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old_net
            }
        }
        $out_port connect $net
    }

    puts $report "chain $port scan_in\[$port\] scan_out\[$port\] $root [llength $members]"
    foreach flop $members { puts $report [string map {\\ ""} [$flop getName]] }
    incr flop_total [llength $members]
}
close $report
puts "scan: $flop_total flops in [llength $chains] chains"
