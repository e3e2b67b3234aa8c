# ===========================================================================
# eco_hold_restore.tcl : hold cells given back their master after the slew repair
# ===========================================================================

# Not sourced by the build. The ECO stage (eco.tcl) ran this pass up to
# commit 4801205, release 1.4, whose run r31 it changed nothing in, as in
# run r30. It stays here as it ran, to be sourced again should a layout
# need it.

# Its first part ran in eco_slew.tcl ahead of the slew repair
# (repair_design), its second after the check that registers and clock
# gates kept their masters.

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

# After the slew repair

set restored 0
dict for {name master} $hold_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string match HB* [[$inst getMaster] getName]]} {
        $inst swapMaster $master
        incr restored
    }
}
utl::info FLW 1217 "eco: $restored hold cells given back their master after the slew repair"
