# ===========================================================================
# cts_after.tcl : constraints against the tree, repair by mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Functional constraints
# ---------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# now. The flow's SDC path is no longer in SDC_FILE at this stage.
set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_modes.tcl]
read_func

set_wire_rc -clock -layer $::env(EQ_CLOCK_RC_LAYER)
estimate_parasitics -placement

# The branch stages are sized in a session at SS alone, and the SDC is
# read again after, because its port delays count from the mean arrival.
set trim_db  $::env(RESULTS_DIR)/4_1_branches.odb
set trim_out $::env(RESULTS_DIR)/4_1_trim.txt
write_db $trim_db
file delete $trim_out
exec env EQ_TRIM_DB=$trim_db EQ_TRIM_OUT=$trim_out openroad -no_init -no_splash -exit -threads 1 \
    [file join [file dirname [info script]] clock_trim.tcl] >@ stdout 2>@ stderr
set handle [open $trim_out]
set trimmed 0
while {[gets $handle line] >= 0} {
    lassign $line name master
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr trimmed
}
close $handle
if {$trimmed == 0} {
    utl::error FLW 1178 "cts_after: $trim_out names no branch stage"
}
read_func
estimate_parasitics -placement

proc report_stage {title} {
    puts "== $title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    puts "setup failing endpoints [sta::endpoint_violation_count max]"
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "hold failing endpoints [sta::endpoint_violation_count min]"
}
report_stage "func before repair"

# ---------------------------------------------------------------------------
# Setup, then hold in func
# ---------------------------------------------------------------------------

repair_timing_helper -setup

# A delay cell on a macro pin or a load over EQ_HOLD_HEAVY_FF fF gets a
# buffer after it that meets the slew limit at SS (drive_heavy_loads in
# flow/common/hold_repair.tcl). Release 1.1 had 8 such delay cells at the
# top, at most 71.6 ps of slew at SS.
source $::env(EQ_COMMON_DIR)/hold_repair.tcl

unset_dont_use $::env(EQ_HOLD_CELLS)
repair_timing_helper -hold -max_buffer_percent 60
drive_heavy_loads
report_stage "func after repair"

# ---------------------------------------------------------------------------
# Hold in shift
# ---------------------------------------------------------------------------

# Chain links get their hold repair here, at the shift uncertainty of
# 10 ps on both clocks.
enter_shift
estimate_parasitics -placement
report_stage "shift before repair"
repair_timing_helper -hold -max_buffer_percent 60
drive_heavy_loads
report_stage "shift after repair"

# ---------------------------------------------------------------------------
# Back to func for the later stages
# ---------------------------------------------------------------------------

enter_func

# Legalizing the delay cells moves core-domain cells, which lost up to
# 240 ps of setup and 90 ps of hold in run r05. A second pass of both
# repairs that on the legal placement.
detailed_placement
estimate_parasitics -placement
report_stage "func after the first legalization"
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 60
drive_heavy_loads
set_dont_use $::env(EQ_HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

report_stage "func after legalization"
foreach scene {slow fast} {
    puts "== worst endpoints at $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5 -digits 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5 -digits 1
}
report_check_types -max_slew -max_capacitance -violators -digits 1
