# ===========================================================================
# clock_strip.tcl : tree buffers out of the channels into the north strip
# ===========================================================================

# The tree builder puts branch buffers in the channels between partitions,
# halfway up the die, and joins them across a partition. Over a partition
# the top has only M7, which runs north-south, so the router took those
# branches round through a strip, and the routed top of run r06 read up to
# 188 ps of clock slew on them. Every clock buffer in the partitions' band
# outside the west column moves at its own x to the strip on the side of
# its loads, where its net can run east-west on M6, and long nets are
# buffered again.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::band_west   [expr {round($::env(EQ_PART_X0) * $dbu)}]
set ::band_south  [expr {round($::env(EQ_PART_Y) * $dbu)}]
set part_height 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eq_part"} {
        set part_height [[$inst getMaster] getHeight]
        break
    }
}
if {$part_height == 0} {
    utl::error FLW 1150 "clock_strip: no eq_part instance"
}
set ::band_north [expr {$::band_south + $part_height}]

# Hook scripts run inside a procedure, so the band's edges are global for
# the procedures below. The side is taken from the sinks that a buffer's net reaches, looking
# through buffers that stand in the band themselves.
proc in_band {inst} {
    global band_west band_south band_north
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isFixed]} {
        return 0
    }
    lassign [$inst getLocation] x y
    return [expr {$x >= $band_west && $y >= $band_south && $y < $band_north}]
}

proc sink_heights {net} {
    set heights {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[in_band $inst]} {
            lappend heights {*}[sink_heights [[$inst findITerm Y] getNet]]
        } else {
            set box [$load getBBox]
            lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    return $heights
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || ![in_band [$iterm getInst]]} {
            continue
        }
        set heights [sink_heights $net]
        set mean    [expr {[llength $heights] ? [tcl::mathop::+ 0.0 {*}$heights] / [llength $heights] : $::band_north}]
        lappend moves [list [$iterm getInst] [expr {$mean < ($::band_south + $::band_north) / 2 ? "south" : "north"}]]
    }
}

set moved [dict create north 0 south 0]
foreach move $moves {
    lassign $move inst side
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$side eq "north" ? $::band_north : $::band_south - $row_height}]
    dict incr moved $side
}
utl::info FLW 1151 "clock_strip: [dict get $moved north] clock buffers moved to the north strip, [dict get $moved south] to the south strip"

repair_clock_nets

# The moved buffers change every clock net around them.
estimate_parasitics -placement
