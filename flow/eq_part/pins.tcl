# ===========================================================================
# pins.tcl : partition pins by edge
# ===========================================================================

# The chain and scan pins of both side edges take the same y, so that the
# east pins of one partition face the west pins of the next across the
# channel. Side pins are on M4, north and south pins on M5, all on tracks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_lx  [expr {[$die xMin] / double($dbu)}]
set die_ly  [expr {[$die yMin] / double($dbu)}]
set die_ux  [expr {[$die xMax] / double($dbu)}]
set die_uy  [expr {[$die yMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# ORFS sources this file inside a procedure, so the values that the
# procedures below read are declared global.
global m4_offset m4_pitch m5_offset m5_pitch pin_length

set m4_offset 0.012
set m4_pitch  0.048
set m5_offset 0.012
set m5_pitch  0.048

set side_step  3
set north_step 6
set pin_length 0.240

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_side_pins {names x start_track step} {
    global m4_offset m4_pitch pin_length
    set track $start_track
    foreach name $names {
        place_pin -pin_name $name -layer M4 \
            -location [list $x [expr {$m4_offset + $track * $m4_pitch}]] \
            -pin_size [list $pin_length 0.024]
        incr track $step
    }
    return $track
}

proc place_edge_pins {names y center_track step} {
    global m5_offset m5_pitch pin_length
    set track [expr {$center_track - ([llength $names] - 1) * $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 \
            -location [list [expr {$m5_offset + $track * $m5_pitch}] $y] \
            -pin_size [list 0.024 $pin_length]
        incr track $step
    }
}

# ---------------------------------------------------------------------------
# West and east edges
# ---------------------------------------------------------------------------

# Pairs that face each other across a channel, south to north.
set west_chain [concat [bus_bits scan_in 8]  [bus_bits cmd_in 48]  [bus_bits ret_out 66]]
set east_chain [concat [bus_bits scan_out 8] [bus_bits cmd_out 48] [bus_bits ret_in 66]]

set first_track [expr {int(ceil(($core_ly + 1.0 - $m4_offset) / $m4_pitch))}]
set west_x      [expr {$die_lx + $pin_length / 2}]
set east_x      [expr {$die_ux - $pin_length / 2}]
set next_track  [place_side_pins $west_chain $west_x $first_track $side_step]
place_side_pins $east_chain $east_x $first_track $side_step

# Static and scan controls follow on the west edge only.
place_side_pins [concat [bus_bits part_id 3] test_mode scan_en] $west_x $next_track $side_step

# ---------------------------------------------------------------------------
# North and south edges
# ---------------------------------------------------------------------------

set center_track [expr {int(round((($die_lx + $die_ux) / 2.0 - $m5_offset) / $m5_pitch))}]
set north_y      [expr {$die_uy - $pin_length / 2}]
set south_y      [expr {$die_ly + $pin_length / 2}]

place_pin -pin_name clk_core -layer M5 \
    -location [list [expr {$m5_offset + $center_track * $m5_pitch}] $north_y] \
    -pin_size [list 0.024 $pin_length]

# Lane and tag pins split around the clock pin, with two empty slots
# beside it.
set lane_pins [concat rst_n in_valid in_first [bus_bits in_beat 5] [bus_bits in_zone 3] \
    [bus_bits in_frac 6] [bus_bits in_sample 12]]
set half      [expr {[llength $lane_pins] / 2}]
set west_half [lrange $lane_pins 0 [expr {$half - 1}]]
set east_half [lrange $lane_pins $half end]
set offset    [expr {(2 + [llength $west_half]) * $north_step / 2}]
place_edge_pins $west_half $north_y [expr {$center_track - $offset}] $north_step
set offset    [expr {(2 + [llength $east_half]) * $north_step / 2}]
place_edge_pins $east_half $north_y [expr {$center_track + $offset}] $north_step

place_edge_pins [concat out_valid [bus_bits out_sample 16]] $south_y $center_track $north_step

# ---------------------------------------------------------------------------
# Completeness
# ---------------------------------------------------------------------------

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 931 "pins: [llength $unplaced] ports without a place: [lrange $unplaced 0 9]"
}
