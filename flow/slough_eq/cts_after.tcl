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

# The functional SDC leaves out the SI hold of the clk_apb flops
# (apb_scan_inputs), which the shift pass below repairs.
if {![info exists apb_scan_inputs] || [llength $apb_scan_inputs] == 0} {
    utl::error FLW 1110 "cts_after: the functional SDC named no clk_apb scan inputs"
}

set_wire_rc -clock -layer $::env(EQ_CLOCK_RC_LAYER)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_strip.tcl]

# Sink arrivals are levelled before any repair, and the SDC is read again
# because its port delays count from the mean arrival.
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(EQ_FUNC_SDC)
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
# 10 ps on both clocks. The two SDCs are read into one session, so the
# functional exception and the shift mode's constant resets are taken
# off by hand at each change.
unset_path_exceptions -hold -from [all_registers -clock clk_apb -edge_triggered] \
    -to $apb_scan_inputs
source $::env(EQ_SHIFT_SDC)

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which leaves every gated flop untimed in shift. SE is held at 0 here
# instead, so that those chains get their hold repair too.
set gate_tests [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
                    -filter "lib_pin_name == SE"]
set_case_analysis 0 $gate_tests
estimate_parasitics -placement
report_stage "shift before repair"
repair_timing_helper -hold -max_buffer_percent 60
report_stage "shift after repair"

# ---------------------------------------------------------------------------
# Back to func for the later stages
# ---------------------------------------------------------------------------

unset_case_analysis [get_ports {rst_core_n rst_apb_n}]
unset_case_analysis $gate_tests
source $::env(EQ_FUNC_SDC)

# Legalizing the delay cells moves core-domain cells, which lost up to
# 240 ps of setup and 90 ps of hold in run r05. A second pass of both
# repairs that on the legal placement.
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
