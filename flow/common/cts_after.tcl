# ===========================================================================
# cts_after.tcl : delay chains, macro clocks, constraints, repair
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Delay chains of the latency balancing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] delay_chains.tcl]

# ---------------------------------------------------------------------------
# Leaves of each macro clock net
# ---------------------------------------------------------------------------

# The tree builder kept the original net between the clock source and the
# first buffer. Its leaves are the nets that the buffers below it drive
# and that reach a register clock pin. A gate or an inverter ends the walk,
# so every leaf has the polarity and gating of the original net.
proc clock_leaves {root} {
    set leaves  {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

proc input_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return NULL
}

# ---------------------------------------------------------------------------
# Macro clock pins on the register tree
# ---------------------------------------------------------------------------

# A macro clock pin loads 25 fF, too much for a register leaf. Each macro
# gets a buffer of its own beside its clock pins. These buffers hang on one
# branch buffer, driven from the net two levels above the register leaf
# nearest the macros' center, so that the macros stand at the leaf level of
# the register tree without loading its upper nets.
if {![info exists ::macro_clock_pins] || [llength $::macro_clock_pins] == 0} {
    utl::error FLW 973 "cts_after: no macro clock pins were recorded before the tree"
}

set db            [ord::get_db]
set macro_master  [$db findMaster $::env(EQ_MACRO_CLOCK_CELL)]
set branch_master [$db findMaster $::env(EQ_MACRO_BRANCH_CELL)]
if {$macro_master eq "NULL" || $branch_master eq "NULL"} {
    utl::error FLW 977 "cts_after: no $::env(EQ_MACRO_CLOCK_CELL) or $::env(EQ_MACRO_BRANCH_CELL) in the libraries"
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap  [expr {round(4.0 * $dbu)}]

set groups [dict create]
foreach record $::macro_clock_pins {
    lassign $record inst_name pin_name net_name
    dict lappend groups [list $inst_name $net_name] $pin_name
}

# Macro buffers by original clock net
set branches [dict create]
dict for {key pin_names} $groups {
    lassign $key inst_name net_name
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
    if {!$found} {
        utl::error FLW 978 "cts_after: $inst_name/[lindex $pin_names 0] has no shape"
    }

    # The buffer goes just outside the macro, level with its clock pins.
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap - [$macro_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    set x [expr {max([$core xMin], min([$core xMax] - [$macro_master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$macro_master getHeight], $pin_y))}]

    set name   "clock_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
    set buffer [odb::dbInst_create $block $macro_master $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend branches $net_name [list $buffer $pin_x $pin_y]
}

# One branch a clock net
dict for {net_name members} $branches {
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
        utl::error FLW 974 "cts_after: clock net $net_name is gone"
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign $member buffer pin_x pin_y
        incr sum_x $pin_x
        incr sum_y $pin_y
    }
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]

    set best ""
    set best_distance 0
    foreach leaf [clock_leaves $root] {
        lassign [driver_location $leaf] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 975 "cts_after: no register leaf on $net_name"
    }
    set source [input_net $best]
    if {$source ne "NULL" && $source ne $root && [input_net $source] ne "NULL"} {
        set source [input_net $source]
    }
    if {$source eq "NULL"} {
        utl::error FLW 979 "cts_after: no net above the leaf [$best getName]"
    }

    set name   "clock_macro_branch_[regsub -all {[^A-Za-z0-9]+} $net_name _]"
    set branch [odb::dbInst_create $block $branch_master $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$branch findITerm A] connect $source
    [$branch findITerm Y] connect $net
    foreach member $members {
        [[lindex $member 0] findITerm A] connect $net
    }
    $branch setLocation \
        [expr {max([$core xMin], min([$core xMax] - [$branch_master getWidth], $center_x))}] \
        [expr {max([$core yMin], min([$core yMax] - [$branch_master getHeight], $center_y))}]
    $branch setPlacementStatus PLACED
    utl::info FLW 976 [format "cts_after: %d macro clock buffers on %s, from %s" \
        [llength $members] $name [$source getName]]
}
detailed_placement

# ---------------------------------------------------------------------------
# Long clock nets split
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_split.tcl]

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# now. The flow's SDC path is no longer in SDC_FILE at this stage.
set ::clock_tree_built 1
source $::env(EQ_FLOW_SDC)
set_wire_rc -clock -layer $::env(EQ_CLOCK_RC_LAYER)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Setup repair, then hold with the delay cells (hold_repair.tcl)
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper -setup
hold_pass
detailed_placement
estimate_parasitics -placement

# Setup again on the legal placement with the slow corner's derates: the
# delay cells cost up to 90 ps each at SS. Legalizing and sizing change the
# delay cells' loads, so their drivers are checked again after it (run
# r21 left 11 delay cells over 90 ps of slew at SS without this).
repair_timing_helper -setup
drive_heavy_loads
detailed_placement
estimate_parasitics -placement

# The buffers after delay cells add delay to paths that the setup repair
# has just passed (release 1.3's RTL left the partition's reset register
# 14.3 ps short at SS), so setup is repaired once more.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
joint_check "the clock tree stage"

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts "== timing after the tree"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "setup failing endpoints [sta::endpoint_violation_count max]"
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "hold failing endpoints [sta::endpoint_violation_count min]"
foreach scene {slow fast} {
    puts "== worst endpoints at $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5 -digits 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5 -digits 1
}
puts "== clock"
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
