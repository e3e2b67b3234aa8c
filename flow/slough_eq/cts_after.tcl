# ===========================================================================
# cts_after.tcl : constraints against the tree, repair by mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Functional constraints
# ---------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists only
# now. The flow's SDC path is no longer in SDC_FILE at this stage.
set ::clock_tree_built 1
source $::env(EQ_FUNC_SDC)

# OpenSTA checks the scan inputs' hold even with scan_en held at 0 (seen on
# the routed eq_part), so sign-off times them in func at the 300 ps hold
# uncertainty of clk_apb. The flow drops them here and repairs them at the
# shift uncertainty only, to keep about 10,000 more delay cells out of the
# west column. Func hold on the clk_apb chain links is therefore left open
# for sign-off to report.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set scan_data  [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
if {[llength $scan_data] == 0} {
    utl::error FLW 1110 "cts_after: no scan flop SI pins found"
}
set_false_path -hold -to $scan_data

set_wire_rc -clock -layer $::env(EQ_CLOCK_RC_LAYER)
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

unset_dont_use $::env(EQ_HOLD_CELLS)
repair_timing_helper -hold -max_buffer_percent 60
report_stage "func after repair"

# ---------------------------------------------------------------------------
# Hold in shift
# ---------------------------------------------------------------------------

# Chain links get their hold repair here, at the shift uncertainty of
# 10 ps on both clocks.
unset_path_exceptions -hold -to $scan_data
source $::env(EQ_SHIFT_SDC)
estimate_parasitics -placement
report_stage "shift before repair"
repair_timing_helper -hold -max_buffer_percent 60
report_stage "shift after repair"

# ---------------------------------------------------------------------------
# Back to func for the later stages
# ---------------------------------------------------------------------------

source $::env(EQ_FUNC_SDC)
set_false_path -hold -to $scan_data

# About 10,000 delay cells crowd the west column, and their legalization
# moves core-domain cells far enough to lose up to 240 ps of setup and
# 90 ps of hold. A second pass of both repairs that on the legal
# placement.
detailed_placement
estimate_parasitics -placement
report_stage "func after the first legalization"
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 60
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
