proc require_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set found [string trim [sta::redirect_string_end]]
    if {$found ne ""} {
        puts $found
        error "check_setup reports unclocked or unconstrained points"
    }
}

proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} { lappend faults "$name is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
                lappend faults "$name covers row [$row getName]"
                break
            }
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
            set other_box [$other getBBox]
            if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "[llength $faults] macro placement faults"
    }
}

# The grid check needs legal cells on the rails, so it is left out straight after global placement.
proc require_supply_grid {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

proc require_supply_nets {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are unconnected"
    }
}
