foreach name {FLAT_LABEL FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_SPEF FLAT_SDC FLAT_CLOCKS} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

# LIBRARIES AND NETLISTS
foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design texel_cache

set banks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "texel_bank"} {
        lappend banks [get_name $cell]
    }
}
if {[lsort $banks] ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
    error "expected u_bank0 to u_bank3 as texel_bank, found: $banks"
}

# PARASITICS
# One SPEF holds both levels: the top's nets, each placement's nets under its path, and each net
# across a bank pin joined into one from its driver to every load.
read_spef $::env(FLAT_SPEF)

# CONSTRAINTS
# The SDC measures port budgets from the mean clock arrival, so it is read once the parasitics are in.
# The SPEF is read again afterwards because set_load in the SDC leaves the port nets stale. Every
# net is read at the top level, so the second read replaces each network rather than adding to it.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_SPEF)

# The data RAMs' typical-view derate stands in the bank's SDC, which a flat run does not read.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PARASITIC ANNOTATION
# A driver may lack parasitics only if nothing else is on its net, as on the outputs of the clock
# tree's dummy loads and on the RAM outputs that the design leaves unused.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts -nonewline $annotation
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> partially]} {
        set listing [expr {$partially eq ""}]
        continue
    }
    if {!$listing || ![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
        puts "flat timing: unannotated driver $name not found"
        continue
    }
    set net [$driver net]
    if {$net eq "NULL"} {
        continue
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {$pin ne $driver && ![$pin is_hierarchical]} {
            puts "flat timing: unannotated driver $name has loads on net [get_full_name $net]"
            break
        }
    }
    $pins finish
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 1 -fields {slew cap}
report_checks -path_delay min -digits 1 -fields {slew cap}

# CLOCK TREE ACROSS THE LEVELS
# Insertion delay and skew over every register of both levels, which each level's own figures
# leave out.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    report_clock_latency -include_internal_latency -digits 1
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
}

# CLOCK AT THE BANK PINS
# Where each placement's clk net meets its first cells, the top's tree gives the transition and
# latency that the bank's own SDC can only assume.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    puts "clock latency and transition at the bank pins, $::env(FLAT_LABEL) (ps)"
    puts [format "%-9s %-24s %11s %11s %9s %9s %9s %9s" placement pin "latency min" "latency max" "rise min" "rise max" "fall min" "fall max"]
    foreach bank $banks {
        set loads [get_pins -quiet -of_objects [get_nets $bank/clk] -filter "direction == input"]
        if {[llength $loads] == 0} {
            error "no cell on the clk net of $bank"
        }
        set pin [lindex $loads 0]
        set row [list $bank [get_full_name $pin]]
        foreach property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
            lappend row [get_property $pin $property]
        }
        puts [format "%-9s %-24s %11.1f %11.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
    }
}

# PLACEMENTS
# Each placement gets the paths that end in it (in), those among them that also start in it (own,
# round trips through the top included), and the paths from it to the top (out). The top gets the
# paths that start and end in it (own), with its ports counted as the top's. The in rows search
# with -to alone, which takes under a second where a search with -from takes several.
set top_cells {}
foreach cell [get_cells *] {
    if {[get_name $cell] ni $banks} {
        lappend top_cells $cell
    }
}
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]

set groups {}
foreach bank $banks {
    set inside [get_cells $bank/*]
    lappend groups [list $bank own -from $inside -to $inside] [list $bank in -to $inside] \
        [list $bank out -from $inside -to $top_ends]
}
lappend groups [list top own -from $top_starts -to $top_ends]

proc group_slacks {points} {
    set worst {}
    foreach end [find_timing_paths -path_delay min_max {*}$points -group_path_count 1 -endpoint_path_count 1] {
        set delay [$end min_max]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $worst $delay] || $slack < [dict get $worst $delay]} {
            dict set worst $delay $slack
        }
    }
    return $worst
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set result PASS
if {$setup < 0 || $hold < 0} {
    set result FAIL
}
set rows {}
set group_worst {max {} min {}}
foreach group $groups {
    set slacks [group_slacks [lrange $group 2 end]]
    lassign $group placement paths
    set row [list $placement $paths]
    foreach delay {max min} {
        if {![dict exists $slacks $delay]} {
            lappend row none
            set result FAIL
            continue
        }
        set slack [dict get $slacks $delay]
        lappend row [format %.1f $slack]
        dict lappend group_worst $delay $slack
        if {$slack < 0} {
            set result FAIL
        }
    }
    lappend rows $row
}

# A path that falls in no group would leave the table short of the overall figure.
foreach {delay overall} [list max $setup min $hold] {
    set worst [dict get $group_worst $delay]
    if {[llength $worst] == 0 || abs([tcl::mathfunc::min {*}$worst] - $overall) > 0.05} {
        puts [format "flat timing: the groups' worst %s slack is not the overall %.1f ps" $delay $overall]
        set result FAIL
    }
}

puts "slack by placement, $::env(FLAT_LABEL) (ps)"
puts [format "%-9s %-9s %9s %9s" placement paths setup hold]
foreach row $rows {
    puts [format "%-9s %-9s %9s %9s" {*}$row]
}
puts [format "flat timing %s: setup %.1f ps, hold %.1f ps, %s" $::env(FLAT_LABEL) $setup $hold $result]
