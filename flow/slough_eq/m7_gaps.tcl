# ===========================================================================
# m7_gaps.tcl : gaps between the M7 power straps
# ===========================================================================

# A global cell column under an M7 strap pair holds no M7 track. The clock
# tree stands its buffers in the gaps (clock_branches.tcl), and the global
# routes' runs lifted to M7 go into them (grt_share.tcl). Each gap is
# {left right} in database units, at least min_width wide.
proc m7_strap_gaps {min_width} {
    set straps {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set gaps {}
    set edge 0
    foreach strap [lsort -integer -index 0 -unique $straps] {
        lassign $strap left right
        if {$left - $edge > $min_width} {
            lappend gaps [list $edge $left]
        }
        set edge [expr {max($edge, $right)}]
    }
    return $gaps
}
