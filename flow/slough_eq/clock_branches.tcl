# ===========================================================================
# clock_branches.tcl : branches from the trunk to the top's registers
# ===========================================================================

# The top's registers must see the partition pin's arrival plus the
# partition's own insertion, about 240 ps at SS. Each span's branch leaves
# its last node and makes that delay in a few stages of EQ_BRANCH_CELL,
# each driving about 60 um of M7 up or down the span's channel, so that the
# delay is mostly in cells and tracks the partition's tree across corners.
# A tap at each register group drives its registers and clock gates
# directly, and a clock gate with more registers than a tap drives leaf
# buffers. Every net from a last node down to a tap is long and on M6-M7.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set branch_master [$db findMaster $::env(EQ_BRANCH_CELL)]
set tap_master    [$db findMaster $::env(EQ_TAP_CELL)]
set ::tree_master [$db findMaster $::env(EQ_TREE_CELL)]
foreach {name master} [list $::env(EQ_BRANCH_CELL) $branch_master $::env(EQ_TAP_CELL) $tap_master \
                           $::env(EQ_TREE_CELL) $::tree_master] {
    if {$master eq "NULL"} {
        utl::error FLW 1130 "clock_branches: no $name in the libraries"
    }
}
set tap_limit $::env(EQ_TAP_SINKS)
set fanout    $::env(EQ_TREE_FANOUT)
set stages    $::env(EQ_BRANCH_STAGES)
if {$stages < 2 || $stages % 2} {
    utl::error FLW 1181 "clock_branches: EQ_BRANCH_STAGES must be even and at least 2, not $stages"
}

# ---------------------------------------------------------------------------
# Floorplan heights
# ---------------------------------------------------------------------------

set part_y  $::env(EQ_PART_Y)
set mid_y   [expr {($part_y + $part_top) / 2.0}]
set north_y $tap_y

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

set ::branch_cells {}

source [file join [file dirname [info script]] m7_gaps.tcl]

# Gaps between the M7 power straps (m7_gaps.tcl). A global cell column
# under a strap pair holds no M7 track, so a leg that leaves a pin there
# overflows, and the overflow rounds then reroute it below M6, outside the
# clock layers (run r13: 1,028 of 4,538 um of M7 guide). Every buffer of
# the clock therefore stands centred in the nearest gap whose rows reach
# it (gap_place).
set ::m7_gaps [m7_strap_gaps [um 0.5]]
if {[llength $::m7_gaps] < 100} {
    utl::error FLW 1131 "clock_branches: [llength $::m7_gaps] gaps between M7 straps"
}

# A place on a row and its site grid, in the row's orientation, at or
# next above y.
proc row_place {inst x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax] || [$box yMax] <= $y} {
            continue
        }
        if {$best eq "" || [$box yMin] < [[$best getBBox] yMin]} {
            set best $row
        }
    }
    if {$best eq ""} {
        utl::error FLW 1133 "clock_branches: no row for [$inst getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    lassign [$best getOrigin] origin_x origin_y
    set site [[$best getSite] getWidth]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {$origin_x + round(double($x - $origin_x) / $site) * $site}] $origin_y
}

# A place for inst centred in the M7 gap nearest x whose rows reach it
# within 3 um of y. Next to a partition or a region edge the rows of the
# nearest gap may stop short of the cell, and the row next above y that
# fits could then lie far away (run r29: a column tap 95 um from its
# registers). No gap within 10 of x with such a row is an error.
proc gap_place {inst x y} {
    set width [[$inst getMaster] getWidth]
    set tolerance [um 3]
    set centres {}
    foreach gap $::m7_gaps {
        lassign $gap left right
        set centre [expr {($left + $right) / 2}]
        lappend centres [list [expr {abs($centre - $x)}] $centre]
    }
    foreach entry [lrange [lsort -integer -index 0 $centres] 0 9] {
        set left [expr {[lindex $entry 1] - $width / 2}]
        set best ""
        foreach row [[ord::get_db_block] getRows] {
            set box [$row getBBox]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                continue
            }
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$distance <= $tolerance && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance [$box yMin]]
            }
        }
        if {$best ne ""} {
            row_place $inst $left [lindex $best 1]
            return
        }
    }
    utl::error FLW 1134 "clock_branches: no row within 3 um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) in the 10 nearest gaps for [$inst getName]"
}

# One buffer at (x, y) driven by net, or left open for NULL, returning the
# net that it drives.
proc branch_stage {name master net x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block $master clock_$name]
    set out   [odb::dbNet_create $block clock_${name}_net]
    $out setSigType CLOCK
    if {$net ne "NULL"} {
        [$inst findITerm A] connect $net
    }
    [$inst findITerm Y] connect $out
    gap_place $inst [um $x] [um $y]
    $inst setPlacementStatus PLACED
    lappend ::branch_cells $inst
    return $out
}

