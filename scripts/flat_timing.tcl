foreach name {FLAT_LABEL FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC FLAT_CLOCKS} {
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
# Each bank placement takes the master's SPEF under its own path.
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# CONSTRAINTS
# The SDC measures port budgets from the mean clock arrival, so it is read once the parasitics are in.
# The top's SPEF is read again afterwards because set_load in the SDC leaves the port nets stale.
# The banks' SPEF is read only once: read again after the top's, it counted their wire caps twice.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)

# The data RAMs' typical-view derate stands in the bank's SDC, which a flat run does not read.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# REPORTS
report_parasitic_annotation -report_unannotated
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

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set result [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "flat timing %s: setup %.1f ps, hold %.1f ps, %s" $::env(FLAT_LABEL) [expr {$setup * 1e12}] [expr {$hold * 1e12}] $result]
