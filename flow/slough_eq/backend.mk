# ===========================================================================
# backend.mk : slough_eq settings from clock tree to GDS
# ===========================================================================

# The stages up to placement read config.mk alone, so that a change here
# leaves the placed database and its hash as they are.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------------------
# Partition timing views
# ---------------------------------------------------------------------------

# The placed database keeps the LEF it was built with. From the tree on,
# the Liberty views may come from a routed partition, whose clock tree
# paths set the insertion that the top's own registers must match.
EQ_TIMING_VIEWS ?= $(EQ_PART_VIEWS_DIR)
export EQ_TIMING_VIEWS
export ADDITIONAL_LIBS = $(EQ_TIMING_VIEWS)/eq_part_SS.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(EQ_TIMING_VIEWS)/eq_part_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(EQ_TIMING_VIEWS)/eq_part_FF.lib

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The trunk (clock_trunk.tcl) drives the partitions' clock pins, and the
# branches (clock_branches.tcl) every register and clock gate of the top.
# The tree builder has no job here.
export EQ_TRUNK_CELL    = BUFx24_ASAP7_75t_SL
export EQ_BRANCH_CELL   = BUFx12_ASAP7_75t_SL
export EQ_TAP_CELL      = BUFx16f_ASAP7_75t_SL
export EQ_TREE_CELL     = BUFx12_ASAP7_75t_SL
export EQ_TAP_SINKS     = 40
export EQ_TAP_SPAN      = 30
export EQ_TREE_FANOUT   = 5
export EQ_BRANCH_STAGES = 6
export EQ_BRANCH_LEG    = 58
export EQ_COLUMN_STAGES = 2

# clock_trim.tcl sizes each branch's stages from these cells, keeping
# every clock pin that they drive under the slew target at SS.
export EQ_TRIM_CELLS        = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                              BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export EQ_CLOCK_SLEW_TARGET = 56

export EQ_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export EQ_CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export EQ_CLOCK_RC_LAYER  = M6
export EQ_TRUNK_LAYERS    = M6-M7
export EQ_FUNC_SDC        = $(PROJECT_ROOT)/constraints/slough_eq.func.sdc
export EQ_SHIFT_SDC       = $(PROJECT_ROOT)/constraints/slough_eq.shift.sdc
export PRE_CTS_TCL        = $(FLOW_DIR)/cts_before.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/cts_after.tcl

# Timing is repaired in POST_CTS_TCL, once the SDC has been read against
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# ---------------------------------------------------------------------------
# Repair margins (ps)
# ---------------------------------------------------------------------------

export HOLD_SLACK_MARGIN = 10

# Hold on clk_apb needs about 300 ps a path at the fast corner. The delay
# cells are freed for the hold passes alone, and get buffers after them on
# heavy loads, as in the partition.
include $(PROJECT_ROOT)/flow/common/hold.mk

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_before.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_share.tcl

# Detailed routing lost 2.3 points of the projected share in release 1.1
# and the ECO stage 0.2 more (grt_share.tcl): a projection of 97.5% is
# what 95% routed needs.
export EQ_TRUNK_PROJECTED_PCT = 97.5
export EQ_GRT_ADJUSTMENT    = 0.10

# Routed data nets read slower than their global-route estimate, and no
# repair follows the detailed router.
export SLEW_MARGIN = 20

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The SRAM macros have no layout. The partition's own GDS is merged once
# its routed run has written one, and stays empty until then.
EQ_PART_GDS ?= $(PROJECT_ROOT)/build/flow/eq_part/results/asap7/eq_part/base/6_final.gds
export ADDITIONAL_GDS  = $(wildcard $(EQ_PART_GDS))
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fake.*,fake.*|eq_part)