# A stage is fixed in its gap, a row further up where a fixed buffer of
# the clock already stands there, so that legalizing moves the logic around
# it instead.
proc fix_stage {inst} {
    set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    for {set tries 0} {$tries < 8} {incr tries} {
        set box [$inst getBBox]
        set clear 1
        foreach other [concat $::trunk_cells $::branch_cells] {
            if {$other eq $inst || ![$other isFixed]} {
                continue
            }
            set near [$other getBBox]
            if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            $inst setPlacementStatus FIRM
            return
        }
        lassign [$inst getLocation] x y
        row_place $inst $x [expr {$y + $row}]
    }
    utl::error FLW 1132 "clock_branches: no free place for [$inst getName]"
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A clock gate's pin loads a tap about as much as four flops.
proc pin_weight {iterm} {
    return [expr {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]] ? 4 : 1}]
}

# Cuts a group across its wider side, in proportion to the parts that each
# side needs, until no part weighs more than limit or spans more than span
# um.
proc split_group {iterms limit span} {
    set points {}
    set total 0
    foreach iterm $iterms {
        lappend points [list $iterm {*}[pin_centre $iterm]]
        incr total [pin_weight $iterm]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || ($total <= $limit && $dx + $dy <= $span)} {
        return [list $iterms]
    }
    set sorted [lmap point [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $points] {lindex $point 0}]
    set parts  [expr {max(2, ($total + $limit - 1) / $limit)}]
    set goal   [expr {$total * ($parts / 2) / double($parts)}]
    set weight 0
    set cut    0
    while {$weight < $goal && $cut < [llength $sorted] - 1} {
        incr weight [pin_weight [lindex $sorted $cut]]
        incr cut
    }
    return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
                   [split_group [lrange $sorted $cut end] $limit $span]]
}

# Taps at the centres of a group's parts, each driving its part. Where a
# net would feed more than fanout taps, a level of tree buffers at the
# centres of the taps' parts goes between, and so on up to net. Tree
# buffers have half a tap's input load, because a clock gate drives them.
proc hang_tree {name net loads limit fanout master} {
    set level 0
    while {1} {
        set inputs {}
        set index 0
        if {$level} {
            set parts [split_group $loads $fanout 1e9]
        } else {
            set parts [split_group $loads $limit $::env(EQ_TAP_SPAN)]
        }
        foreach part $parts {
            lassign [centroid $part] x y
            if {$level} {
                set driven [branch_stage tree_${name}_${level}_$index $::tree_master NULL $x $y]
            } else {
                set driven [branch_stage tap_${name}_$index $master NULL $x $y]
            }
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $driven
            }
            lappend inputs [[lindex $::branch_cells end] findITerm A]
            incr index
        }
        utl::info FLW 1182 [format "clock_branches: %s level %d, %d buffers for %d pins" $name $level $index [llength $loads]]
        set loads $inputs
        incr level
        if {[llength $loads] <= $fanout} {
            break
        }
    }
    foreach iterm $loads {
        $iterm connect $net
    }
}

# A clock gate with more registers than a tap drives a tree of its own,
# and stands at the centre of the tree's first level.
proc hang_gate {gate limit fanout master} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [net_loads $net]
    if {[llength $loads] > $limit} {
        hang_tree [string map {/ _ [ _ ] _} [$gate getName]] $net $loads $limit $fanout $master
    }
    lassign [centroid [net_loads $net]] x y
    gap_place $gate [um $x] [um $y]
    $gate setPlacementStatus PLACED
    return [llength $loads]
}

# ---------------------------------------------------------------------------
# clk_core sinks by group
# ---------------------------------------------------------------------------

# A top register belongs to the west column, or to the north or south strip
# at its nearest channel. A group at a channel without a last node hangs on
# the nearest span, to the west on a tie.
set spans [dict keys $last_nodes]
set groups [dict create]
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $::trunk_cells} {
        continue
    }
    lassign [pin_centre $iterm] x y
    if {$x < $part_x0} {
        set master [[[$iterm getInst] getMaster] getName]
        dict lappend groups [expr {[regexp {^ICG} $master] ? "column_gates" : "column"}] $iterm
        continue
    }
    if {$y >= $part_y && $y < $part_top} {
        utl::warn FLW 1183 [format "clock_branches: %s/%s at (%.1f, %.1f) stands in a channel" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
    }
    set side [expr {$y >= $mid_y ? "north" : "south"}]
    set channel 0
    for {set k 1} {$k < 7} {incr k} {
        if {abs($x - [channel_centre $k]) < abs($x - [channel_centre $channel])} {
            set channel $k
        }
    }
    set span [lindex $spans 0]
    foreach k $spans {
        if {abs($channel - $k) < abs($channel - $span)} {
            set span $k
        }
    }
    dict lappend groups ${side}_${span}_$channel $iterm
}

# ---------------------------------------------------------------------------
# Span branches
# ---------------------------------------------------------------------------

