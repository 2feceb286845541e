# SCAN STITCH
# Flops are ordered along a serpentine over the placed block, in bands of band_height, and the order
# is cut into equal chains. Each chain holds one clock domain. SDFHx1 has only QN, so every stage inverts.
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

set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend domains $root [list $band $key $inst]
}
set flop_total 0
dict for {root flops} $domains { incr flop_total [llength $flops] }

# Chains are shared out between the domains by size, at least one each.
set chains {}
set assigned 0
set roots [dict keys $domains]
foreach root $roots {
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $root]]]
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
        set members {}
        foreach flop [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]] {
            lappend members [lindex $flop 2]
        }
        lappend chains [list $root $members]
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

# Bus bits are stored escaped in the database (scan_in\[0\]).
proc port_net {block name} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock length, then one flop a line from scan_in to scan_out"
set index 0
foreach chain $chains {
    lassign $chain root members
    set members [fix_chain_end $members]

    set in_port [port_net $block "scan_in\[$index\]"]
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

    # The RTL ties scan_out low. The tie is cut and the port takes the last QN.
    set out_port [port_net $block "scan_out\[$index\]"]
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

    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $root [llength $members]"
    foreach flop $members { puts $report [string map {\\ ""} [$flop getName]] }
    incr index
}
close $report
puts "scan: $flop_total flops in $index chains"
