# Deliberate test bug for the scan shift check: in chain 2 the scan inputs of its 10th and 20th flops
# are swapped, and in chain 5 the scan input of its 100th flop is cut.
read_db $::env(SCAN_GOOD_DB)
set block [ord::get_db_block]

set chains {}
set chain -1
set handle [open $::env(SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    if {[lindex $line 0] eq "chain"} {
        set chain [lindex $line 1]
        continue
    }
    dict lappend chains $chain $line
}
close $handle

set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

set first [dict get $by_name [lindex [dict get $chains 2] 9]]
set second [dict get $by_name [lindex [dict get $chains 2] 19]]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "swapped the scan inputs of [$first getName] and [$second getName]"

set cut [dict get $by_name [lindex [dict get $chains 5] 99]]
[$cut findITerm SI] disconnect
puts "cut the scan input of [$cut getName]"

write_db $::env(SCAN_BROKEN_DB)
