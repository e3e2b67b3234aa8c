# ===========================================================================
# backend.mk : eq_part settings from clock tree to GDS
# ===========================================================================

# The stages up to placement read config.mk alone, so that a change here
# leaves the placed database and its hash as they are.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# SLVT buffers in clusters of 30 registers within 40 um. Larger clusters
# saved 15 ps of insertion but left leaf pins within 5 ps of the 60 ps
# limit before routing. CTS_ARGS replaces the flow's own flags, so all of
# them are listed.
export CTS_ARGS = -sink_clustering_enable \
                  -sink_clustering_size 30 \
                  -sink_clustering_max_diameter 40 \
                  -buf_list {BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
                  -root_buf BUFx24_ASAP7_75t_SL \
                  -apply_ndr none \
                  -repair_clock_nets

export EQ_CLOCK_GATE_CELL     = ICGx5_ASAP7_75t_SL
export EQ_CLOCK_ROOT_CELL     = BUFx12_ASAP7_75t_SL
export EQ_MACRO_CLOCK_CELL    = BUFx12_ASAP7_75t_SL
export EQ_MACRO_BRANCH_CELL   = BUFx24_ASAP7_75t_SL
export EQ_CLOCK_SPLIT_CELL    = BUFx24_ASAP7_75t_SL

# Clock nets are split above 52 ps at SS on placement parasitics. Leaf
# nets route on M2 to M4, slower than the M5 estimate, so the 60 ps limit
# keeps 8 ps for them.
export EQ_CLOCK_SLEW_TARGET   = 52

export EQ_CLOCK_RC_LAYER      = M5
export EQ_TRUNK_LAYERS        = M5-M6
export PRE_CTS_TCL            = $(COMMON_DIR)/cts_before.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/cts_after.tcl
export EQ_FLOW_SDC            = $(FLOW_DIR)/flow.sdc

# Timing is repaired in POST_CTS_TCL, once the SDC has been read against
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# ---------------------------------------------------------------------------
# Repair margins (ps)
# ---------------------------------------------------------------------------

# The last hold pass runs on the global-route estimate. In release 1.1
# (run r18) the hold slack at FF of the 4,882 end points that the pass
# left within 40 ps fell by at most 10.5 ps from that estimate to
# sign-off's extraction, both timed with the fast corner's derates; one
# fell by more than 10 ps (runs/r19_hold_census.rst). Paths inside the partition share its clock
# root, so the top's clock reaches launch and capture alike, and the top
# repairs the paths across the ports on the partition's views.
export HOLD_SLACK_MARGIN = 12

# Delay cells and the buffers after them (hold_repair.tcl).
include $(PROJECT_ROOT)/flow/common/hold.mk

# During a hold pass the launch clock is timed with the fast corner's late
# derate (1.05 for 1.113), which reads SS setup short by 6.3% of the launch
# clock's own branch, up to about 100 ps at SS: the pass keeps 6 ps of
# setup slack. The first pass without it left -2.3 ps at SS.
export EQ_HOLD_SETUP_MARGIN = 6

# Setup margin of the repair rounds at the end of global route
# (grt_check.tcl), against the legalization after them.
export EQ_GRT_SETUP_MARGIN = 5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_check.tcl

# Routed data nets read up to 25% slower than their global-route estimate,
# and no repair follows the detailed router.
export SLEW_MARGIN = 25
