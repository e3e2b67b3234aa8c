# ===========================================================================
# export.tcl : netlists, abstract, cell kinds and scan chains
# ===========================================================================

foreach name {EQ_HANDOFF_LEVEL EQ_HANDOFF_ODB EQ_HANDOFF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1420 "export: $name is not set"
    }
}
set level    $::env(EQ_HANDOFF_LEVEL)
set odb_file $::env(EQ_HANDOFF_ODB)
set out_dir  $::env(EQ_HANDOFF_DIR)

if {![file isfile $odb_file]} {
    utl::error FLW 1421 "export: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    utl::error FLW 1422 "export: $odb_file holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# Fill, decap and tap cells have no signal pin and stay out of the timing
# netlist. The LVS netlist keeps every instance, since the decap cells hold
# devices that an extraction of the GDS finds.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/netlist/$level.v
write_verilog -include_pwr_gnd $out_dir/netlist/$level.pg.v

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

set lef_file $out_dir/lef/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set handle [open $lef_file]
set lef    [read $handle]
close $handle

set signal_ports 0
set supply_ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_ports [$term getName]
    } else {
        incr signal_ports
    }
}
set lef_pins [llength [regexp -all -inline {\n\s*PIN \S+} $lef]]
if {$lef_pins != $signal_ports + [llength $supply_ports]} {
    utl::error FLW 1423 "export: $lef_file has $lef_pins pins, [expr {$signal_ports + [llength $supply_ports]}] expected"
}

# Layers of each supply pin and of the obstructions, for the report.
foreach supply $supply_ports {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> body]} {
        utl::error FLW 1424 "export: no PIN $supply in $lef_file"
    }
    set layers {}
    set layer ""
    foreach line [split $body \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            continue
        }
        if {[regexp {^\s*RECT } $line]} {
            dict incr layers $layer
        }
    }
    if {![dict size $layers]} {
        utl::error FLW 1425 "export: PIN $supply in $lef_file has no shape"
    }
    set counts {}
    dict for {layer count} $layers {
        lappend counts "$layer $count"
    }
    puts "== lef supply $supply [join $counts {, }]"
}
if {[regexp {\n  OBS\n(.*?)\n  END\n} $lef -> body]} {
    puts "== lef obstruction [lsort -unique [regexp -all -inline {LAYER \S+} $body]]"
} else {
    puts "== lef obstruction none"
}
set signal_text [regsub {\n  OBS\n.*} $lef "\n"]
foreach supply $supply_ports {
    regsub "\n  PIN $supply\n.*?\n  END $supply\n" $signal_text "\n" signal_text
}
set signal_layers [lsort -unique [regexp -all -inline {LAYER M\d+} $signal_text]]
puts "== lef signal_pins $signal_ports on [join $signal_layers {, }]"

# ---------------------------------------------------------------------------
# Placed cells by kind
# ---------------------------------------------------------------------------

# The kind follows the master, and for buffers the name prefix that the
# flow's tools and the project's own scripts give the instances they add.
set kind_order {
    logic             "logic from synthesis"
    scan_flop         "scan flops"
    other_flop        "other flops and latches"
    clock_gate        "clock gates"
    clock_tree        "clock tree buffers and inverters"
    hold              "hold delay cells"
    repair            "repair buffers"
    port_buffer       "port buffers"
    tie               "tie cells"
    unknown           "other, name not recognised"
    macro             "macros and partitions (aside)"
    fill              "fill and decap (aside)"
    tap               "tap cells (aside)"
}
set name_kinds {
    {^(clkbuf|clkload|clkinv|delaybuf|clock_|cts_|eco_clkbuf|eco_skew)}                     clock_tree
    {^(hold|eco_link)}                                                                       hold
    {^(input|output)[0-9]+$|^scan_(in|out)_buffer|^scan_port_buffer}                         port_buffer
    {^(wire|load_slew|max_cap|max_length|fanout|place|rebuffer|split|clone|gate_clone|eco_slew)} repair
    {^_[0-9]+_$|\$}                                                                          logic
}

