# SCAN STITCH
# Flops that share a clock net are kept together in the chain order, and the groups and the flops in
# each group follow a serpentine over the block in bands of band_height. The order is cut into equal
# chains, each of one clock domain. SDFHx1 has only QN, so every stage inverts.
set chain_count 11
set chain_limit 450
set band_height 5.4

set block [ord::get_db_block]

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

# Neighbours on one clock net see almost no skew on their shift path. Before the tree that net is
# a clock gate's output. Once the tree is built it is a leaf buffer's, so a chain then crosses
# between leaves only where it must, and shift hold needs buffers only at those crossings.
proc serpentine {x y} {
    global band_height
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc serpentine_sort {items} {
    lsort -integer -index 0 [lsort -integer -index 1 $items]
}

set groups {}
set roots_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {![dict exists $roots_of $net_name]} {
        dict set roots_of $net_name [clock_root $clock_net]
    }
    lassign [$inst getLocation] x y
    dict lappend groups $net_name [list $x $y $inst]
}
set nets_of {}
dict for {net_name root} $roots_of {
    dict lappend nets_of $root $net_name
}

set domains {}
set flop_total 0
dict for {root nets} $nets_of {
    set ranked {}
    foreach net $nets {
        set members [dict get $groups $net]
        set sum_x 0
        set sum_y 0
        set placed {}
        foreach member $members {
            lassign $member x y inst
            incr sum_x $x
            incr sum_y $y
            lappend placed [concat [serpentine $x $y] [list $inst]]
        }
        set count [llength $members]
        set centre [serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        lappend ranked [concat $centre [list [serpentine_sort $placed]]]
        incr flop_total $count
    }
    set ordered {}
    foreach group [serpentine_sort $ranked] {
        foreach flop [lindex $group 2] {
            lappend ordered [lindex $flop 2]
        }
    }
    dict set domains $root $ordered
}

# Chains are shared out between the domains by size, at least one each.
set chains {}
set assigned 0
set roots [dict keys $domains]
foreach root $roots {
    set flops [dict get $domains $root]
    if {$root eq [lindex $roots end]} {
        set share [expr {$chain_count - $assigned}]
    } else {
        set share [expr {max(1, int(round(double([llength $flops]) * $chain_count / $flop_total)))}]
    }
    set length [expr {int(ceil(double([llength $flops]) / $share))}]
    if {$length > $chain_limit} {
        error "scan: $root needs chains of $length flops, over $chain_limit"
    }
    for {set index 0} {$index < $share} {incr index} {
        lappend chains [list $root [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]]
    }
    incr assigned $share
}

# A synchroniser's first stage must not end a chain, so such a flop is moved one place up.
proc fix_chain_end {members} {
    set last [lindex $members end]
    if {[string match *_sync.first_stage* [$last getName]] && [llength $members] > 1} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }
    return $members
}

# A netlist with split ports stores bus bits escaped (scan_in\[0\]).
proc port_net {block name} {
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

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock length, then one flop a line from scan_in to scan_out"
set index 0
foreach chain $chains {
    lassign $chain root members
    set members [fix_chain_end $members]

    set in_port [port_net $block "scan_in\[$index\]"]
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

    # The RTL ties scan_out low. The tie is cut and the port takes the last QN. A second stitch finds
    # a flop's QN on the port instead, and that net stays.
    set out_port [port_net $block "scan_out\[$index\]"]
    set out_buffer [port_buffer $out_port]
    if {$out_buffer ne "NULL"} {
        [$out_buffer findITerm A] disconnect
        [$out_buffer findITerm A] connect $net
    } else {
        set old_net [$out_port getNet]
        $out_port disconnect
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set readers 0
            set ties {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm isInputSignal]} { incr readers }
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
            }
            if {$readers == 0 && [llength $ties] == [llength [$old_net getITerms]]} {
                foreach tie $ties { odb::dbInst_destroy $tie }
                odb::dbNet_destroy $old_net
            }
        }
        $out_port connect $net
    }

    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $root [llength $members]"
    foreach flop $members { puts $report [string map {\\ ""} [$flop getName]] }
    incr index
}
close $report
puts "scan: $flop_total flops in $index chains"
