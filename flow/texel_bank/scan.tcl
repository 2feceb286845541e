source $::env(FLOW_DIR)/texel_bank/setup.tcl
read_db $::env(BUILD_DIR)/pdn.odb

# SCAN FLOP SWAP
# scan_replace crashes on this platform, so each DFFHQNx1 is rebuilt as SDFHx1 by hand. Both have
# D, CLK and QN with the same function. The new flop keeps the old name, and stitch.tcl connects its SI.
set block [ord::get_db_block]
set scan_cell [[ord::get_db] findMaster $scan_master]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_master} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_cell $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to $scan_master"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
    error "$left flops have no scan twin"
}

write_db $::env(BUILD_DIR)/scan.odb
