# SCAN STITCH
# The bank chains already reach ports 0 to 43 in the RTL. The top's core-clock flops fill chains
# 44 to 55 and its ring-clock flops chain 56. Flops are ordered along a serpentine in bands of
# band_height and the order is cut into equal chains. SDFHx1 has only QN, so every stage inverts.
set core_chains {44 45 46 47 48 49 50 51 52 53 54 55}
set ring_chains {56}
set chain_limit 500
set chain_plan 450
set band_height 5.4

set block [ord::get_db_block]

proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [$net getName] }
        set clock_pin [[$driver getInst] findITerm CLK]
        if {$clock_pin eq "NULL"} { return [$net getName] }
        set net [$clock_pin getNet]
    }
    return NULL
}

proc port_term {block name} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

# FLOPS BY DOMAIN
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan: [$inst getName] is clocked from $root"
    }
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend domains $root [list $band $key $inst]
}

# CHAINS
set chains {}
foreach {root ports} [list clk $core_chains ring_clk $ring_chains] {
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $root]]]
    set length [expr {int(ceil(double([llength $flops]) / [llength $ports]))}]
    if {$length > $chain_limit} {
        error "scan: $root needs chains of $length flops, over the limit of $chain_limit"
    }
    if {$length > $chain_plan} {
        puts "scan: $root chains hold $length flops, over the planned $chain_plan"
    }
    set index 0
    foreach port $ports {
        set members {}
        foreach flop [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]] {
            lappend members [lindex $flop 2]
        }
        lappend chains [list $port $root $members]
        incr index
    }
}

# A synchroniser's first stage must not end a chain, so such a flop swaps with the one before it.
proc fix_chain_end {members} {
    set last [lindex $members end]
    if {[string match *first_stage* [$last getName]] && [llength $members] > 1} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }
    return $members
}

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock length, then one flop a line from scan_in to scan_out"
set flop_total 0
foreach chain $chains {
    lassign $chain port root members
    set members [fix_chain_end $members]

    set in_port [port_term $block "scan_in\[$port\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $net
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

    puts $report "chain $port scan_in\[$port\] scan_out\[$port\] $root [llength $members]"
    foreach flop $members { puts $report [string map {\\ ""} [$flop getName]] }
    incr flop_total [llength $members]
}
close $report
puts "scan: $flop_total flops in [llength $chains] chains"
