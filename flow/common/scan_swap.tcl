# ===========================================================================
# scan_swap.tcl : functional flops to their scan twins
# ===========================================================================

# scan_replace crashes on ASAP7, so the swap is done in odb. Every
# DFFHQNx1..x3 becomes the SDFHx1..x3 of the same threshold voltage, which
# has the same CLK, D and QN pins plus SE and SI. Flops whose instance name
# matches EQ_SCAN_EXCLUDE (the reset synchronizers, which need their
# asynchronous reset) stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set exclude ""
if {[info exists ::env(EQ_SCAN_EXCLUDE)]} {
    set exclude $::env(EQ_SCAN_EXCLUDE)
}

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
    utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_term connect $scan_en_net
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

set swapped  0
set excluded 0
set skipped  {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master_name] || [regexp {^SDFH} $master_name]} {
        continue
    }
    if {$exclude ne "" && [regexp -- $exclude [$inst getName]]} {
        incr excluded
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        lappend skipped "[$inst getName] ($master_name)"
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        utl::error FLW 902 "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
    }

    # swapMaster refuses masters with more pins, so the twin is created
    # beside the flop, takes over its nets and then its name.
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    if {[$inst isPlaced]} {
        $scan setOrient [$inst getOrient]
        $scan setLocation {*}[$inst getLocation]
        $scan setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    set inst $scan

    # SI follows scan_en until the chains are stitched, so that a flop
    # shifts in a constant and the placer sees no new connection.
    [$inst findITerm SE] connect $scan_en_net
    [$inst findITerm SI] connect $scan_en_net
    incr swapped
}

# Any other register kind would be left off the chains without notice.
if {[llength $skipped]} {
    utl::error FLW 904 "scan_swap: [llength $skipped] flops have no scan twin: [lrange $skipped 0 9]"
}
if {$swapped == 0} {
    utl::error FLW 905 "scan_swap: no functional flop found"
}
utl::info FLW 906 "scan_swap: $swapped flops swapped to SDFH, $excluded excluded"
