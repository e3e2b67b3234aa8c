# ===========================================================================
# check_floorplan.tcl : placed partition against its floorplan and scan plan
# ===========================================================================

# Usage, from the project root:
#   EQ_CONFIG=flow/eq_part/config.mk EQ_ODB=.../3_place.odb \
#   EQ_SYNTH_STAT=.../synth_stat.txt openroad -no_init -exit scripts/check_floorplan.tcl

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}

foreach name {EQ_CONFIG EQ_ODB EQ_SYNTH_STAT} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "check_floorplan: $name does not name a file"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

set settings [dict create]
set config [open $::env(EQ_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

foreach key {CORE_AREA MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
             EQ_EVEN_BANK EQ_ODD_BANK EQ_HISTORY_CHANNEL EQ_SCAN_CHAINS} {
    if {![dict exists $settings $key]} {
        puts "check_floorplan: $key is not set in $::env(EQ_CONFIG)"
        exit 1
    }
}

# Targets of the specification and the plan.
set target_utilization 0.54
set utilization_margin 0.01
set side_pin_space     15.0
set top_layer          M6

read_db $::env(EQ_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

lassign [dict get $settings CORE_AREA] lx ly ux uy
if {abs($lx - $core_lx) > 0.01 || abs($ly - $core_ly) > 0.01 ||
    abs($ux - $core_ux) > 0.01 || abs($uy - $core_uy) > 0.01} {
    fail "core ($core_lx $core_ly $core_ux $core_uy) differs from CORE_AREA ($lx $ly $ux $uy)"
} else {
    pass "core matches CORE_AREA"
}

# Standard-cell area of the synthesized netlist: the top module's area less
# the macros that yosys counts by their Liberty area.
set stat [open $::env(EQ_SYNTH_STAT)]
set stat_text [read $stat]
close $stat
set hierarchy [string range $stat_text [string first "=== design hierarchy ===" $stat_text] end]
if {![regexp {Chip area for top module '\\\w+': ([0-9.]+)} $stat_text -> synth_area] ||
    $hierarchy eq ""} {
    puts "check_floorplan: no design hierarchy and chip area in $::env(EQ_SYNTH_STAT)"
    exit 1
}
set macro_lib_area 0.0
foreach {-> area} [regexp -all -inline -line {^\s+\d+\s+([0-9.E+]+)\s+fake\w+$} $hierarchy] {
    set macro_lib_area [expr {$macro_lib_area + $area}]
}

set macro_area  0.0
set cell_area   0.0
set macros      {}
set cells       {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set unplaced 0
foreach inst [concat $macros $cells] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}

set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set start_utilization [expr {($synth_area - $macro_lib_area + $macro_area) / $core_area}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]

if {abs($start_utilization - $target_utilization) > $utilization_margin} {
    fail [format "start utilization %.1f%%, target %.0f%%" \
        [expr {100 * $start_utilization}] [expr {100 * $target_utilization}]]
} else {
    pass [format "start utilization %.1f%% of %.0f um2 (target %.0f%%)" \
        [expr {100 * $start_utilization}] $core_area [expr {100 * $target_utilization}]]
}
puts [format "info placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {100 * $placed_utilization}] $cell_area $macro_area]

# ---------------------------------------------------------------------------
# Macros by role
# ---------------------------------------------------------------------------

set placement_failures [llength $failures]
set even_bank {}
set odd_bank  {}
set energy    {}
set history   {}
foreach inst $macros {
    set name [$inst getName]
    switch -- [[$inst getMaster] getName] {
        fakeram7_128x64 {
            if {[string match [dict get $settings EQ_EVEN_BANK] $name]} {
                lappend even_bank $inst
            } elseif {[string match [dict get $settings EQ_ODD_BANK] $name]} {
                lappend odd_bank $inst
            } else {
                fail "tap macro $name is in neither bank"
            }
        }
        fakeregfile_128x64 { lappend energy $inst }
        fakeregfile_32x46  { lappend history $inst }
        default            { fail "unexpected macro $name" }
    }
}
foreach {group expected} {even_bank 2 odd_bank 2 energy 1 history 3} {
    if {[llength [set $group]] != $expected} {
        fail "[llength [set $group]] macros in $group, $expected expected"
    }
}

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach inst $even_bank {
    lassign [box_um $inst] x1 y1 x2 y2
    if {[$inst getOrient] ne "MY" || abs($x1 - $core_lx) > 0.01} {
        fail "even bank [$inst getName] is [$inst getOrient] at x $x1, not MY on the west edge"
    }
}
foreach inst $odd_bank {
    lassign [box_um $inst] x1 y1 x2 y2
    if {[$inst getOrient] ne "R0" || abs($x2 - $core_ux) > 0.01} {
        fail "odd bank [$inst getName] is [$inst getOrient] ending at x $x2, not R0 on the east edge"
    }
}
set odd_top 0.0
foreach inst $odd_bank {
    set odd_top [expr {max($odd_top, [lindex [box_um $inst] 3])}]
}
foreach inst $energy {
    lassign [box_um $inst] x1 y1 x2 y2
    if {[$inst getOrient] ne "R0" || abs($x2 - $core_ux) > 0.01 || $y1 < $odd_top} {
        fail "energy file [$inst getName] is not R0 on the east edge north of the odd bank"
    }
}
set middle [expr {($core_lx + $core_ux) / 2.0}]
set history_y {}
foreach inst $history {
    lassign [box_um $inst] x1 y1 x2 y2
    lappend history_y $y1
    if {[$inst getOrient] ne "R0" || $core_uy - $y2 > 5.0 || abs(($x1 + $x2) / 2.0 - $middle) > 0.25 * ($core_ux - $core_lx)} {
        fail "history file [$inst getName] is not R0 near the middle of the north edge"
    }
}
if {[llength [lsort -unique -real $history_y]] > 1} {
    fail "history files are not side by side"
}
if {[llength $failures] == $placement_failures} {
    pass "macro sides and orientations"
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# No standard cell within the row halo of a macro, nor in the channel in
# front of a history file's pins.
set halo_x  [dict get $settings MACRO_ROWS_HALO_X]
set halo_y  [dict get $settings MACRO_ROWS_HALO_Y]
set channel [dict get $settings EQ_HISTORY_CHANNEL]
set zones {}
foreach inst $macros {
    lassign [box_um $inst] x1 y1 x2 y2
    lappend zones [list [$inst getName] [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] \
        [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
}
foreach inst $history {
    lassign [box_um $inst] x1 y1 x2 y2
    lappend zones [list "channel of [$inst getName]" [expr {$x1 - $channel}] $y1 $x1 $y2]
}
set intruders 0
foreach inst $cells {
    lassign [box_um $inst] x1 y1 x2 y2
    foreach zone $zones {
        lassign $zone zone_name zx1 zy1 zx2 zy2
        if {$x1 < $zx2 - 0.001 && $zx1 + 0.001 < $x2 && $y1 < $zy2 - 0.001 && $zy1 + 0.001 < $y2} {
            if {$intruders < 5} {
                fail "[$inst getName] lies in the keep-out of $zone_name"
            }
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells in macro keep-outs"
} else {
    pass "macro keep-outs and history channels free of cells"
}

# Free length of each side edge, without macros that reach within one halo.
foreach {side edge_x} [list west $core_lx east $core_ux] {
    set covered {}
    foreach inst $macros {
        lassign [box_um $inst] x1 y1 x2 y2
        if {abs($x1 - $edge_x) < $halo_x + 0.01 || abs($x2 - $edge_x) < $halo_x + 0.01} {
            lappend covered [list [expr {$y1 - $halo_y}] [expr {$y2 + $halo_y}]]
        }
    }
    set free 0.0
    set cursor $core_ly
    foreach span [lsort -real -index 0 $covered] {
        lassign $span start end
        set free [expr {max($free, $start - $cursor)}]
        set cursor [expr {max($cursor, $end)}]
    }
    set free [expr {max($free, $core_uy - $cursor)}]
    if {$free < $side_pin_space} {
        fail [format "%s edge keeps %.1f um free of macros, %.0f um needed" $side $free $side_pin_space]
    } else {
        pass [format "%s edge keeps %.1f um free of macros" $side $free]
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

set sides {
    north {clk_core rst_n in_valid in_beat* in_zone* in_frac* in_first in_sample*}
    south {out_valid out_sample*}
    west  {part_id* test_mode scan_en cmd_in* ret_out* scan_in*}
    east  {cmd_out* ret_in* scan_out*}
}
set pin_y [dict create]
set misplaced 0
set counted 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set pins [$term getBPins]
    if {$side eq "" || [llength $pins] == 0} {
        fail "port $name has no side or no pin"
        incr misplaced
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set bx1 [um [$box xMin]]
    set by1 [um [$box yMin]]
    set bx2 [um [$box xMax]]
    set by2 [um [$box yMax]]
    set on_side [switch -- $side {
        north { expr {abs($by2 - $die_uy) < 0.001} }
        south { expr {abs($by1 - $die_ly) < 0.001} }
        west  { expr {abs($bx1 - $die_lx) < 0.001} }
        east  { expr {abs($bx2 - $die_ux) < 0.001} }
    }]
    set want_layer [expr {$side in {west east} ? "M4" : "M5"}]
    if {!$on_side || $layer ne $want_layer} {
        if {$misplaced < 5} {
            fail "port $name is on $layer at ($bx1, $by1), not on the $side edge on $want_layer"
        }
        incr misplaced
    }
    dict set pin_y $name [expr {($by1 + $by2) / 2.0}]
    incr counted
}
if {$misplaced == 0} {
    pass "$counted ports on their edges"
}

set clock_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set clock_x   [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
if {abs($clock_x - ($die_lx + $die_ux) / 2.0) > 1.0} {
    fail "clk_core is not at the middle of the north edge"
}

# East pins face the west pins of the next partition.
set unaligned 0
foreach {west east width} {cmd_in cmd_out 48 ret_out ret_in 66 scan_in scan_out 8} {
    for {set bit 0} {$bit < $width} {incr bit} {
        set west_name "$west\[$bit\]"
        set east_name "$east\[$bit\]"
        if {![dict exists $pin_y $west_name] || ![dict exists $pin_y $east_name] ||
            abs([dict get $pin_y $west_name] - [dict get $pin_y $east_name]) > 0.001} {
            incr unaligned
        }
    }
}
if {$unaligned} {
    fail "$unaligned chain and scan pin pairs do not line up across the partition"
} else {
    pass "122 chain and scan pin pairs line up west to east"
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_flops [dict create]
set plain 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops are not scan flops"
}
if {[dict size $scan_flops] == 0} {
    fail "no scan flops"
} else {
    pass "[dict size $scan_flops] scan flops, $plain other flops"
}

# The loads of a net seen through repeaters: SI pins and output ports.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^BUF} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$out getNet]]
                }
            }
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            lappend found [list port $term]
        }
    }
    return $found
}

set chains [dict get $settings EQ_SCAN_CHAINS]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set loads [chain_loads [$term getNet]]
    set length 0
    set ended ""
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
        set inst [lindex $loads 0 1]
        set name [$inst getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            fail "chain $chain reaches $name twice or off the scan flops"
            break
        }
        dict set scan_flops $name 1
        incr length
        set qn [[$inst findITerm QN] getNet]
        if {$qn eq "NULL"} {
            break
        }
        set loads [chain_loads $qn]
        set ports [lsearch -all -inline -index 0 $loads port]
        set loads [lsearch -all -inline -index 0 $loads flop]
        if {[llength $ports]} {
            set ended [[lindex $ports 0 1] getName]
            break
        }
    }
    if {$ended ne "scan_out\[$chain\]"} {
        fail "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}
if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths differ by more than one: $lengths"
}
if {$unchained == 0 && [llength $lengths] == $chains} {
    pass "$chains chains of [join $lengths {, }] flops"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the partition routes on M1 to $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
if {$above} {
    fail "$above pin or wire shapes above $top_layer"
} else {
    pass "pins, grid and wires on M1 to $top_layer"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_floorplan: FAIL ([llength $failures] findings)"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
