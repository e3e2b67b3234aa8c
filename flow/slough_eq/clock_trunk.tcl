# ===========================================================================
# clock_trunk.tcl : clk_core trunk along the north strip
# ===========================================================================

# Every partition clock pin lies 834.7 um of trunk wire from the root
# buffer at the west port: a spine of four 115.8 um segments to the centre
# of the strip, then a binary tree over the channel centres, whose last
# nodes drive two partition pins 53.1 um to either side. A stage of BUFx24 costs about
# 30 ps at SS, so segments are as long as the slew allows (under 35 ps at
# the far end of 116 um of M6).

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set trunk_master [$db findMaster $::env(EQ_TRUNK_CELL)]
if {$trunk_master eq "NULL"} {
    utl::error FLW 1160 "clock_trunk: no $::env(EQ_TRUNK_CELL) in the libraries"
}

# ---------------------------------------------------------------------------
# Floorplan positions
# ---------------------------------------------------------------------------

set part_x0  $::env(EQ_PART_X0)
set core     [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eq_part"} {
        lappend partitions [list [lindex [$inst getLocation] 0] $inst]
    }
}
if {[llength $partitions] != 8} {
    utl::error FLW 1161 "clock_trunk: [llength $partitions] eq_part instances, 8 expected"
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
set part_top [expr {[[[lindex $partitions 0] getBBox] yMax] / double($dbu)}]

set pins {}
foreach inst $partitions {
    set box [[$inst findITerm clk_core] getBBox]
    lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Channel k lies east of partition k. The trunk's last nodes stand above
# channels 0, 2, 4 and 6, each between the two partitions that it feeds.
proc channel_centre {k} {
    return [expr {$::env(EQ_PART_X0) + ($k + 1) * $::env(EQ_PART_PITCH) - $::env(EQ_CHANNEL) / 2.0}]
}
set strip_y [expr {($part_top + $core_top) / 2.0}]

# The spine stands five rows (1.35 um) north of the tree's nodes, so that
# its nets and the tree's lie in different rows of global cells (0.57 um).
# With both in one row, the spine ran beside one tree net over 100 um, and
# the detailed router left that net zigzagging between the tracks on either
# side of the spine, with an M5 jog every 3.99 um: clock_trunk_node_1_1_0_net
# in release 1.1 (44 M5-M6 vias) and clock_trunk_mid_2_net in run r23 (48
# vias, 64.0 ps at its far pin against 60 ps). On the east half, where no
# spine runs, the tree's nets came out straight in both runs. Global
# routing then keeps the spine's three nets in their own row and the
# tree's in theirs, at most two of them side by side (scratch global route
# of run r23's clock tree database).
set spine_y [expr {$strip_y + 1.35}]
set tap_y   [expr {$part_top + 1.0}]
set south_y [expr {[$core yMin] / double($dbu) + 0.5}]

# ---------------------------------------------------------------------------
# Root net
# ---------------------------------------------------------------------------

set root_net [$block findNet clk_core_root]
if {$root_net eq "NULL"} {
    utl::error FLW 1162 "clock_trunk: no clk_core_root net; cts_before.tcl buffers the port first"
}
if {[$root_net getFirstOutput] eq "NULL"} {
    utl::error FLW 1163 "clock_trunk: clk_core_root has no driver"
}

# ---------------------------------------------------------------------------
# Buffers and nets
# ---------------------------------------------------------------------------

set ::trunk_cells {}
set ::trunk_nets  {}

# One buffer at (x, y) driven by net, returning the net that it drives.
proc trunk_stage {name master net x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block $master clock_trunk_$name]
    set out   [odb::dbNet_create $block clock_trunk_${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    lappend ::trunk_nets  $out
    return $out
}

# Spine from the root buffer at the port to the centre of the strip
set centre [channel_centre 3]
set net    $root_net
foreach step {1 2 3} {
    set net [trunk_stage spine_$step $trunk_master $net [expr {$centre * $step / 4.0}] $spine_y]
}

# Binary tree: the centre drives repeaters above channels 2 and 4, which
# drive the nodes above channels 1 and 5, which drive the last nodes above
# channels 0, 2, 4 and 6. A node that feeds both sides has a buffer for
# each, because one BUFx24 driving 212 um of M6 left 59 ps at the far ends.
set last_nodes {}
foreach {side mid node outer} {west 2 1 {0 2} east 4 5 {4 6}} {
    set centre_net [trunk_stage node_0_$side $trunk_master $net $centre $strip_y]
    set mid_net    [trunk_stage mid_$mid $trunk_master $centre_net [channel_centre $mid] $strip_y]
    foreach k $outer {
        set node_net [trunk_stage node_1_${node}_$k $trunk_master $mid_net [channel_centre $node] $strip_y]
        lappend last_nodes $k [trunk_stage node_2_$k $trunk_master $node_net [channel_centre $k] $strip_y]
    }
}

# ---------------------------------------------------------------------------
# Partition pins
# ---------------------------------------------------------------------------

# Each last node drives the clock pins of the two partitions beside it,
# 53.1 um to either side, and the branch to the top's own registers of its
# span (clock_branches.tcl).
foreach {k node_net} $last_nodes {
    foreach part [list $k [expr {$k + 1}]] {
        [[lindex $partitions $part] findITerm clk_core] disconnect
        [[lindex $partitions $part] findITerm clk_core] connect $node_net
    }
}

# ---------------------------------------------------------------------------
# Legal places, then fixed
# ---------------------------------------------------------------------------

detailed_placement
foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
}

utl::info FLW 1168 [format "clock_trunk: %d buffers, partition pins from %.1f to %.1f um" \
    [llength $::trunk_cells] [lindex $pins 0] [lindex $pins end]]
