# ===========================================================================
# cts_before.tcl : clock wire model and root buffers of the top
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Trunk wires run on M6 and M7. The platform's clock wire estimate is
# about three times their resistance, and the tree builder sizes its
# buffers from this model.
set_wire_rc -clock -layer $::env(EQ_CLOCK_RC_LAYER)

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eq_part"} {
        continue
    }
    set pin [$inst findITerm clk_core]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 1100 "cts_before: [$inst getName]/clk_core has no net"
    }
    lappend partitions [$inst getName]
}
if {[llength $partitions] != 8} {
    utl::error FLW 1101 "cts_before: [llength $partitions] eq_part instances, 8 expected"
}

set views $::env(EQ_TIMING_VIEWS)
set handle [open $views/eq_part_SS.lib]
set liberty [read $handle]
close $handle
set insertion [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $liberty]
if {[llength $insertion] == 2} {
    utl::info FLW 1102 [format "cts_before: partition insertion at SS %.1f ps from %s" [lindex $insertion 1] $views]
} else {
    utl::warn FLW 1103 "cts_before: $views/eq_part_SS.lib has no clock tree path, so the partitions are balanced as ideal sinks"
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Synthesis maps every gate to ICGx1, which gave 146 ps of slew at the
# first buffer of the 740-register shadow tree. Each gate takes the
# stronger cell, which has the same pins.
set gate_master [$db findMaster $::env(EQ_CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
    utl::error FLW 1107 "cts_before: no $::env(EQ_CLOCK_GATE_CELL) in the libraries"
}
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
if {$gates == 0} {
    utl::error FLW 1108 "cts_before: no clock gate found"
}
utl::info FLW 1109 "cts_before: $gates clock gates now $::env(EQ_CLOCK_GATE_CELL)"

# ---------------------------------------------------------------------------
# Root buffer at each clock port
# ---------------------------------------------------------------------------

# A buffer right at the west edge keeps the port driver's load to one
# input, so the tree starts from a sharp edge instead of a long root wire.
set root_master [$db findMaster $::env(EQ_CLOCK_ROOT_CELL)]
if {$root_master eq "NULL"} {
    utl::error FLW 1104 "cts_before: no $::env(EQ_CLOCK_ROOT_CELL) in the libraries"
}
set core [$block getCoreArea]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $port]]
        set net  [$term getNet]
        if {$net eq "NULL"} {
            utl::error FLW 1105 "cts_before: clock port [$term getName] has no net"
        }
        set box [$term getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [$root_master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$root_master getHeight], ([$box yMin] + [$box yMax]) / 2))}]

        set buffer [odb::dbInst_create $block $root_master "clock_root_[$term getName]"]
        set tree   [odb::dbNet_create $block "[$term getName]_root"]
        $tree setSigType CLOCK
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $tree
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tree
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        utl::info FLW 1106 [format "cts_before: %s buffered at (%.1f, %.1f)" \
            [$term getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
detailed_placement

# ---------------------------------------------------------------------------
# Trunk and branches
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]

# ---------------------------------------------------------------------------
# Tree builder
# ---------------------------------------------------------------------------

# Every level of both clocks is built above, and the tree builder would
# buffer the taps and gates again. The flow's stage calls it in any case,
# so for this stage the command only reports.
rename clock_tree_synthesis eq_tree_builder
proc clock_tree_synthesis {args} {
    utl::info FLW 1189 "cts_before: every clock level is built by clock_branches.tcl, the tree builder does not run"
}
