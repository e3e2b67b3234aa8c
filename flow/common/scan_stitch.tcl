# ===========================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ===========================================================================

# The scan flops are cut into EQ_SCAN_CHAINS bands of equal count from south
# to north, and each band is chained west to east, from scan_in[k] on the
# west edge to scan_out[k] on the east edge. SDFH has only QN, so every
# stage inverts.

set block  [ord::get_db_block]
set chains $::env(EQ_SCAN_CHAINS)

set exclude ""
if {[info exists ::env(EQ_SCAN_EXCLUDE)]} {
    set exclude $::env(EQ_SCAN_EXCLUDE)
}

# Every switching port has its own buffer. Placement buffered the ports
# before the chains existed, so the scan ports get theirs here.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
    utl::error FLW 914 "scan_stitch: no BUFx2_ASAP7_75t_L in the libraries"
}

# A buffer placed at the port's pin, inside the core; detailed placement
# legalizes it.
proc port_buffer {block master term name} {
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [[$term getBBox] xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [[$term getBBox] yMin]))}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ---------------------------------------------------------------------------
# Scan flops by location
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {$exclude ne "" && [regexp -- $exclude [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 911 "scan_stitch: $count scan flops for $chains chains"
}
set flops [lsort -integer -index 2 $flops]

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($count * $chain) / $chains}]
    set last  [expr {($count * ($chain + 1)) / $chains - 1}]
    set band  [lsort -integer -index 1 [lrange $flops $first $last]]
    lappend lengths [llength $band]

    set in_term  [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        utl::error FLW 912 "scan_stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }

    # scan_in[k] through its buffer to the first SI
    set port_net [$in_term getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
        $in_term connect $port_net
    }
    set buffer [port_buffer $block $buffer_master $in_term "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net

    foreach item $band {
        set inst [lindex $item 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net

        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
            $qn connect $net
        }
    }

    # The RTL ties scan_out[k] low. The port moves from the tie to its own
    # buffer behind the last QN, and the tie is dropped.
    set old_net [$out_term getNet]
    $out_term disconnect
    set buffer [port_buffer $block $buffer_master $out_term "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $port_net
    $out_term connect $port_net

    set pending {}
    if {$old_net ne "NULL"} {
        lappend pending $old_net
    }
    while {[llength $pending]} {
        set pending [lassign $pending dead]
        if {[llength [$dead getBTerms]] > 0} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$dead getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        if {$driver ne ""} {
            if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $dead
    }
}

utl::info FLW 913 "scan_stitch: $count flops in $chains chains of [join $lengths {, }]"
