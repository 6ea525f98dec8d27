# Brenta-SMI footprint check of swapped cells

# List the cells whose master changed to one of another footprint, and cells that came or went
# before is a dict of cell name to master, recorded ahead of the swaps. A master keeps the footprint
# when its size, its pin names and every pin shape are the same.
proc footprint_faults {block before} {
    set faults {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend faults "new cell $name"
            continue
        }
        set old [dict get $before $name]
        set new [$inst getMaster]
        if {$old ne $new && [master_shapes $old] ne [master_shapes $new]} {
            lappend faults "$name [$old getName] to [$new getName] changes its footprint"
        }
    }
    if {[llength [$block getInsts]] != [dict size $before]} {
        lappend faults "cell count [dict size $before] became [llength [$block getInsts]]"
    }
    return $faults
}

# Describe a master by its size and its pins' shapes
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}
