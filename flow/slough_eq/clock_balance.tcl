# ===========================================================================
# clock_balance.tcl : delay chains that level clk_core sink arrivals
# ===========================================================================

# The tree builder left the top's own registers 800 to 985 ps from the clock
# port at SS (run r06, first tree), the latest at the far ends of the thin
# strips, where the branches run as long repeated wires. Registers on port
# paths must lie within 50 ps of their mean, and registers that talk across
# a partition edge within 100 ps of each other. Sinks can only be made later
# here, so every sink net is delayed to the latest one by a chain of clock
# buffers ahead of its loads. A partition's clock pin counts with the
# insertion that its view gives.

set balance_corner slow
set drive_cell     $::env(EQ_BALANCE_DRIVE_CELL)
set chain_cell     $::env(EQ_BALANCE_CHAIN_CELL)
set step           $::env(EQ_BALANCE_STEP_PS)
set block          [ord::get_db_block]
set dbu            [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Partition insertion from the view
# ---------------------------------------------------------------------------

set handle  [open $::env(EQ_TIMING_VIEWS)/eq_part_SS.lib]
set liberty [read $handle]
close $handle
set found [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $liberty]
if {[llength $found] != 2} {
    utl::error FLW 1130 "clock_balance: no clock tree path in the partition's SS view"
}
set part_insertion [lindex $found 1]

# ---------------------------------------------------------------------------
# Sinks by net
# ---------------------------------------------------------------------------

proc sink_groups {part_insertion} {
    set groups [dict create]
    foreach reg [all_registers -clock clk_core -edge_triggered] {
        set inst [sta::sta_to_db_inst $reg]
        if {[[$inst getMaster] getName] eq "eq_part"} {
            set pin    [get_pins -of_objects $reg -filter "lib_pin_name == clk_core"]
            set offset $part_insertion
        } else {
            set pin    [get_pins -of_objects $reg -filter "is_register_clock"]
            set offset 0.0
        }
        if {[llength $pin] != 1} {
            utl::error FLW 1131 "clock_balance: [get_full_name $reg] has [llength $pin] clock pins"
        }
        set arrival [expr {[get_property $pin arrival_max_rise] + $offset}]
        set net     [get_full_name [get_nets -of_objects $pin]]
        dict lappend groups $net [list $pin $arrival]
    }
    return $groups
}

proc group_mean {members} {
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [lindex $member 1]}]
    }
    return [expr {$sum / [llength $members]}]
}

proc sink_centre {members dbu} {
    set x 0.0
    set y 0.0
    foreach member $members {
        set box [[sta::sta_to_db_pin [lindex $member 0]] getBBox]
        set px  [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set py  [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $members]
    return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Each pass adds the whole stages that still fit under the latest mean at
# the longest step, so that no net overshoots, and the next pass tops up
# from the retimed arrivals.
set inserted 0
set target   0.0
foreach pass {1 2 3} {
    set groups [sink_groups $part_insertion]
    if {$pass == 1} {
        dict for {net members} $groups {
            set target [expr {max($target, [group_mean $members])}]
        }
        utl::info FLW 1132 [format "clock_balance: %d sink nets, latest mean %.1f ps" [dict size $groups] $target]
    }
    set added 0
    dict for {net members} $groups {
        set stages [expr {int(floor(($target - [group_mean $members]) / $step))}]
        if {$stages < 1} {
            continue
        }
        set loads {}
        foreach member $members {
            lappend loads [lindex $member 0]
        }
        set location [sink_centre $members $dbu]
        set buffer [insert_buffer -buffer_cell $drive_cell -load_pins $loads -location $location \
                        -buffer_name clock_balance_ -net_name clock_balance_net_]
        for {set stage 1} {$stage < $stages} {incr stage} {
            set input  [get_pins [get_full_name $buffer]/A]
            set buffer [insert_buffer -buffer_cell $chain_cell -load_pins $input -location $location \
                            -buffer_name clock_balance_ -net_name clock_balance_net_]
        }
        incr inserted $stages
        incr added $stages
    }
    estimate_parasitics -placement
    utl::info FLW 1133 "clock_balance: pass $pass added $added buffers"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set lowest  1e9
set highest -1e9
dict for {net members} [sink_groups $part_insertion] {
    foreach member $members {
        set lowest  [expr {min($lowest, [lindex $member 1])}]
        set highest [expr {max($highest, [lindex $member 1])}]
    }
}
utl::info FLW 1134 [format "clock_balance: %d buffers, sink arrival %.1f to %.1f ps against %.1f" \
    $inserted $lowest $highest $target]
dict for {net members} [sink_groups $part_insertion] {
    set mean [group_mean $members]
    if {abs($mean - $target) > $step} {
        utl::warn FLW 1135 [format "clock_balance: %s (%d sinks) at %.1f ps" $net [llength $members] $mean]
    }
}
