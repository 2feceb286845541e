# BANK EDGE STRIPS
# The bank's abstract obstructs M1 to M6 from x = 1.08 to 174.15 um of its 175.23 um width, and its
# supply pins on M6 end at the same x, so a strip of 1.08 um along its west and east edges has no
# obstruction, though it lies inside the bank's outline. The global router counted those strips as
# free tracks beside the banks, and the detailed router laid fill wires into them: on the route of
# commit 130ffdd nearly all of the 120 markers left after the eighth pass were shorts on M6 between
# such wires and the bank's obstruction or its supply pins at those edges (x = 20, 196 and 382 um).
# Each strip is therefore obstructed at the top on every layer that the abstract obstructs, full
# height. No bank pin lies in either strip (the pins are on the north and south edges), and the
# procedure stops if one does.
proc block_bank_edges {block} {
    set tech_layers {}
    set added 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "texel_bank"} continue
        # The abstract's obstruction span in x, per layer, in the master's own coordinates.
        set spans {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set name [$layer getName]
            if {[dict exists $spans $name]} {
                lassign [dict get $spans $name] x0 x1
                dict set spans $name [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
            } else {
                dict set spans $name [list [$box xMin] [$box xMax]]
            }
        }
        if {![dict size $spans]} {
            error "bank edges: [$inst getName] has no routing obstruction in its abstract"
        }
        set width [$master getWidth]
        set bbox [$inst getBBox]
        set flipped [expr {[$inst getOrient] in {MY R180 MXR90 MYR90}}]
        dict for {name span} $spans {
            lassign $span x0 x1
            set strips {}
            if {$x0 > 0} { lappend strips [list 0 $x0] }
            if {$x1 < $width} { lappend strips [list $x1 $width] }
            foreach strip $strips {
                lassign $strip s0 s1
                if {$flipped} { lassign [list [expr {$width - $s1}] [expr {$width - $s0}]] s0 s1 }
                set layer [[[ord::get_db] getTech] findLayer $name]
                # No pin of the bank may lie in the strip on this layer.
                foreach mterm [$master getMTerms] {
                    foreach mpin [$mterm getMPins] {
                        foreach geometry [$mpin getGeometry] {
                            if {[$geometry getTechLayer] ne $layer} continue
                            set g0 [expr {$flipped ? $width - [$geometry xMax] : [$geometry xMin]}]
                            set g1 [expr {$flipped ? $width - [$geometry xMin] : [$geometry xMax]}]
                            if {$g0 < $s1 && $g1 > $s0} {
                                error "bank edges: pin [$mterm getName] of [$inst getName] lies in an edge strip on $name"
                            }
                        }
                    }
                }
                odb::dbObstruction_create $block $layer [expr {[$bbox xMin] + $s0}] [$bbox yMin] \
                    [expr {[$bbox xMin] + $s1}] [$bbox yMax]
                incr added
            }
        }
    }
    if {$added == 0} {
        error "bank edges: no edge strip found on any bank"
    }
    puts "bank edges: $added obstructions over the banks' edge strips"
    return $added
}

# Whether the block already carries the strips' obstructions, as a database from a stage that ran
# block_bank_edges does: one obstruction at least over each bank's west edge.
proc bank_edges_blocked {block} {
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "texel_bank"} continue
            set bbox [$inst getBBox]
            if {[$box xMin] == [$bbox xMin] && [$box yMin] == [$bbox yMin] && [$box yMax] == [$bbox yMax]} {
                return 1
            }
        }
    }
    return 0
}
