# Deliberate test bug for the size check: one cell of the database is moved 2 um east, twice the ECO limit.
read_db $::env(SIZE_GOOD_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [ord::microns_to_dbu 2.0]}] $y
puts "moved [$inst getName] by 2 um"
write_db $::env(SIZE_MOVED_DB)
