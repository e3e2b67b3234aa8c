# ===========================================================================
# eco_clock_buffers.tcl : tree buffers on clock nets with a pin over the slew target
# ===========================================================================

# Not sourced by the build. The ECO stage (eco.tcl) ran this pass up to
# commit 4801205, release 1.4, whose run r31 it changed nothing in, as in
# run r30. It stays here as it ran, to be sourced again should a layout
# need it.

# It ran at the end of eco_slew.tcl, ahead of read_func.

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
