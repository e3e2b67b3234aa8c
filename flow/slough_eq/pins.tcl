# ===========================================================================
# pins.tcl : top pins by edge, lanes at their channels
# ===========================================================================

# Lane j enters and leaves at the channel between u_part(2j) and
# u_part(2j+1), where its top registers stand. North and south pins are on
# M5, west and east pins on M4, all on tracks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set part_y $::env(EQ_PART_Y)
set north  $::env(EQ_NORTH_STRIP)

set part_master [[ord::get_db] findMaster eq_part]
if {$part_master eq "NULL"} {
    utl::error FLW 960 "pins: no eq_part master"
}

# ORFS sources this file inside a procedure, so what the procedures below
# share is kept in the global namespace.
set ::part_x0      $::env(EQ_PART_X0)
set ::part_pitch   $::env(EQ_PART_PITCH)
set ::channel      $::env(EQ_CHANNEL)
set ::part_width   [expr {[$part_master getWidth] / double($dbu)}]
set ::track_offset 0.012
set ::track_pitch  0.048
set ::pin_length   0.240

set lane_step 10

proc bus_bits {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc on_track {coordinate} {
    return [expr {$::track_offset + round(($coordinate - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

# Centre of the channel east of partition k.
proc channel_center {k} {
    return [expr {$::part_x0 + $k * $::part_pitch + $::part_width + $::channel / 2.0}]
}

proc place_row {names center y step} {
    set x [expr {[on_track $center] - ([llength $names] - 1) * $step * $::track_pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] \
            -pin_size [list 0.024 $::pin_length]
        set x [expr {$x + $step * $::track_pitch}]
    }
}

# Pin shapes end on the die edge and reach inwards.
set north_y [expr {$die_uy - $::pin_length / 2.0}]
set south_y [expr {$::pin_length / 2.0}]
set west_x  [expr {$::pin_length / 2.0}]
set east_x  [expr {$die_ux - $::pin_length / 2.0}]

# ---------------------------------------------------------------------------
# North and south edges
# ---------------------------------------------------------------------------

for {set lane 0} {$lane < 4} {incr lane} {
    set center [channel_center [expr {2 * $lane}]]
    place_row [bus_bits in_data [expr {12 * $lane}] 12] $center $north_y $lane_step
    place_row [bus_bits out_data [expr {16 * $lane}] 16] $center $south_y $lane_step
}

# The stream controller sits above the channel between u_part3 and u_part4.
place_row in_valid  [channel_center 3] $north_y 1
place_row out_valid [channel_center 3] $south_y 1

# ---------------------------------------------------------------------------
# West edge
# ---------------------------------------------------------------------------

# clk_core enters level with the north strip, where its trunk runs. The rest
# follow southwards, core controls first, then the APB group.
set clock_y [expr {$die_uy - $north / 2.0}]
place_pin -pin_name clk_core -layer M4 -location [list $west_x [on_track $clock_y]] \
    -pin_size [list $::pin_length 0.024]

set west_pins [concat rst_core_n line_strobe frame_strobe test_mode scan_en \
    [bus_bits scan_in 0 8] clk_apb rst_apb_n apb_sel apb_enable apb_write \
    [bus_bits apb_addr 0 12] [bus_bits apb_strb 0 4] [bus_bits apb_prot 0 3] \
    [bus_bits apb_wdata 0 32] [bus_bits apb_rdata 0 32] apb_ready apb_slverr \
    apb_irq scan_apb_in scan_apb_out]

set west_top    [expr {$clock_y - 2.0}]
set west_bottom 2.0
set west_step   [expr {int(($west_top - $west_bottom) / ([llength $west_pins] - 1) / $::track_pitch)}]
if {$west_step < 2} {
    utl::error FLW 961 "pins: the west edge is too short for [llength $west_pins] pins"
}
set y [on_track $west_top]
foreach name $west_pins {
    place_pin -pin_name $name -layer M4 -location [list $west_x $y] \
        -pin_size [list $::pin_length 0.024]
    set y [expr {$y - $west_step * $::track_pitch}]
}

# ---------------------------------------------------------------------------
# East edge
# ---------------------------------------------------------------------------

# Each scan_out pin faces the scan_out pin of u_part7 on the same M4 track.
for {set chain 0} {$chain < 8} {incr chain} {
    set mterm [$part_master findMTerm "scan_out\[$chain\]"]
    if {$mterm eq "NULL"} {
        utl::error FLW 962 "pins: eq_part has no scan_out\[$chain\]"
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set y [expr {$part_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list $east_x [on_track $y]] \
        -pin_size [list $::pin_length 0.024]
}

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
    utl::error FLW 963 "pins: [llength $unplaced] ports without a place: [lrange $unplaced 0 9]"
}
