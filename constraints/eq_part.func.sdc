# ===========================================================================
# eq_part.func.sdc : partition constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# clk_core
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

source constraints/common/grade.sdc

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan is idle in functional operation: test_mode and scan_en are held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# The top's register drivers and wires are modelled by a BUFx2 on every
# input, clk_core too, and 5 fF on every output. The step that writes the
# partition's timing views sets EQ_PART_DRIVER to "none", because the
# clock port's driving cell would otherwise count into every arc.
set part_driver BUFx2_ASAP7_75t_L
if {[info exists ::env(EQ_PART_DRIVER)]} {
    set part_driver $::env(EQ_PART_DRIVER)
}
if {$part_driver ne "none"} {
    set_driving_cell -lib_cell $part_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Boundary budgets against clk_core
# ---------------------------------------------------------------------------

# Every port is registered on both sides of the boundary. 650 ps of the
# period lies outside the partition and 350 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set data_inputs  [get_ports {rst_n part_id* in_* cmd_in* ret_in* scan_in*}]
set data_outputs [get_ports {out_* cmd_out* ret_out* scan_out*}]

set_input_delay  {*}$outside -max 650 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 650 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs
