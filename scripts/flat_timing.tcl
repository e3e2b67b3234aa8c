# ===========================================================================
# flat_timing.tcl : flat timing of the top and its partitions
# ===========================================================================

# Run in sta, one corner and one mode a session, from the project root.
# Run in openroad, the script only writes the netlist and a placement
# estimate of the parasitics of a top database that has no extraction yet.

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing: $name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "flat_timing: no file $path"
    }
    return $path
}

proc read_cell_libraries {corner} {
    set lib_dir [require LIB_DIR]
    foreach vt {LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
            if {[llength $found] != 1} {
                error "flat_timing: [llength $found] $family $vt $corner libraries in $lib_dir"
            }
            read_liberty [lindex $found 0]
        }
    }
    set macro_dir $lib_dir
    if {[info exists ::env(EQ_MACRO_LIB_DIR)] && $::env(EQ_MACRO_LIB_DIR) ne ""} {
        set macro_dir $::env(EQ_MACRO_LIB_DIR)
    }
    foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_32x46} {
        read_liberty [require_file $macro_dir/$macro.lib]
    }
}

# ---------------------------------------------------------------------------
# Placement estimate of the top (openroad)
# ---------------------------------------------------------------------------

if {[info commands ord::get_db] ne ""} {
    set odb_file     [require_file [require EQ_TOP_ODB]]
    set netlist_file [require EQ_TOP_NETLIST]
    set spef_file    [require EQ_TOP_SPEF]
    set view_file    [require_file [require EQ_PART_VIEWS]/eq_part_SS.lib]
    require PLATFORM_DIR

    read_cell_libraries SS
    read_liberty $view_file
    read_db $odb_file
    set block [ord::get_db_block]

    # Same wire models as the top's stage reports before routing.
    source flow/slough_eq/layer_rc.tcl
    set clock_layer M6
    if {[info exists ::env(EQ_CLOCK_RC_LAYER)]} {
        set clock_layer $::env(EQ_CLOCK_RC_LAYER)
    }
    set_wire_rc -clock -layer $clock_layer

    # Where a port buffer's core-side net carries the port's name, Verilog
    # shows the buffer driving the port and the port itself unconnected.
    # Both nets are renamed in this session only, so that the netlist
    # matches the database.
    set renamed 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        set net  [$block findNet $name]
        if {$net ne "NULL" && $net ne [$term getNet]} {
            $net rename "[regsub -all {[\[\]]} $name _]buffered"
            [$term getNet] rename $name
            incr renamed
        }
    }
    if {$renamed} {
        puts "flat_timing: WARNING $renamed nets named after ports they do not connect to, renamed for this estimate"
    }

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
                lappend physical [$master getName]
            }
        }
    }

    file mkdir [file dirname $spef_file] [file dirname $netlist_file]
    estimate_parasitics -placement -spef_file $spef_file
    write_verilog -remove_cells $physical $netlist_file
    puts "flat_timing: wrote $netlist_file and $spef_file, placement estimate of $odb_file"
    exit 0
}

# ---------------------------------------------------------------------------
# Session settings (sta)
# ---------------------------------------------------------------------------

set corner [require EQ_FLAT_CORNER]
set mode   [require EQ_FLAT_MODE]
switch -- $corner {
    SS      { set ::env(SIGNOFF_ROLE) slow }
    TT      { set ::env(SIGNOFF_ROLE) typical }
    FF      { set ::env(SIGNOFF_ROLE) fast }
    default { error "flat_timing: unknown corner '$corner'" }
}
if {$mode ni {func shift}} {
    error "flat_timing: unknown mode '$mode'"
}

set top_netlist    [require_file [require EQ_TOP_NETLIST]]
set top_spef       [require_file [require EQ_TOP_SPEF]]
set part_netlist   [require_file [require EQ_PART_NETLIST]]
set part_spef      [require_file [require EQ_PART_SPEF]]
set sdc_file       [require_file constraints/slough_eq.$mode.sdc]
set out_dir        [require EQ_FLAT_OUT]
set top_parasitics extracted
if {[info exists ::env(EQ_TOP_PARASITICS)]} {
    set top_parasitics $::env(EQ_TOP_PARASITICS)
}
if {$top_parasitics ni {extracted estimate}} {
    error "flat_timing: EQ_TOP_PARASITICS must be extracted or estimate"
}
file mkdir $out_dir
set session ${corner}_$mode
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