# Each channel with registers at its ends gets a branch from its span's
# last node. The head drives M7 down to a fork at mid height, and from the
# fork the north branch climbs and the south branch descends, each through
# the same number of stages between its strip and a point EQ_BRANCH_LEG
# away, so that both strips see the same delay. The legs of the two
# branches do not overlap in height, because one gap between M7 straps
# holds about 20 tracks, and stages at one height stand in successive rows. A channel without a last
# node (the stream controller's) has north registers alone, and its head,
# a trunk buffer, drives the north strip to the channel's first stage.
set leg $::env(EQ_BRANCH_LEG)
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach {k node_net} $last_nodes {
    set channels {}
    dict for {group iterms} $groups {
        if {[regexp "^(north|south)_${k}_(\\d+)$" $group -> side channel]} {
            dict lappend channels $channel $side
        }
    }
    dict for {channel sides} $channels {
        set x [channel_centre $channel]
        if {$channel == $k} {
            set head [branch_stage branch_${channel}_head $branch_master $node_net $x $north_y]
            set fork [branch_stage branch_${channel}_fork $branch_master $head $x $mid_y]
        } else {
            set fork [branch_stage branch_${channel}_head $trunk_master $node_net [channel_centre $k] $north_y]
        }
        foreach side $sides {
            set end  [expr {$side eq "north" ? $north_y : $south_y}]
            set turn [expr {$side eq "north" ? $north_y - $leg : $south_y + $leg}]
            set net  $fork
            for {set stage 1} {$stage <= $stages} {incr stage} {
                set row [expr {($stage - 1) / 2}]
                if {$stage % 2} {
                    set y [expr {$end + ($row + ($side eq "north")) * $row_height}]
                } else {
                    set y [expr {$turn + $row * $row_height * ($side eq "north" ? 1 : -1)}]
                }
                set net [branch_stage branch_${channel}_${side}_$stage $branch_master $net $x $y]
            }
            hang_tree ${side}_$channel $net [dict get $groups ${side}_${k}_$channel] $tap_limit $fanout $tap_master
        }
    }
}

# ---------------------------------------------------------------------------
# West column
# ---------------------------------------------------------------------------

# The column hangs on the node above channel 0, so that the chains between
# the column and u_part0 share the whole trunk. Its branch runs along the
# north strip on M6 and down the column's east side on M7 to a hub at the
# centre of the column's registers. The hub drives the clock gates, and a
# stage in place of a gate drives the tree of the free registers.
if {![dict exists $groups column]} {
    utl::error FLW 1184 "clock_branches: no clk_core register in the west column"
}
set east_x [expr {$part_x0 - 2.0}]
set net    [branch_stage column_head $branch_master [dict get $last_nodes 0] [channel_centre 0] $north_y]
for {set stage 1} {$stage <= $::env(EQ_COLUMN_STAGES)} {incr stage} {
    set y [expr {$stage % 2 ? $north_y : $south_y}]
    set net [branch_stage column_$stage $branch_master $net $east_x $y]
}
set free  [dict get $groups column]
set gates [expr {[dict exists $groups column_gates] ? [dict get $groups column_gates] : {}}]
lassign [centroid [concat $free $gates]] hub_x hub_y
set hub [branch_stage column_hub $branch_master $net $hub_x $hub_y]
set gated 0
foreach iterm $gates {
    $iterm disconnect
    $iterm connect $hub
    incr gated [hang_gate [$iterm getInst] $tap_limit $fanout $tap_master]
}
lassign [centroid $free] free_x free_y
set free_net [branch_stage column_free $branch_master $hub $free_x $free_y]
hang_tree column $free_net $free $tap_limit $fanout $tap_master
utl::info FLW 1185 "clock_branches: column hub feeds [llength $gates] clock gates of $gated registers and [llength $free] free registers"

if {[llength [$root_net getITerms]] != 2} {
    utl::error FLW 1186 "clock_branches: [expr {[llength [$root_net getITerms]] - 2}] sinks left on clk_core_root"
}

# ---------------------------------------------------------------------------
# clk_apb
# ---------------------------------------------------------------------------

# The root buffer at the port drives the taps, and each tap its registers
# and clock gates.
set apb_root [$block findNet clk_apb_root]
if {$apb_root eq "NULL"} {
    utl::error FLW 1187 "clock_branches: no clk_apb_root net"
}
set apb_sinks [net_loads $apb_root]
foreach iterm $apb_sinks {
    set inst [$iterm getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        hang_gate $inst $tap_limit $fanout $tap_master
    }
}
hang_tree apb $apb_root $apb_sinks $tap_limit $fanout $tap_master

# ---------------------------------------------------------------------------
# Legal places
# ---------------------------------------------------------------------------

foreach inst $::branch_cells {
    if {[regexp {^clock_(branch|column)_} [$inst getName]]} {
        fix_stage $inst
    }
}
detailed_placement
utl::info FLW 1188 "clock_branches: [llength $::branch_cells] buffers"
