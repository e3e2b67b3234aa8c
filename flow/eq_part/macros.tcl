# ===========================================================================
# macros.tcl : partition macro placement from the data flow
# ===========================================================================

# Lane samples enter at the north edge and results leave at the south edge.
# The history register files sit below the lane pins, the tap banks stand
# on the side edges level with the interpolators between them, and the
# energy register file takes the north-east corner. The south part of both
# side edges stays free for the chain and scan pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ---------------------------------------------------------------------------
# Macros by master and hierarchy
# ---------------------------------------------------------------------------

set even_bank {}
set odd_bank  {}
set energy    {}
set history   {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    switch -- [$master getName] {
        fakeram7_128x64 {
            if {[string match $::env(EQ_EVEN_BANK) $name]} {
                lappend even_bank $inst
            } elseif {[string match $::env(EQ_ODD_BANK) $name]} {
                lappend odd_bank $inst
            } else {
                utl::error FLW 921 "macros: tap macro $name is in neither bank"
            }
        }
        fakeregfile_128x64 { lappend energy $inst }
        fakeregfile_32x46  { lappend history $inst }
        default {
            utl::error FLW 922 "macros: unexpected macro $name ([$master getName])"
        }
    }
}

foreach {group expected} {even_bank 2 odd_bank 2 energy 1 history 3} {
    if {[llength [set $group]] != $expected} {
        utl::error FLW 923 "macros: [llength [set $group]] macros in $group, $expected expected"
    }
}

# Bit order within a wrapper follows the instance name (gen_bank[0] first).
set sort_by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set even_bank [lsort -command $sort_by_name $even_bank]
set odd_bank  [lsort -command $sort_by_name $odd_bank]
set history   [lsort -command $sort_by_name $history]

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

set tap_width    [expr {[[[lindex $even_bank 0] getMaster] getWidth] / double($dbu)}]
set tap_height   [expr {[[[lindex $even_bank 0] getMaster] getHeight] / double($dbu)}]
set energy_width [expr {[[[lindex $energy 0] getMaster] getWidth] / double($dbu)}]
set energy_height [expr {[[[lindex $energy 0] getMaster] getHeight] / double($dbu)}]
set history_width  [expr {[[[lindex $history 0] getMaster] getWidth] / double($dbu)}]
set history_height [expr {[[[lindex $history 0] getMaster] getHeight] / double($dbu)}]

set halo_y  $::env(MACRO_ROWS_HALO_Y)
set channel $::env(EQ_HISTORY_CHANNEL)

# North gap for the lane pins' input registers, and the gap between the
# energy register file and the odd bank below it.
set north_gap   3.0
set stack_gap   [expr {2 * $halo_y}]
set pin_zone    15.0

# ---------------------------------------------------------------------------
# Energy register file, north-east corner, pins facing west
# ---------------------------------------------------------------------------

set energy_x [expr {$core_ux - $energy_width}]
set energy_y [expr {$core_uy - $north_gap - $energy_height}]
place_macro -macro_name [[lindex $energy 0] getName] \
    -location [list $energy_x $energy_y] -orientation R0

# ---------------------------------------------------------------------------
# Tap banks, flush with the side edges, pins facing the core
# ---------------------------------------------------------------------------

# Both banks stand at the same height, right below the energy register file,
# so that the interpolators between them see equal wires from each bank.
# The two macros of a bank are kept apart by the same gap: rd_out[0] lies on
# the bottom edge, and against an abutting macro its M4 access breaks the
# spacing rule.
set bank_top    [expr {$energy_y - $stack_gap}]
set bank_pitch  [expr {$tap_height + $stack_gap}]
set bank_bottom [expr {$bank_top - $tap_height - $bank_pitch}]
if {$bank_bottom - $core_ly < $pin_zone + $halo_y} {
    utl::error FLW 924 "macros: the outline leaves [format %.1f [expr {$bank_bottom - $core_ly}]] um below the tap banks, $pin_zone um are needed for the chain pins"
}

foreach inst $even_bank row {0 1} {
    place_macro -macro_name [$inst getName] \
        -location [list $core_lx [expr {$bank_bottom + $row * $bank_pitch}]] -orientation MY
}
foreach inst $odd_bank row {0 1} {
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$core_ux - $tap_width}] [expr {$bank_bottom + $row * $bank_pitch}]] -orientation R0
}

# ---------------------------------------------------------------------------
# History register files, north middle, each behind its own channel
# ---------------------------------------------------------------------------

# The pins are on the west face, so each file is preceded by a cell-free
# channel for their escape. The rows there end at the halo with an endcap,
# which must stay outside the blockage or detailed placement rejects it.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set endcap_width [expr {[$tap_master getWidth] / double($dbu)}]
set halo_x    $::env(MACRO_ROWS_HALO_X)
set pitch     [expr {$channel + $history_width}]
set history_x [expr {($core_lx + $core_ux) / 2.0 - 1.5 * $pitch + $channel}]
set history_y [expr {$core_uy - $north_gap - $history_height}]

foreach inst $history slot {0 1 2} {
    set x [expr {$history_x + $slot * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $history_y] -orientation R0
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($channel * $dbu)}] [$box yMin] \
        [expr {[$box xMin] - round(($halo_x + $endcap_width) * $dbu)}] [$box yMax]
}

# ---------------------------------------------------------------------------
# Fix
# ---------------------------------------------------------------------------

foreach inst [concat $even_bank $odd_bank $energy $history] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    utl::info FLW 925 [format "macros: %-40s %-18s %5s at (%.3f, %.3f)" \
        [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
