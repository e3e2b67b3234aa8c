# ===========================================================================
# slough_eq.func.sdc : top constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1000  [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

create_clock -name clk_apb  -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold  300 [get_clocks clk_apb]

source constraints/common/grade.sdc

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan is idle in functional operation: test_mode and scan_en are held low,
# and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en low every scan flop takes D, so the scan input (SI) of a
# clk_apb flop is never sampled in this mode. OpenSTA still times the SI hold
# checks here, whose Liberty condition on SE it does not apply, and would
# hold each chain link to the 300 ps hold uncertainty of clk_apb. The shift
# mode times the same links with the scan clock's uncertainty.
# scripts/check_scan_enable.tcl proves on each routed database that every
# scan flop's SE pin is driven from the scan_en port through buffers alone.
# Before the scan flops are swapped in there are no SI pins to name.
set apb_scan_inputs [get_pins -of_objects [all_registers -clock clk_apb -edge_triggered] \
                         -filter "lib_pin_name == SI"]
if {[llength $apb_scan_inputs] > 0} {
    # Hold of the clk_apb chain links: SI is unused while scan_en is low.
    # The link from scan_apb_in keeps its check, as every port does.
    set_false_path -hold -from [all_registers -clock clk_apb -edge_triggered] \
                         -to $apb_scan_inputs
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# clk_core interfaces
# ---------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

set stream_inputs  [get_ports {in_* scan_in*}]
set stream_outputs [get_ports {out_* scan_out*}]
set strobes        [get_ports {*_strobe}]

set_input_delay  {*}$core -max 400 $stream_inputs
set_input_delay  {*}$core -min 0   $stream_inputs
set_output_delay {*}$core -max 400 $stream_outputs
set_output_delay {*}$core -min 0   $stream_outputs

set_input_delay  {*}$core -max 550 $strobes
set_input_delay  {*}$core -min 0   $strobes

# ---------------------------------------------------------------------------
# clk_apb interface
# ---------------------------------------------------------------------------

set apb [at_mean_arrival clk_apb]

set apb_inputs  [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata* apb_strb* apb_prot* scan_apb_in}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr apb_irq scan_apb_out}]

set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ---------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ---------------------------------------------------------------------------

# clk_core and clk_apb are asynchronous. Every path between them ends on a
# synchronizer or on a register that a synchronized handshake holds stable,
# so it is bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_apb]  -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# The resets are asserted asynchronously into their synchronizers and carry
# no clock, so they are bounded to one core period without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
