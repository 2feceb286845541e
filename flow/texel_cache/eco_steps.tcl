# NAMES AND PINS
proc flavourless {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
    return $stem
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# FIGURES
# Cells are counted as the Vt ECO counts them, without macros, taps and fill.
proc slvt_count {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [list $cells $slvt]
}

proc report_eco_figures {label} {
    set line [format "%s: setup %.1f ps, TNS %.1f ps on %d endpoints, hold %.1f ps on %d endpoints, %d slew and %d capacitance violations" \
        $label [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
        [worst_slack -min] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
    return $line
}

# START STATE
proc record_instances {block} {
    set record {}
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    return $record
}

proc record_nets {block} {
    set record {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set record [$net getName] [net_pins $net]
    }
    return $record
}

# CLOCK TREE
# The resizer leaves alone what carries the database's dont_touch flag. The clock nets get it for
# the repairs, and lose it again before routing. Cells don't: on the routed top, repair_design
# stopped with RSZ-3006 at the first fill wire into a bank and then at the first net into a clock
# gate's enable, since no buffer can be inserted before a load pin of a dont_touch cell.
proc hold_clock_tree {block} {
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    if {![llength $held]} {
        error "no net of the database is marked as a clock net"
    }
    puts "eco: [llength $held] clock nets held from the repairs"
    return $held
}

proc release_clock_tree {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# SLVT SHARE
# Cells that the ECO made SLVT, or added as SLVT, go back to LVT from the most setup slack down until
# SLVT is at most the given share of the cells again. Slack is read for all of them before the first
# swap, since each swap starts a timing update.
proc limit_slvt {block start_insts share} {
    lassign [slvt_count $block] cells slvt
    set cap [expr {int($share * $cells)}]
    if {$slvt <= $cap} {
        return 0
    }
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} continue
        if {[dict exists $start_insts $name] && [string match *_SL [lindex [dict get $start_insts $name] 1]]} continue
        if {[[ord::get_db] findMaster ${stem}L] eq "NULL"} continue
        set slack 1e30
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin_slack [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_max]
            if {$pin_slack < $slack} { set slack $pin_slack }
        }
        lappend candidates [list $name $stem $slack]
    }
    set reverted 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        if {$slvt <= $cap} break
        lassign $candidate name stem
        replace_cell [get_cells $name] [lindex [get_lib_cells */${stem}L] 0]
        incr slvt -1
        incr reverted
    }
    return $reverted
}

# LEGALISATION
# Cells that kept their footprint are locked, so that only new and widened cells move.
proc legalise_changed {block start_insts} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_insts $name]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set start_master [[ord::get_db] findMaster [lindex [dict get $start_insts $name] 1]]
        if {[$start_master getWidth] != [[$inst getMaster] getWidth]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# CHANGES AGAINST THE START
# Every instance of the start is measured, taps and macros too. The result holds the instances added
# and removed, the added share of the start's cells, and the largest move with its cell.
proc eco_changes {block start_insts label} {
    set largest 0.0
    set largest_name none
    set resized 0
    set swapped 0
    set moved 0
    set removed 0
    foreach name [dict keys $start_insts] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "$label: $name was removed"
            incr removed
            continue
        }
        lassign [dict get $start_insts $name] location master
        lassign $location start_x start_y
        lassign [$inst getLocation] x y
        set move [expr {hypot([ord::dbu_to_microns [expr {$x - $start_x}]], [ord::dbu_to_microns [expr {$y - $start_y}]])}]
        if {$move > 0} { incr moved }
        if {$move > $largest} {
            set largest $move
            set largest_name $name
        }
        set now [[$inst getMaster] getName]
        if {$now ne $master} {
            if {[flavourless $now] eq [flavourless $master]} { incr swapped } else { incr resized }
        }
    }
    set start_count 0
    dict for {name record} $start_insts {
        set master [[ord::get_db] findMaster [lindex $record 1]]
        if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![$master isBlock]} { incr start_count }
    }
    set added [expr {[llength [$block getInsts]] - [dict size $start_insts] + $removed}]
    set added_share [expr {100.0 * $added / $start_count}]
    puts [format "%s: %d instances added (%.2f%% of %d), %d removed, %d resized, %d swapped in flavour" \
        $label $added $added_share $start_count $removed $resized $swapped]
    puts [format "%s: %d existing cells moved, the largest %.3f um (%s)" $label $moved $largest $largest_name]
    return [dict create added $added added_share $added_share removed $removed largest $largest largest_name $largest_name]
}

# WIRES OF CHANGED NETS
# A net keeps its wiring only if its pins and their cells are unchanged. A flavour swap keeps the
# cell's pin shapes, so its nets keep their wires too.
proc destroy_changed_wires {block start_insts start_nets} {
    set changed_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_insts $name]} {
            dict set changed_insts $name 1
            continue
        }
        lassign [dict get $start_insts $name] location master
        if {[$inst getLocation] ne $location || [flavourless [[$inst getMaster] getName]] ne [flavourless $master]} {
            dict set changed_insts $name 1
        }
    }
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# DETAILED ROUTE
# On a routed database the router can stop with DRT-1231, a pin without an access point, on a net
# that the ECO did not touch. The wires of the nets at the pins that it names are then removed too,
# or those of the cell's other nets if the pin's own net has none left, and the route is run again.
proc access_nets {block pin} {
    if {[string match PIN/* $pin]} {
        set bterm [$block findBTerm [string range $pin 4 end]]
        return [expr {$bterm eq "NULL" ? {} : [list [$bterm getNet]]}]
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return {}
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        return [list [$iterm getNet]]
    }
    set nets {}
    foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    return $nets
}

proc route_changed_nets {block report_file last_pass label} {
    set route [list detailed_route -output_drc $report_file -drc_report_iter_step 4 -droute_end_iter $last_pass \
        -save_guide_updates -verbose 1]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        file delete -force $report_file
        if {![catch {tee -variable route_log $route} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} {
            error "detailed route stopped: $message"
        }
        set cleared 0
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
            foreach net [access_nets $block $pin] {
                if {[$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {$cleared == 0} {
            error "detailed route stopped with DRT-1231 and no wire is left to remove at its pins"
        }
        puts "$label: DRT-1231 in route $attempt, wires of $cleared more nets removed"
    }
    error "detailed route stopped with DRT-1231 three times"
}

# Every pass after the first works on all the markers of the database, not only on the changed nets.
# On a start that the route stage left with more than 100 markers the router therefore stops after
# pass 4.
proc last_route_pass {report_file} {
    return [expr {[count_markers $report_file] <= 100 ? 24 : 4}]
}

proc count_markers {report_file} {
    set markers 0
    if {[file exists $report_file]} {
        set handle [open $report_file]
        foreach line [split [read $handle] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr markers }
        }
        close $handle
    }
    return $markers
}

# NETS AT THE ROUTER'S MARKERS
# The signal nets that a detailed route report names as the sources of its markers. The supply nets
# and instances that it also names are left out.
proc marker_nets {block report_file} {
    set nets {}
    if {![file exists $report_file]} {
        return $nets
    }
    set handle [open $report_file]
    foreach line [split [read $handle] \n] {
        if {![string match "*srcs:*" $line]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets $name $net
        }
    }
    close $handle
    return [dict values $nets]
}
