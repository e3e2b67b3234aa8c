# ===========================================================================
# floorplan.tcl : partition row and regions of the top's own logic
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set part_x0    $::env(EQ_PART_X0)
set part_y     $::env(EQ_PART_Y)
set part_pitch $::env(EQ_PART_PITCH)
set channel    $::env(EQ_CHANNEL)

# ---------------------------------------------------------------------------
# Partitions, west to east in R0
# ---------------------------------------------------------------------------

set parts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] ne "eq_part" || ![regexp {^u_part([0-7])$} [$inst getName] -> index]} {
        utl::error FLW 970 "floorplan: unexpected macro [$inst getName] ([$master getName])"
    }
    lappend parts [list $index $inst]
}
set parts [lsort -integer -index 0 $parts]
if {[llength $parts] != 8 || [lsearch -exact -index 0 $parts 0] != 0 || [lindex $parts end 0] != 7} {
    utl::error FLW 971 "floorplan: [llength $parts] partitions found, u_part0 to u_part7 expected"
}

set part_master [[lindex $parts 0 1] getMaster]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set part_top    [expr {$part_y + $part_height}]

# The origin and pitch are multiples of the 48 nm M4 and M5 pitch, so the
# partition pins stand on the top's tracks.
foreach item $parts {
    lassign $item index inst
    set x [expr {$part_x0 + $index * $part_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

if {$part_x0 + 7 * $part_pitch + $part_width > $die_ux || $part_top > $die_uy} {
    utl::error FLW 972 "floorplan: the partition row does not fit the die"
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Members stay inside their region during global placement, and other
# cells may share it, since port and repair buffers join no region and
# still belong next to their pins and registers.
proc add_region {name box members} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {[llength $members] == 0} {
        utl::error FLW 973 "floorplan: region $name has no members"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box lx ly ux uy
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    utl::info FLW 974 [format "floorplan: region %-14s %4d cells in (%.2f %.2f) (%.2f %.2f)" \
        $name [llength $members] $lx $ly $ux $uy]
}

proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# West column: register file, crossing, depth-zone timing, update engine,
# both reset synchronizers and the second reset stage, whose loads are
# nearly all in the column.
set column_units {u_regs u_cfg_sync u_depth u_update u_core_rst_sync u_apb_rst_sync}
add_region west_column [list 0 0 $part_x0 $die_uy] \
    [concat [insts_matching "^([join $column_units |])/"] [insts_matching {^core_rst_n\$}]]

# Stream controller above the channel between u_part3 and u_part4. The
# first reset distribution stage drives all eight partitions, so it goes
# there too, halfway along the row.
set middle [expr {$part_x0 + 3 * $part_pitch + $part_width + $channel / 2.0}]
add_region stream_ctl [list [expr {$middle - 10.0}] $part_top [expr {$middle + 10.0}] $die_uy] \
    [concat [insts_matching {^u_stream_ctl/}] [insts_matching {^core_rst_stage1_n}]]

# Lane j registers at both ends of the channel between u_part(2j) and
# u_part(2j+1): 12 input bits at the north end, 16 output bits at the south.
# Each box overhangs both partitions into the strip and reaches into the
# channel. Bus bits keep the netlist's escaped brackets in instance names.
set overhang 4.0
set reach    10.0
for {set lane 0} {$lane < 4} {incr lane} {
    set lx [expr {$part_x0 + 2 * $lane * $part_pitch + $part_width - $overhang}]
    set ux [expr {$lx + $channel + 2 * $overhang}]

    set inputs {}
    foreach inst [insts_matching {^u_stream_io/in_data_q\\?\[}] {
        regexp {in_data_q\\?\[(\d+)} [$inst getName] -> bit
        if {$bit / 12 == $lane} {
            lappend inputs $inst
        }
    }
    add_region lane${lane}_in [list $lx [expr {$part_top - $reach}] $ux $die_uy] $inputs

    set outputs {}
    foreach inst [insts_matching {^u_stream_io/out_data\\?\[}] {
        regexp {out_data\\?\[(\d+)} [$inst getName] -> bit
        if {$bit / 16 == $lane} {
            lappend outputs $inst
        }
    }
    add_region lane${lane}_out [list $lx 0 $ux [expr {$part_y + $reach}]] $outputs
}
