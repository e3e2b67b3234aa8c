# ===========================================================================
# eq_part.shift.sdc : partition constraints, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# clk_core
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

source constraints/common/grade.sdc

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift: test_mode and scan_en are held high, every scan flop takes SI and
# every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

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

# Chain k leaves scan_out[k] and enters scan_in[k] of the next partition
# across one channel, so the shift budget is 40% of the period on each side
# and 20% for the wire. The data ports get the same split.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set scan_inputs  [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set data_inputs  [get_ports {rst_n part_id* in_* cmd_in* ret_in*}]
set data_outputs [get_ports {out_* cmd_out* ret_out*}]

set_input_delay  {*}$outside -max 2000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

set_input_delay  {*}$outside -max 2000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs
