# ===========================================================================
# abstract.tcl : eq_part LEF and timing view of one corner
# ===========================================================================

# Each corner runs in an openroad session of its own. With several corners
# loaded, write_timing_model gives the fast view the slow clock-to-output.

set corner   $::env(EQ_ABSTRACT_CORNER)
set odb_file $::env(EQ_ABSTRACT_ODB)
set out_dir  $::env(EQ_ABSTRACT_DIR)

switch -- $corner {
    SS      { set role slow }
    TT      { set role typical }
    FF      { set role fast }
    default { utl::error FLW 940 "abstract: unknown corner '$corner'" }
}
set ::env(SIGNOFF_ROLE) $role

# ---------------------------------------------------------------------------
# Libraries of this corner only
# ---------------------------------------------------------------------------

set lib_dir $::env(LIB_DIR)
set libs {}
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            utl::error FLW 941 "abstract: [llength $found] $family $vt $corner libraries in $lib_dir"
        }
        lappend libs {*}$found
    }
}

# The SRAM views exist only at typical and serve every corner.
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_32x46} {
    if {![file exists $lib_dir/$macro.lib]} {
        utl::error FLW 942 "abstract: no $lib_dir/$macro.lib"
    }
    lappend libs $lib_dir/$macro.lib
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $libs {
    read_liberty $lib
}

# ---------------------------------------------------------------------------
# Partition database and constraints
# ---------------------------------------------------------------------------

if {![file exists $odb_file]} {
    utl::error FLW 943 "abstract: no partition database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

# The views carry no driving cell, so that the top times its own drivers.
# write_timing_model leaves the SDC's derates out of the arcs, and the top
# derates eq_part as a cell.
unset -nocomplain ::env(EQ_PART_DRIVER)
read_sdc constraints/eq_part.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as far as the source stage allows: extracted after routing,
# estimated from placement, none from the floorplan.
set stage [lindex [split [file tail $odb_file] _] 0]
set spef  [file rootname $odb_file].spef
if {$stage >= 5 && [file exists $spef]} {
    read_spef $spef
} elseif {$stage >= 3} {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set lib_file $out_dir/eq_part_$corner.lib
write_timing_model -library_name eq_part_$corner -cell_name eq_part $lib_file

# Before its tree is built, the partition's clock net is one unbuffered net
# of about 3,000 sinks, and the model gives it 1.1 to 8.4 ns of insertion
# and 0.5 pF at the pin, which the top then reads as a macro clock tree
# delay. Such a view keeps an ideal clock: the clock tree paths are dropped
# and the clock pin takes the input capacitance of one clock buffer.
if {$stage < 4} {
    set handle [open $lib_file]
    set liberty [read $handle]
    close $handle

    set tree_path [join {
        {\n      timing\(\) \{}
        {\n        timing_sense : positive_unate;}
        {\n        timing_type : (?:min|max)_clock_tree_path;}
        {\n        cell_rise\(scalar\) \{\n          values\("[^"]*"\);\n        \}}
        {\n        cell_fall\(scalar\) \{\n          values\("[^"]*"\);\n        \}}
        {\n      \}}
    } ""]
    set removed [regsub -all $tree_path $liberty "" liberty]
    set buffer_cap [get_property [lindex [get_lib_pins */BUFx4_ASAP7_75t_L/A] 0] capacitance]
    set pins [regsub -all {(pin\("clk_core"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[\d.]+} \
        $liberty "\\1[format %.4f $buffer_cap]" liberty]
    if {$removed != 2 || $pins != 1} {
        utl::error FLW 952 "abstract: $removed clock tree paths and $pins clock pins found in $lib_file"
    }

    set handle [open $lib_file w]
    puts -nonewline $handle $liberty
    close $handle
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/eq_part.lef
}

# ---------------------------------------------------------------------------
# View checks
# ---------------------------------------------------------------------------

set signal_ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$term getName]
    }
}

set handle [open $lib_file]
set liberty [read $handle]
close $handle
set missing {}
foreach port $signal_ports {
    if {![regexp "pin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $port]\"?\\s*\\)" $liberty]} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    utl::error FLW 944 "abstract: [llength $missing] ports missing from $lib_file: [lrange $missing 0 9]"
}

if {$corner eq "SS"} {
    set handle [open $out_dir/eq_part.lef]
    set lef [read $handle]
    close $handle

    # Supply pins must stand on M6 alone, for the top's M7 straps.
    foreach supply {VDD VSS} {
        if {![regexp "PIN $supply\\s.*?\\sEND $supply\\s" $lef pin_text]} {
            utl::error FLW 945 "abstract: no $supply pin in eq_part.lef"
        }
        set layers [lsort -unique [regexp -all -inline {LAYER \S+} $pin_text]]
        if {$layers ne {{LAYER M6}}} {
            utl::error FLW 946 "abstract: $supply pin on [join $layers {, }], only M6 expected"
        }
    }

    if {![regexp {\sOBS\s.*?\sEND\s} $lef obs_text]} {
        utl::error FLW 947 "abstract: eq_part.lef has no obstruction"
    }
    foreach layer {M1 M2 M3 M4 M5 M6} {
        if {![regexp "LAYER $layer\\s" $obs_text]} {
            utl::error FLW 948 "abstract: no $layer obstruction in eq_part.lef"
        }
    }
    if {[regexp {LAYER M[789]\s} $obs_text]} {
        utl::error FLW 949 "abstract: eq_part.lef obstructs a layer above M6"
    }

    set lef_pins [regexp -all -inline {\n\s*PIN (\S+)} $lef]
    if {[llength $lef_pins] / 2 != [llength $signal_ports] + 2} {
        utl::error FLW 950 "abstract: eq_part.lef has [expr {[llength $lef_pins] / 2}] pins, [expr {[llength $signal_ports] + 2}] expected"
    }
}

utl::info FLW 951 "abstract: $corner view of [file tail $odb_file] written, [llength $signal_ports] signal ports"
