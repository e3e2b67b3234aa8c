# ===========================================================================
# eco.tcl : slew, clock slew and hold repair on the routed top
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] sdc_modes.tcl]

proc pin_slew {pin} {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
        }
    }
    return $slew
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Nets from each clock port through tree buffers and clock gates, as the
# clock checks walk them.
proc clock_nets {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set pending [list [[$block findBTerm [get_full_name $port]] getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                dict set found $net 1
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set inst   [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set output NULL
                    if {[regexp {^BUF} $master]} {
                        set output [[$inst findITerm Y] getNet]
                    } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                        set output [[$inst findITerm GCLK] getNet]
                    }
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Signal pins over a slew threshold, as {net pin slew}, on the clock
# network or on all other nets.
proc slew_misses {threshold clock} {
    set clocked [dict create]
    foreach net [clock_nets] {
        dict set clocked $net 1
    }
    set nets [expr {$clock ? [dict keys $clocked] : [[ord::get_db_block] getNets]}]
    set misses {}
    foreach net $nets {
        if {!$clock && ([dict exists $clocked $net] || [$net isSpecial])} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            set slew [pin_slew [iterm_pin $iterm]]
            if {$slew > $threshold} {
                lappend misses [list $net $iterm $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 2 $misses]
}

proc report_slews {label threshold clock} {
    set misses [slew_misses $threshold $clock]
    set worst ""
    if {[llength $misses]} {
        lassign [lindex $misses 0] net iterm slew
        set worst [format ", worst %.1f ps at %s" $slew [get_full_name [iterm_pin $iterm]]]
    }
    puts [format "%-6s pins over %.0f ps: %d%s" $label $threshold [llength $misses] $worst]
}

proc report_figures {title} {
    puts "== $title"
    foreach corner $::env(CORNERS) {
        puts [format "%-5s setup wns %8.1f ps  tns %10.1f ps   hold wns %8.1f ps  tns %10.1f ps" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    puts [format "failing endpoints: setup %d, hold %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc report_slew_figures {} {
    global data_slew_limit clock_slew_limit
    report_slews data  $data_slew_limit  0
    report_slews clock $clock_slew_limit 1
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc inside {node box} {
    lassign $node x y
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

proc along {x y first second} {
    set a [expr {abs([lindex $first 0] - $x) + abs([lindex $first 1] - $y)}]
    set b [expr {abs([lindex $second 0] - $x) + abs([lindex $second 1] - $y)}]
    expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}
}

# Shortest routed distance from the driver to every point of a net's own
# wire, as {distance previous}. Points are {x y layer}. The router's paths
# meet at shared points and at points inside another path's segment.
proc route_tree {net driver_box} {
    set segments {}
    set path   [odb::dbWirePath]
    set shape  [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
        set point [$path cget -point]
        set from  [list [$point getX] [$point getY] [[$path cget -layer] getName]]
        while {[$walker getNextShape $shape]} {
            set point [$shape cget -point]
            set to    [list [$point getX] [$point getY] [[$shape cget -layer] getName]]
            if {$to ne $from} {
                lappend segments [list $from $to]
            }
            set from $to
        }
    }

    set points [dict create]
    foreach segment $segments {
        foreach point $segment {
            dict set points $point 1
        }
    }
    set edges [dict create]
    foreach segment $segments {
        lassign $segment from to
        lassign $from x1 y1 layer
        lassign $to   x2 y2 other
        set cuts [list $from $to]
        if {$layer eq $other} {
            dict for {point -} $points {
                lassign $point x y point_layer
                if {$point_layer eq $layer && $point ne $from && $point ne $to &&
                    $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                    lappend cuts $point
                }
            }
            set cuts [lsort -command [list along $x1 $y1] $cuts]
        }
        foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }

    set distance [dict create]
    set previous [dict create]
    set pending  [dict create]
    dict for {point -} $edges {
        if {[inside $point $driver_box]} {
            dict set distance $point 0
            dict set pending  $point 0
        }
    }
    while {[dict size $pending]} {
        set best ""
        dict for {point value} $pending {
            if {$best eq "" || $value < $best_value} {
                set best       $point
                set best_value $value
            }
        }
        dict unset pending $best
        foreach item [dict get $edges $best] {
            lassign $item next length
            set value [expr {$best_value + $length}]
            if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
                dict set distance $next $value
                dict set previous $next $best
                dict set pending  $next $value
            }
        }
    }
    return [list $distance $previous]
}

# The wire point nearest the driver inside a pin's box.
proc pin_point {distance box} {
    set found ""
    dict for {point value} $distance {
        if {[inside $point $box] && ($found eq "" || $value < [dict get $distance $found])} {
            set found $point
        }
    }
    return $found
}

# Splits a routed net into equal lengths along its own wire, towards its
# worst load, with one buffer at each cut. Every load beyond a cut moves to
# that cut's buffer. Returns the number of buffers, 0 for a net that is
# shorter than the given length or has a pin off its wire.
proc split_route {net worst_iterm worst_slew target minimum_um master prefix} {
    global dbu
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    lassign [route_tree $net [$driver getBBox]] distance previous

    set load_points [dict create]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        set point [pin_point $distance [$iterm getBBox]]
        if {$point eq ""} {
            utl::warn FLW 1201 "eco: [get_full_name [iterm_pin $iterm]] is off the wire of [$net getName]"
            return 0
        }
        dict set load_points $iterm $point
    }
    set end    [dict get $load_points $worst_iterm]
    set length [dict get $distance $end]
    if {$length < $minimum_um * $dbu} {
        return 0
    }

    set chain [list $end]
    while {[dict exists $previous [lindex $chain 0]]} {
        set chain [linsert $chain 0 [dict get $previous [lindex $chain 0]]]
    }
    set upstream [dict create]
    dict for {iterm point} $load_points {
        set points [dict create $point 1]
        while {[dict exists $previous $point]} {
            set point [dict get $previous $point]
            dict set points $point 1
        }
        dict set upstream $iterm $points
    }

    # Wire delay grows with the square of the length.
    set cuts  [expr {max(1, int(ceil(sqrt($worst_slew / $target))) - 1)}]
    set moved [dict create]
    set next_input ""
    for {set cut $cuts} {$cut >= 1} {incr cut -1} {
        set at [expr {$length * $cut / double($cuts + 1)}]
        foreach near [lrange $chain 0 end-1] far [lrange $chain 1 end] {
            if {[dict get $distance $far] >= $at} {
                break
            }
        }
        set share [expr {($at - [dict get $distance $near]) / max(1.0, [dict get $distance $far] - [dict get $distance $near])}]
        set x [expr {([lindex $near 0] + $share * ([lindex $far 0] - [lindex $near 0])) / double($dbu)}]
        set y [expr {([lindex $near 1] + $share * ([lindex $far 1] - [lindex $near 1])) / double($dbu)}]

        set loads {}
        dict for {iterm points} $upstream {
            if {![dict exists $moved $iterm] && [dict exists $points $far]} {
                dict set moved $iterm 1
                lappend loads [iterm_pin $iterm]
            }
        }
        if {$next_input ne ""} {
            lappend loads $next_input
        }
        set buffer [insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
                        -buffer_name $prefix -net_name ${prefix}_net]
        set next_input [get_pins [get_full_name $buffer]/A]
    }
    return $cuts
}

proc user_time {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Worst slack at a pin for each corner, in ps.
proc corner_slacks {pin side} {
    set slacks [dict create]
    foreach corner $::env(CORNERS) {
        set ends [find_timing_paths -to $pin -path_delay $side -scenes $corner]
        dict set slacks $corner [expr {[llength $ends] ? [user_time [[lindex $ends 0] slack]] : 1e6}]
    }
    return $slacks
}

# Clock arrival at a pin for each corner, midway between early and late.
proc corner_arrivals {pin} {
    set arrivals [dict create]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner seconds} [lindex [dict values $times] 0] {
        dict set arrivals $corner [user_time $seconds]
    }
    return $arrivals
}

# The smaller of hold and setup slack over all corners once the clock pin
# arrives earlier by the given time at each corner.
proc skew_score {hold setup earlier} {
    set score 1e6
    dict for {corner shift} $earlier {
        set score [expr {min($score, [dict get $hold $corner] + $shift, [dict get $setup $corner] - $shift)}]
    }
    return $score
}

# A register whose hold miss no delay cell can mend without a setup miss
# takes its clock from higher up its own buffer chain, through a new tree
# buffer beside that net's driver, so that the longer wire hangs on the new
# buffer. The choice leaves the most slack on both sides, counting the new
# buffer as one more stage like the register's own last one. No clock gate
# is passed.
proc skew_register {data_pin ratio reach_um master} {
    global dbu
    set inst  [sta::sta_to_db_inst [$data_pin instance]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    set hold  [corner_slacks $data_pin min]
    set setup [corner_slacks $data_pin max]
    set worst_hold  [tcl::mathfunc::min {*}[dict values $hold]]
    set worst_setup [tcl::mathfunc::min {*}[dict values $setup]]
    if {$worst_hold >= 0 || $worst_setup >= -$ratio * $worst_hold} {
        return 0
    }

    set at_clock [corner_arrivals [iterm_pin $clock]]
    lassign [$inst getLocation] x y
    set stage      ""
    set best       ""
    set best_score $worst_hold
    set net [$clock getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $reach_um * $dbu} {
            break
        }
        set at_input [corner_arrivals [iterm_pin $input]]
        if {$stage eq ""} {
            set stage [dict map {corner time} $at_input {expr {[dict get $at_clock $corner] - $time}}]
        }
        set earlier [dict map {corner time} $at_input {
            expr {[dict get $at_clock $corner] - $time - [dict get $stage $corner]}
        }]
        set net   [$input getNet]
        set score [skew_score $hold $setup $earlier]
        if {$score > $best_score} {
            set best       $net
            set best_at    [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
            set best_score $score
        }
    }
    if {$best eq ""} {
        return 0
    }
    utl::info FLW 1210 [format "eco: %s/CLK moves to %s, worst slack %.1f ps to %.1f ps" \
        [$inst getName] [$best getName] $worst_hold $best_score]
    $clock disconnect
    $clock connect $best
    insert_buffer -buffer_cell $master -load_pins [list [iterm_pin $clock]] -location $best_at \
        -buffer_name eco_skew -net_name eco_skew_net
    return 1
}

# Nets on functional paths within the given setup slack, kept unchanged
# or released.
proc hold_critical_nets {slack_ps keep} {
    global critical_nets
    if {$keep} {
        set clocked [dict create]
        foreach net [clock_nets] {
            dict set clocked $net 1
        }
        set critical_nets [dict create]
        foreach end [find_timing_paths -path_delay max -slack_max $slack_ps -group_path_count 100000 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                if {[$pin is_top_level_port]} {
                    continue
                }
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ne "NULL" && ![dict exists $clocked $net]} {
                    dict set critical_nets $net 1
                }
            }
        }
    }
    dict for {net -} $critical_nets {
        $net setDoNotTouch $keep
    }
    return [dict size $critical_nets]
}

# ---------------------------------------------------------------------------
# Database, parasitics and constraints
# ---------------------------------------------------------------------------

# Liberty timing groups on outputs, and the clock gates' SE held against
# its propagated value in shift
suppress_message STA 1212
suppress_message STA 1521
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach input [list $::env(ECO_SOURCE) $::env(ECO_SPEF)] {
    if {![file exists $input]} {
        utl::error FLW 1200 "eco: no $input"
    }
}
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One set of extraction rules serves both corners.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# The port budgets count from the mean clock arrival, so the functional SDC
# is read once the parasitics exist.
set ::clock_tree_built 1
read_func
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The specification's transition limits
set data_slew_limit  90.0
set clock_slew_limit 60.0

set cells_before [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# Figures before
# ---------------------------------------------------------------------------

report_figures "func before, extracted"
report_slew_figures
enter_shift
report_figures "shift before, extracted"
enter_func

# ---------------------------------------------------------------------------
# Clock branches on the extracted layout
# ---------------------------------------------------------------------------

# The branches are trimmed on the placement estimate, and routed their
# register groups spread over 63 ps at SS (run r13), because the legs of a
# branch couple to each other unevenly. Stages of a branch whose registers
# arrive before the partitions' take the LVT cell of the same footprint one
# at a time, from the tap back, while that brings their mean arrival at SS
# nearer the partitions'. The cells keep their pins, so the routed wires
# and their parasitics stay, and this comes before the edits are counted.
source [file join [file dirname [info script]] clock_groups.tcl]

proc slow_mean {pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [dict get [corner_arrivals $pin] [lindex $::env(CORNERS) 0]]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc lvt_trim {name cells pins target} {
    set db    [ord::get_db]
    set start [slow_mean $pins]
    set mean  $start
    set swapped 0
    foreach inst [lreverse $cells] {
        set slow [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
        if {$slow eq "NULL" || $slow eq [$inst getMaster]} {
            continue
        }
        set fast [$inst getMaster]
        $inst swapMaster $slow
        set trial [slow_mean $pins]
        if {abs($trial - $target) >= abs($mean - $target)} {
            $inst swapMaster $fast
            break
        }
        set mean $trial
        incr swapped
    }
    utl::info FLW 1218 [format "eco: %-12s %d of %d stages LVT, %d registers from %.1f to %.1f ps" \
        $name $swapped [llength $cells] [llength $pins] $start [slow_mean $pins]]
}

proc named_cells {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    return [lsort -dictionary -index 0 [lmap inst $cells {list [$inst getName] $inst}]]
}

set tree_paths [view_tree_paths $::env(EQ_TIMING_VIEWS)/eq_part_SS.lib]
if {[llength $tree_paths] != 2} {
    utl::error FLW 1219 "eco: no clock tree paths in the partition's SS view"
}
set part_pins [get_pins -of_objects [get_cells -filter "ref_name == eq_part"] -filter "lib_pin_name == clk_core"]
set clock_target [expr {[slow_mean $part_pins] + ([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]
utl::info FLW 1220 [format "eco: partition registers at %.1f ps at SS" $clock_target]

set hub [$block findInst clock_column_hub]
set free_stage [$block findInst clock_column_free]
if {$hub eq "NULL" || $free_stage eq "NULL"} {
    utl::error FLW 1221 "eco: no column hub or free-register stage"
}
set trims [list column [lmap item [named_cells {^clock_column_([0-9]+|head|hub)$}] {lindex $item 1}] \
                [registers_below [[$hub findITerm Y] getNet]] \
                column_free [list $free_stage] [registers_below [[$free_stage findITerm Y] getNet]]]
foreach item [named_cells {^clock_branch_[0-9]+_(north|south)_1$}] {
    regexp {^clock_branch_([0-9]+)_(north|south)_1$} [lindex $item 0] -> channel side
    set stages [lmap entry [named_cells "^clock_branch_${channel}_${side}_\[0-9\]+\$"] {lindex $entry 1}]
    lappend trims ${side}_$channel $stages [registers_below [[[lindex $stages end] findITerm Y] getNet]]
}

# Sign-off holds the port registers within 50 ps of their mean, so no group
# is left more than EQ_ECO_CLOCK_SPREAD before the latest one, which only
# a faster cell could bring earlier.
set latest 0.0
foreach {name cells pins} $trims {
    set latest [expr {max($latest, [slow_mean $pins])}]
}
set clock_target [expr {max($clock_target, $latest - $::env(EQ_ECO_CLOCK_SPREAD))}]
utl::info FLW 1222 [format "eco: latest register group at %.1f ps, target %.1f ps" $latest $clock_target]
foreach {name cells pins} $trims {
    lvt_trim $name $cells $pins $clock_target
}
read_func
report_figures "func after the clock trim, extracted"

# ---------------------------------------------------------------------------
# Scan links at FF
# ---------------------------------------------------------------------------

# link_hold.tcl, whose header gives the reason, times the trimmed layout at
# FF in a session of its own, since this session's fast corner carries the
# slow corner's late derate. Each scan input that it names gets a hold cell
# with the other edits below.
set link_db  $::env(RESULTS_DIR)/6_0_trimmed.odb
set link_out $::env(RESULTS_DIR)/6_0_links.txt
write_db $link_db
file delete $link_out
exec env EQ_LINK_DB=$link_db EQ_LINK_OUT=$link_out openroad -no_init -no_splash -exit -threads 1 \
    [file join [file dirname [info script]] link_hold.tcl] >@ stdout 2>@ stderr
if {![file exists $link_out]} {
    utl::error FLW 1233 "eco: the scan-link session wrote no $link_out"
}
set handle [open $link_out]
set short_links [split [string trim [read $handle]] \n]
close $handle

# ---------------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------------

remove_fillers
set fillers [expr {$cells_before - [llength [$block getInsts]]}]

source [file join [file dirname [info script]] grt_before.tcl]
global_route -start_incremental

# Nets that the edits touch take their parasitics from the global route.
# Every other net keeps its extracted values, which are read again over
# the estimate.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# ---------------------------------------------------------------------------
# Scan port nets
# ---------------------------------------------------------------------------

# A netlist writer names a port's net after the port. Where the port sits
# on another net while a core-side net carries the port's name, the two
# nets drive one name in the netlist. The names are swapped. This comes
# after the parasitics, which the SPEF gives by name.
set renamed 0
foreach term [$block getBTerms] {
    set name [$term getName]
    set net  [$term getNet]
    if {![string match scan_* $name] || $net eq "NULL" || [$net getName] eq $name} {
        continue
    }
    set other [$block findNet $name]
    if {$other eq "NULL"} {
        continue
    }
    set core_name [$net getName]
    if {![$net rename "${core_name}_eco"] || ![$other rename $core_name] || ![$net rename $name]} {
        utl::error FLW 1203 "eco: cannot swap the names of $name and $core_name"
    }
    incr renamed
}
utl::info FLW 1204 "eco: $renamed scan port nets renamed"

# ---------------------------------------------------------------------------
# State before the edits
# ---------------------------------------------------------------------------

# Objects are kept by name, since a removed object's handle can come back
# on a new one.
set old_masters [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set old_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set old_pins [$net getName] [net_pins $net]
    }
}

# ---------------------------------------------------------------------------
# Scan links
# ---------------------------------------------------------------------------

# insert_buffer -location crashes in the placer's search for a legal site
# until the placer has read the rows, which check_placement does.
check_placement

# Each scan input that link_hold.tcl named gets a hold cell beside it,
# which drives that input alone. A scan input is timed in shift alone, so
# the cell costs no functional path.
set link_cell [lindex $::env(EQ_HOLD_CELLS) 0]
unset_dont_use $link_cell
set link_cells 0
foreach line $short_links {
    set pin [get_pins [lindex $line 0]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $link_cell -load_pins $pin -location [list $x $y] \
        -buffer_name eco_link -net_name eco_link_net
    incr link_cells
}
set_dont_use $link_cell
utl::info FLW 1234 "eco: $link_cells hold cells on scan inputs under $::env(EQ_ECO_LINK_MARGIN) ps at FF"

# ---------------------------------------------------------------------------
# Data slew
# ---------------------------------------------------------------------------

# The long nets in the strips and channels are routed up to twice their
# Steiner length, much of it on M2, which the resizer's own Steiner
# estimate does not show. A net whose worst load is far along its wire gets buffers at
# equal lengths of that wire. Shorter misses are left to repair_design.
# The margin is the stage's own, wider than the flow's 20%, because the
# routed slews in the west column read up to 45% over this session's
# estimate in the first runs of the stage.
set slew_margin    35
set data_target    [expr {$data_slew_limit * (1.0 - $slew_margin / 100.0)}]
set data_buffer    BUFx12f_ASAP7_75t_SL
set route_split_um 40.0


set data_buffers 0
set seen [dict create]
foreach miss [slew_misses $data_target 0] {
    lassign $miss net iterm slew
    if {[dict exists $seen $net] || ![$iterm isInputSignal]} {
        continue
    }
    dict set seen $net 1
    incr data_buffers [split_route $net $iterm $slew $data_target $route_split_um $data_buffer eco_slew]
}
utl::info FLW 1205 "eco: $data_buffers buffers on long data nets"

# The resizer swaps a hold cell for a buffer of the same function to mend
# its slew, and gives up its delay: on r11 that left ten clk_apb hold
# misses at FF, down to -24.4 ps. Such a cell gets its hold master back.
# Held with set_dont_touch instead, a hold cell stops the resizer's
# buffering ahead of it (RSZ-3006).
set hold_masters [dict create]
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        dict set hold_masters [$inst getName] [$inst getMaster]
    }
}

# Registers and clock gates keep their masters. A resized register moves
# its clock pin, and its tap's net is routed again: in run r15 the new
# route of one tap put a register 18.8 ps after the tap, with a clock pin
# slew of 57.7 ps and a hold miss of 0.65 ps at FF on its scan input. The
# register and clock gate cells are barred for this repair, so that the
# resizer buffers their output nets instead. Held with set_dont_touch, a
# register stops the buffering of the net that drives it (RSZ-3006).
set clock_sinks [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ ICG*"]]
set sink_masters [dict create]
foreach cell $clock_sinks {
    dict set sink_masters [get_full_name $cell] [get_property $cell ref_name]
}
set sink_cells {SDFH* DFF* DHL* DLL* ICG*}
set_dont_use $sink_cells
repair_design -slew_margin $slew_margin -verbose
unset_dont_use $sink_cells
set_dont_use $::env(DONT_USE_CELLS)
set resized_sinks 0
dict for {name master} $sink_masters {
    if {[get_property [get_cells $name] ref_name] ne $master} {
        incr resized_sinks
    }
}
if {$resized_sinks > 0} {
    utl::error FLW 1235 "eco: the slew repair resized $resized_sinks registers or clock gates"
}
utl::info FLW 1236 "eco: [dict size $sink_masters] registers and clock gates kept their masters"
set restored 0
dict for {name master} $hold_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string match HB* [[$inst getMaster] getName]]} {
        $inst swapMaster $master
        incr restored
    }
}
utl::info FLW 1217 "eco: $restored hold cells given back their master after the slew repair"

# ---------------------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------------------

# repair_design leaves clock nets alone. Each clock net with a pin over the
# target gets tree buffers along its wire. The functional SDC is read again
# afterwards, because its port delays count from the mean arrival.
set clock_target [expr {$clock_slew_limit * (1.0 - $slew_margin / 100.0)}]
set clock_buffer BUFx24_ASAP7_75t_SL

# The trunk's and branches' nets are left alone: a buffer on one side of
# the trunk delays that side's partitions and registers alone, and in run
# r10 one on the west branch put 61 of 138 port registers more than 50 ps
# from their mean.
set clock_buffers 0
set seen [dict create]
foreach miss [slew_misses $clock_slew_limit 1] {
    lassign $miss net iterm slew
    if {[dict exists $seen $net] || ![$iterm isInputSignal]} {
        continue
    }
    dict set seen $net 1
    if {[regexp {^(clk_core_root|clock_trunk_|clock_branch_|clock_column_)} [$net getName]]} {
        utl::warn FLW 1213 [format "eco: trunk net %s left at %.1f ps" [$net getName] $slew]
        continue
    }
    incr clock_buffers [split_route $net $iterm $slew $clock_target 0.0 $clock_buffer eco_clkbuf]
}
utl::info FLW 1206 "eco: $clock_buffers buffers on clock nets"
read_func

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

report_figures "func after the slew repairs, estimated"

# The timing passes judge the edited nets from the global route, whose
# estimate read setup 46 to 75 ps worse than the routed result in runs r10
# and r11 and FF hold 30 ps worse after the slew buffers. On r11, whose
# base met timing, they added 327 cells to the west column for misses
# that routing did not show, and detailed routing stopped at 353
# violations. They run only where EQ_ECO_TIMING is 1.
proc timing_passes {} {
    # Nets that the edits touch are timed from the global route, which read
    # setup at SS up to 20 ps better than the extracted layout in the first
    # runs of this stage. Setup is repaired to 20 ps, and the hold passes leave
    # 30 ps. With 30 ps for both, the setup passes sped up the port paths and
    # the strobe registers lost 30 ps more of hold.
    set setup_margin      20
    set hold_setup_margin 30

    # A hold cell adds about 1.6 times its early delay to the late path at SS.
    # Registers on port paths whose window is narrower than that get useful
    # skew first, from buffers within 40 um.
    set hold_misses {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [[$end vertex] pin]
        if {![$pin is_top_level_port]} {
            lappend hold_misses [get_full_name $pin]
        }
    }
    set skewed 0
    foreach name $hold_misses {
        incr skewed [skew_register [get_pins $name] 1.6 40.0 $::env(EQ_CLOCK_ROOT_CELL)]
    }
    utl::info FLW 1211 "eco: $skewed registers moved up their clock branch"

    unset_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -hold -setup_margin $hold_setup_margin -max_buffer_percent 60
    set_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -setup -setup_margin $setup_margin -skip_buffer_removal
    report_figures "func after repair, estimated"

    # Hold in shift
    # Signoff times shift hold on the data inputs too, where a hold cell costs
    # the functional path its setup. A hold cell adds up to about 85 ps at SS,
    # so nets on functional paths within 100 ps of failing setup stay as they
    # are in this pass.
    set kept [hold_critical_nets 100.0 1]
    utl::info FLW 1212 "eco: $kept nets on functional paths kept for the shift pass"

    # The session's fast corner carries the slow corner's late derate, which
    # overstates hold at FF by about 40 ps at this insertion, so the shift pass
    # takes no further margin. With 10 ps it hung about 700 delay cells on the
    # register file's chains.
    enter_shift
    report_figures "shift before repair, estimated"
    unset_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -hold -hold_margin 0 -setup_margin $hold_setup_margin -max_buffer_percent 60
    set_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -setup -setup_margin $setup_margin -skip_buffer_removal
    report_figures "shift after repair, estimated"
    enter_func
    hold_critical_nets 100.0 0

    # Func again
    # Setup comes last, because the session's fast corner carries the slow
    # corner's late derate, so that its hold repair overshoots at FF and takes
    # setup from the port paths at SS.
    unset_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -hold -setup_margin $hold_setup_margin -max_buffer_percent 60
    set_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -setup -setup_margin $setup_margin -skip_buffer_removal

    # The shift pass hangs hold cells on the scan outputs of the register
    # file's SDFHx1 flops, whose QN also drives logic, and routed slews there
    # reached 130 ps at SS against an estimate under 90. A last repair_design
    # pass, free to resize the hold cells, mends what the estimate shows.
    unset_dont_use $::env(EQ_HOLD_CELLS)
    repair_design -slew_margin $::slew_margin -verbose
    set_dont_use $::env(EQ_HOLD_CELLS)
    report_figures "func after the second pass, estimated"
}

if {$::env(EQ_ECO_TIMING)} {
    timing_passes
} else {
    utl::info FLW 1214 "eco: timing passes left out, EQ_ECO_TIMING is 0"
}


# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Only new and resized cells move. Every other cell is locked while the
# placer legalizes them, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------

set added   0
set resized 0
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} {
        incr added
    } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set changed [$iterm getNet] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net])} {
        dict set changed $net 1
    }
}
set removed [expr {$cells_before - $fillers + $added - [llength [$block getInsts]]}]

set unrouted 0
dict for {net -} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
utl::info FLW 1207 "eco: $added cells added, $resized resized, $removed removed, [dict size $changed] nets changed, $open_nets nets to route"

# The new hold cells crowd the west column, where the flow's own global
# route needed 17 extra rounds. What overflow is left goes to the detailed
# router, whose violations are the measure.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

report_figures "func after the edits, estimated"
report_slew_figures
enter_shift
report_figures "shift after the edits, estimated"
enter_func

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

# The router can stop at a pin without an access point (DRT-1231) on a net
# next to a moved cell that the edits did not touch. That net's wire goes
# too, and the router runs again.
set attempts 3
for {set attempt 1} {1} {incr attempt} {
    set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
    if {![catch {tee -variable route_log $route_command} message]} {
        break
    }
    set nets [dict create]
    foreach line [split $route_log \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach word [regexp -all -inline {\S+} $line] {
            set pin [get_pins -quiet $word]
            if {[llength $pin] == 1} {
                dict set nets [[sta::sta_to_db_pin $pin] getNet] 1
                break
            }
        }
    }
    if {[dict size $nets] == 0 || $attempt == $attempts} {
        utl::error FLW 1208 "eco: detailed routing stopped: $message"
    }
    dict for {net -} $nets {
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::warn FLW 1209 "eco: [dict size $nets] nets with a pin without access, routing again"
}

# The router ends after its last iteration whether or not it converged.
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
if {![file exists $drc_report]} {
    utl::error FLW 1215 "eco: no router report $drc_report"
}
set handle [open $drc_report]
set drc_count [regexp -all {violation type} [read $handle]]
close $handle
if {$drc_count > 0} {
    utl::error FLW 1216 "eco: detailed routing left $drc_count violations ($drc_report)"
}

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