set counts {}
set areas  {}
set unknown_names {}
foreach {kind label} $kind_order {
    dict set counts $kind 0
    dict set areas  $kind 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    regsub {^.*[^\\]/} [$inst getName] {} leaf
    set kind ""
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[regexp {^ICG} $master_name]} {
        set kind clock_gate
    } elseif {[regexp {^TIE(HI|LO)} $master_name]} {
        set kind tie
    } elseif {[regexp {^SDF} $master_name]} {
        set kind scan_flop
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
        set kind other_flop
    } else {
        foreach {pattern name_kind} $name_kinds {
            if {[regexp $pattern $leaf]} {
                set kind $name_kind
                break
            }
        }
    }
    if {$kind eq ""} {
        set kind unknown
        if {[llength $unknown_names] < 5} {
            lappend unknown_names "[$inst getName] ($master_name)"
        }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cells_file $out_dir/reports/cells_$level.txt
set handle [open $cells_file w]
puts $handle "Placed instances of $level by kind, from [file tail [file dirname $odb_file]]/[file tail $odb_file]."
puts $handle ""
puts $handle [format "%-36s %9s %12s" kind cells "area um2"]
set total 0
set total_area 0.0
foreach {kind label} $kind_order {
    if {$kind eq "macro"} {
        puts $handle [format "%-36s %9d %12.1f" "standard cells" $total $total_area]
        puts $handle ""
    }
    set count [dict get $counts $kind]
    set area  [dict get $areas $kind]
    puts $handle [format "%-36s %9d %12.1f" $label $count $area]
    if {$kind ni {macro fill tap}} {
        incr total $count
        set total_area [expr {$total_area + $area}]
    }
}
if {[llength $unknown_names]} {
    puts $handle ""
    puts $handle "Examples of names not recognised: [join $unknown_names {, }]"
}
close $handle
puts "== cells $total standard cells, [dict get $counts unknown] not recognised"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# A chain is followed from its scan input port through buffers and
# inverters to the next SI pin, partition scan input or scan output port.
# Exactly one of those must be found at every step.
proc is_repeater {master_name} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc next_stop {net} {
    set stops     {}
    set inversion 0
    set pending   [list [list $net 0]]
    set seen      {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [regexp {^scan_(apb_)?out} [$term getName]]} {
                lappend stops [list port [$term getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock] && [regexp {^scan_in} $pin]} {
                lappend stops [list block $iterm $inverted]
            } elseif {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
                lappend stops [list flop $inst $inverted]
            } elseif {[is_repeater [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    set flip [regexp {^(INV|CKINV)} [$master getName]]
                    lappend pending [list $output [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return $stops
}

# Clock of a register pin, traced back through repeaters and clock gates
# to a port.
proc clock_of {iterm} {
    global clock_cache
    set net [$iterm getNet]
    set path {}
    set found ""
    while {$found eq ""} {
        if {$net eq "NULL"} {
            set found "none"
            break
        }
        if {[info exists clock_cache([$net getName])]} {
            set found $clock_cache([$net getName])
            break
        }
        lappend path [$net getName]
        set terms [$net getBTerms]
        if {[llength $terms]} {
            set found [[lindex $terms 0] getName]
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set found "none"
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set found "unknown"
        }
    }
    foreach name $path {
        set clock_cache($name) $found
    }
    return $found
}

set chain_file $out_dir/logs/scan_$level.tsv
set handle [open $chain_file w]
puts $handle "scan_in\tscan_out\tclocks\tflops\tinversions\tpartitions"
set on_chains 0
set chain_inputs {}
foreach term [$block getBTerms] {
    if {[$term getIoType] eq "INPUT" && [regexp {^scan_(apb_)?in} [$term getName]]} {
        lappend chain_inputs [$term getName]
    }
}
foreach name [lsort -dictionary $chain_inputs] {
    set net        [[$block findBTerm $name] getNet]
    set flops      0
    set inversions 0
    set clocks     {}
    set blocks     {}
    set end        ""
    while {$end eq ""} {
        if {$net eq "NULL"} {
            utl::error FLW 1426 "export: chain from $name stops at an unconnected pin after $flops flops"
        }
        set stops [next_stop $net]
        if {[llength $stops] != 1} {
            utl::error FLW 1427 "export: chain from $name reaches [llength $stops] next stops after $flops flops: [lrange $stops 0 3]"
        }
        lassign [lindex $stops 0] kind object inverted
        set inversions [expr {$inversions + $inverted}]
        switch -- $kind {
            port {
                set end $object
            }
            flop {
                incr flops
                dict set clocks [clock_of [$object findITerm CLK]] 1
                # SDFH drives only QN, so every flop inverts.
                incr inversions
                set net [[$object findITerm QN] getNet]
            }
            block {
                set inst [$object getInst]
                set out_pin [regsub {^scan_in} [[$object getMTerm] getName] scan_out]
                lappend blocks "[$inst getName]:[[$object getMTerm] getName]"
                dict set clocks [clock_of [$inst findITerm clk_core]] 1
                set net [[$inst findITerm $out_pin] getNet]
            }
        }
    }
    incr on_chains $flops
    puts $handle [join [list $name $end [join [dict keys $clocks] ,] $flops $inversions [join $blocks ,]] \t]
}
close $handle

set scan_flops [dict get $counts scan_flop]
puts "== scan $on_chains of $scan_flops scan flops on chains"
utl::info FLW 1428 "export: $level netlists, abstract, cell kinds and scan chains written"
