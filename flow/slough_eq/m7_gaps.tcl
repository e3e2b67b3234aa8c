# ===========================================================================
# m7_gaps.tcl : gaps between the M6 and M7 power straps
# ===========================================================================

# A global cell column under an M7 strap pair holds no M7 track, and a row
# under an M6 strap pair no M6 track. The clock tree stands its buffers in
# the M7 gaps (clock_branches.tcl), and the global routes' runs lifted to
# the trunk layers go into the gaps of their layer (grt_share.tcl). Each gap
# is {low high} in database units across the straps, at least min_width
# wide. The M6 gaps run on to the die's top edge.
proc strap_gaps {layer_name min_width} {
    set vertical [expr {$layer_name eq "M7"}]
    set straps {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {$vertical && [$box getDY] > [$box getDX]} {
                    lappend straps [list [$box xMin] [$box xMax]]
                } elseif {!$vertical && [$box getDX] > [$box getDY]} {
                    lappend straps [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set gaps {}
    set edge 0
    foreach strap [lsort -integer -index 0 -unique $straps] {
        lassign $strap low high
        if {$low - $edge > $min_width} {
            lappend gaps [list $edge $low]
        }
        set edge [expr {max($edge, $high)}]
    }
    if {!$vertical} {
        lappend gaps [list $edge [[[ord::get_db_block] getDieArea] yMax]]
    }
    return $gaps
}

proc m7_strap_gaps {min_width} {
    return [strap_gaps M7 $min_width]
}
