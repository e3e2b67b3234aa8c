# ===========================================================================
# cts_before.tcl : clock wire model, gates, root buffer, macro pins
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Trunk wires run on M5, whose resistance is about a third of the platform's
# clock wire estimate. The tree builder sizes its buffers from this model.
set_wire_rc -clock -layer $::env(EQ_CLOCK_RC_LAYER)

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Synthesis maps every gate to ICGx1, which cannot drive the root of a
# large gated tree. Each gate takes the stronger cell, which has the same
# pins.
set gate_master [$db findMaster $::env(EQ_CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
    utl::error FLW 960 "cts_before: no $::env(EQ_CLOCK_GATE_CELL) in the libraries"
}
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
utl::info FLW 961 "cts_before: $gates clock gates now $::env(EQ_CLOCK_GATE_CELL)"

# ---------------------------------------------------------------------------
# Root buffer at each clock port
# ---------------------------------------------------------------------------

# The top drives the clock port through a small buffer. A buffer right at
# the pin keeps that driver's load to one input, so the tree builder starts
# from a sharp edge instead of a long root wire.
set root_master [$db findMaster $::env(EQ_CLOCK_ROOT_CELL)]
if {$root_master eq "NULL"} {
    utl::error FLW 962 "cts_before: no $::env(EQ_CLOCK_ROOT_CELL) in the libraries"
}
set core [$block getCoreArea]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $port]]
        set net  [$term getNet]
        if {$net eq "NULL"} {
            utl::error FLW 963 "cts_before: clock port [$term getName] has no net"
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
        utl::info FLW 964 [format "cts_before: %s buffered at (%.1f, %.1f)" \
            [$term getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
detailed_placement

# ---------------------------------------------------------------------------
# Macro clock pins off the net
# ---------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own that arrives well
# before the registers. Their clock pins leave the net here and are hung on
# the register tree by cts_after.tcl, which reads ::macro_clock_pins.
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 970 "cts_before: [$inst getName]/[[$iterm getMTerm] getName] has no clock net"
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}

if {[llength $::macro_clock_pins] == 0} {
    utl::error FLW 971 "cts_before: no macro clock pin found"
}
utl::info FLW 972 "cts_before: [llength $::macro_clock_pins] macro clock pins taken off their nets"
