# ===========================================================================
# fanout_trees.tcl : buffer trees for the reset and scan controls
# ===========================================================================

# The second reset stage (core_rst_n) resets about 2,000 flops from the
# west column to the stream controller 400 um away, in one cycle, the
# output registers' own second stage (u_stream_io/out_rst_n) resets the 64
# output registers of the four lanes along the south strip, and scan_en
# reaches every scan flop. Repair for slew alone strings such loads on a
# chain of buffers (1.4 ns for the reset), so these nets get a balanced
# tree here, before the resizer runs: loads are split in halves across the
# longer side of their box until a group has at most the fanout below, and
# each group gets a buffer at its centre.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tree_fanout  16
set tree_buffer  BUFx4f_ASAP7_75t_L
set split_height 30.0
set reset_sources {{^core_rst_n\$} {^u_stream_io/out_rst_n\$}}
set scan_ports   {scan_en test_mode}

# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------

set pending {}
foreach reset_source $reset_sources {
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp -- $reset_source [$inst getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != 1} {
        utl::error FLW 1000 "fanout_trees: [llength $flops] instances match $reset_source"
    }
    lappend pending [[[lindex $flops 0] findITerm QN] getNet]
}
foreach port $scan_ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 1003 "fanout_trees: no net on port $port"
    }
    lappend pending [$term getNet]
}

# Every net from those onwards through buffers and inverters whose fanout
# is above the group size.
set tree_nets {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $loads] > $tree_fanout} {
        lappend tree_nets $net
    }
}
if {[llength $tree_nets] == 0} {
    utl::error FLW 1001 "fanout_trees: no net above a fanout of $tree_fanout"
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# Groups of {iterm x y}, split at the median of the longer side. A group
# that spans more than the height given is split across first, so that no
# group holds loads of both the north and the south strip.
proc split_groups {items size height} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set x_span [expr {[lindex $xs end] - [lindex $xs 0]}]
    set y_span [expr {[lindex $ys end] - [lindex $ys 0]}]
    set index [expr {$y_span > $height || $y_span > $x_span ? 2 : 1}]
    set items [lsort -integer -index $index $items]
    set half [expr {[llength $items] / 2}]
    return [concat [split_groups [lrange $items 0 [expr {$half - 1}]] $size $height] \
        [split_groups [lrange $items $half end] $size $height]]
}

# A buffer that would stand over a partition goes to the nearer strip, so
# that the tree's long branches run where rows are.
set ::partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc legal_y {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach box $::partition_boxes {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            return [expr {$uy - $y < $y - $ly ? $uy + $dbu : $ly - $dbu}]
        }
    }
    return $y
}

proc load_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend items [list $iterm $x $y]
        }
    }
    return $items
}

set added 0
set net_index 0
foreach net $tree_nets {
    set net_name [$net getName]
    set level 0
    set before 0
    while {[llength [set items [load_items $net]]] > $tree_fanout} {
        if {$before && [llength $items] >= $before} {
            utl::error FLW 1004 "fanout_trees: $net_name keeps [llength $items] loads after level $level"
        }
        set before [llength $items]
        set group_index 0
        foreach group [split_groups $items $tree_fanout [expr {round($split_height * $dbu)}]] {
            # Pins are looked up one at a time, because a list of names
            # with escaped brackets finds only its first pin.
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item iterm x y
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {round($sum_x / double([llength $group]))}]
            set y [legal_y $x [expr {round($sum_y / double([llength $group]))}]]
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            insert_buffer -buffer_cell $tree_buffer -net $net_name -load_pins $pins \
                -location [list $x $y] -buffer_name "fanout_tree_${net_index}_${level}_${group_index}"
            incr group_index
            incr added
        }
        incr level
    }
    incr net_index
}
utl::info FLW 1002 "fanout_trees: $added buffers on [llength $tree_nets] nets"