puts "== flat_timing $corner $mode"
puts "top:        $top_netlist, $top_spef ($top_parasitics)"
puts "partitions: $part_netlist, $part_spef with -path for each of [join $partitions {, }]"

# ---------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ---------------------------------------------------------------------------

read_cell_libraries $corner
read_verilog $top_netlist
read_verilog $part_netlist
link_design slough_eq

set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == eq_part" *] {get_full_name $cell}]]
if {$found ne $partitions} {
    error "flat_timing: eq_part instances are '$found', not $partitions"
}
foreach partition $partitions {
    if {[llength [get_cells -quiet $partition/*]] == 0} {
        error "flat_timing: $partition is empty after linking"
    }
}

read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $part_spef
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# in shift every gated register would go untimed. The gates' own SE pins
# are set to 0 instead, which leaves the clock arc's delay as it is.
if {$mode eq "shift"} {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
    set gate_enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
    if {[llength $gate_enables]} {
        set_case_analysis 0 $gate_enables
    }
    puts "shift: SE held at 0 on [llength $gate_enables] clock gates so that their registers are clocked"
}

# ---------------------------------------------------------------------------
# Parasitic annotation
# ---------------------------------------------------------------------------

# A driver whose pin drives nothing (clock load cells, unread macro
# outputs, unused input ports) has no parasitics to annotate and is left
# out. Every other unannotated or partly annotated driver fails.
set annotation_file $out_dir/annotation_$session.txt
report_parasitic_annotation -report_unannotated > $annotation_file

set handle [open $annotation_file]
set section ""
set unannotated {}
set partial     {}
while {[gets $handle line] >= 0} {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section whole
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
        if {$section eq "whole"} {
            lappend unannotated $name
        } elseif {$section eq "partial"} {
            lappend partial $name
        }
    }
}
close $handle
if {$section eq ""} {
    error "flat_timing: no annotation summary in $annotation_file"
}

set dangling 0
set missing  {}
foreach name $unannotated {
    set object [get_ports -quiet $name]
    if {$object eq ""} {
        set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
        error "flat_timing: unannotated driver $name is neither a port nor a pin"
    }
    set loads [lmap load [get_fanout -from $object -flat -pin_levels 1] {get_full_name $load}]
    if {[llength [lsearch -all -inline -not -exact $loads [get_full_name $object]]] == 0} {
        incr dangling
    } else {
        lappend missing $name
    }
}
puts [format "parasitics: %d drivers unannotated, %d partly annotated, %d dangling drivers left out" \
    [llength $missing] [llength $partial] $dangling]
foreach name [lrange [concat $missing $partial] 0 19] {
    puts "  not annotated: $name"
}

# ---------------------------------------------------------------------------
# Constraint checks
# ---------------------------------------------------------------------------

# An input without set_input_delay passes when a set_max_delay bound
# times its paths, as the SDCs do for the asynchronous resets. Every other
# warning of check_setup fails.
set setup_file $out_dir/check_setup_$session.txt
check_setup -verbose > $setup_file
set handle [open $setup_file]
set setup_lines [split [string trim [read $handle]] "\n"]
close $handle

set problems {}
set bounded  {}
set warning  ""
foreach line $setup_lines {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^\S} $line]} {
        set warning $line
        if {![regexp {input ports missing set_input_delay} $warning]} {
            lappend problems $warning
        }
    } elseif {[regexp {input ports missing set_input_delay} $warning]} {
        set port [get_ports [string trim $line]]
        if {[llength [find_timing_paths -from $port -path_delay max]]} {
            lappend bounded [string trim $line]
        } else {
            lappend problems "[string trim $line] has no input delay and no bound"
        }
    } elseif {[llength $problems] < 40} {
        lappend problems "  [string trim $line]"
    }
}
set constraints_clean [expr {[llength $problems] == 0}]
puts "check_setup: [expr {$constraints_clean ? "clean" : "problems found"}]"
if {[llength $bounded]} {
    puts "  inputs bounded by set_max_delay alone: [join $bounded {, }]"
}
foreach line [lrange $problems 0 19] {
    puts "  $line"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

puts "== slack $corner $mode"
puts "SRAM views are typical-only at every corner, so slack on paths through the SRAMs is an estimate."
if {$top_parasitics eq "estimate"} {
    puts "Top parasitics are a placement estimate, so every figure of this session is an estimate."
}
set negative 0
set untimed  0
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-6} {
        puts [format "%-5s no timed path" $check]
        incr untimed
        continue
    }
    set total  [sta::total_negative_slack_cmd $side]
    set count  [sta::endpoint_violation_count $side]
    puts [format "%-5s wns %9.1f ps  tns %11.1f ps  failing endpoints %6d" \
        $check [expr {$worst * 1e12}] [expr {$total * 1e12}] $count]
    if {$worst < 0.0} {
        incr negative
    }
}

puts "== worst paths $corner $mode"
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input} -digits 1

# ---------------------------------------------------------------------------
# Clock arrivals for the skew check
# ---------------------------------------------------------------------------

# Early and late arrival of the rising edge at every clk_core register
# clock pin, at each partition's clock pin, and the launch and capture
# registers of every path through a partition port.
if {[info exists ::env(EQ_FLAT_ARRIVALS)] && $::env(EQ_FLAT_ARRIVALS) ne ""} {
    set arrival_file $::env(EQ_FLAT_ARRIVALS)
    file delete $arrival_file

    proc arrival {pin} {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL" || $path eq ""} {
                error "flat_timing: no clock arrival at [get_full_name $pin]"
            }
            lappend times [format %.2f [expr {[$path arrival] * 1e12}]]
        }
        return $times
    }

    proc level {name} {
        if {[regexp {^(u_part[0-7])/} $name -> partition]} {
            return $partition
        }
        return top
    }

    set handle [open $arrival_file.partial w]
    puts $handle "corner $corner"
    puts $handle "mode $mode"
    puts $handle "parasitics top $top_parasitics partitions extracted"

    set clock_of [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set name [get_full_name $pin]
        dict set clock_of [get_full_name [$pin instance]] $name
        puts $handle "register [level $name] $name [join [arrival $pin] { }]"
    }

    foreach partition $partitions {
        set loads [get_fanout -from [get_pins $partition/clk_core] -flat -pin_levels 1]
        set loads [lsearch -all -inline -not -exact [lmap load $loads {get_full_name $load}] $partition/clk_core]
        if {[llength $loads] == 0} {
            error "flat_timing: $partition/clk_core drives nothing inside the partition"
        }
        foreach load $loads {
            puts $handle "partition_pin $partition $load [join [arrival [get_pins $load]] { }]"
        }
    }

    set pairs [dict create]
    foreach partition $partitions {
        foreach port [get_pins $partition/*] {
            if {[get_full_name $port] eq "$partition/clk_core"} {
                continue
            }
            set launches {}
            foreach start [get_fanin -to $port -flat -startpoints_only] {
                set name [get_full_name $start]
                if {[dict exists $clock_of [get_full_name [$start instance]]]} {
                    lappend launches $name
                }
            }
            if {[llength $launches] == 0} {
                continue
            }
            set captures {}
            foreach end [get_fanout -from $port -flat -endpoints_only] {
                set owner [get_full_name [$end instance]]
                if {[dict exists $clock_of $owner]} {
                    lappend captures [dict get $clock_of $owner]
                }
            }
            foreach launch $launches {
                foreach capture $captures {
                    if {[level $launch] ne [level $capture]} {
                        dict set pairs "$launch $capture" 1
                    }
                }
            }
        }
    }
    foreach pair [dict keys $pairs] {
        puts $handle "pair $pair"
    }
    puts $handle "end"
    close $handle
    file rename -force $arrival_file.partial $arrival_file
    puts "arrivals: [dict size $clock_of] clk_core registers, [dict size $pairs] register pairs across partition ports, in $arrival_file"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set findings {}
if {$negative} {
    lappend findings "negative slack"
}
if {$untimed} {
    lappend findings "no timed path for $untimed checks"
}
if {[llength $missing] || [llength $partial]} {
    lappend findings "[expr {[llength $missing] + [llength $partial]}] nets not annotated"
}
if {!$constraints_clean} {
    lappend findings "check_setup problems"
}
if {[llength $findings]} {
    puts "flat_timing $corner $mode: FAIL ([join $findings {, }])"
    exit 1
}
puts "flat_timing $corner $mode: PASS"
exit 0
