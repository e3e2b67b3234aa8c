# ===========================================================================
# config.mk : ORFS settings of the slough_eq top
# ===========================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)
TOP_BUILD    := $(PROJECT_ROOT)/build/flow/slough_eq

export EQ_COMMON_DIR = $(PROJECT_ROOT)/flow/common

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME     = slough_eq
export DESIGN_NICKNAME = slough_eq
export PLATFORM        = asap7

# The partition's own files stay out, and the package and the clock-gate
# wrapper that both levels use stay in. Slang takes eq_part from its Liberty.
EQ_SHARED_RTL = rtl/eq_pkg.sv rtl/eq_clkgate.sv
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json,sys; part = json.load(open(sys.argv[2]))["files"]; \
     print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] \
                    if f not in part or f in sys.argv[3:]))' \
    $(PROJECT_ROOT)/design.json $(PROJECT_ROOT)/designs/eq_part.json $(EQ_SHARED_RTL)))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/slough_eq.func.sdc
export SYNTH_HDL_FRONTEND = slang

# ---------------------------------------------------------------------------
# Graded kit and partition views
# ---------------------------------------------------------------------------

export LIB_DIR = $(PROJECT_ROOT)/build/kit/asap7/lib/NLDM

# eq_part is a hardened block. Its RTL is not read, and its LEF and
# per-corner Liberty come from the placed partition.
export EQ_PART_VIEWS_DIR = $(TOP_BUILD)/abstract
export ADDITIONAL_LEFS   = $(EQ_PART_VIEWS_DIR)/eq_part.lef
export ADDITIONAL_LIBS   = $(EQ_PART_VIEWS_DIR)/eq_part_SS.lib

# The partition has a view for each corner, so the SDC derates it as a
# cell rather than as a typical-only macro.
export EQ_PART_VIEWS = corners

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Same mapping as the partition: plain Yosys arithmetic and ABC's
# delay-mapping area script.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ---------------------------------------------------------------------------
# Corners for repair and reports
# ---------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(EQ_PART_VIEWS_DIR)/eq_part_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(EQ_PART_VIEWS_DIR)/eq_part_FF.lib
export SIGNOFF_ROLE   = slow

# M8 and M9 get resistance in every stage, for the power grid analysis.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# outline.py derives the die from the partition LEF and the top's own
# synthesized area, and writes DIE_AREA, CORE_AREA and the EQ_* positions
# that the floorplan and pin scripts read:
#   height   south strip + partition height + north strip
#   width    7 x height
#   column   width - 8 partitions - 7 channels - east margin
# The north strip grows by rows until the column holds its cells at 54%.
-include $(TOP_BUILD)/outline.mk

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54

# The automatic macro placer still runs after floorplan.tcl, and it stops
# on a fixed macro whose halo does not fit between the strips.
export MACRO_PLACE_HALO = 1 1

# The reset synchronizers keep their asynchronous flops off the chains.
# The swap runs before floorplan.tcl makes the regions, because a flop that
# changes to its scan twin drops out of its region group.
export EQ_SCAN_EXCLUDE    = rst_sync
export POST_FLOORPLAN_TCL = $(EQ_COMMON_DIR)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Buffers kept from timing-driven placement join no region, and the placer
# put most of the column's outside it, which left repair buffers over
# u_part0 with no row in reach. The resizer buffers after placement instead.
export GPL_KEEP_OVERFLOW = 0

# The slew limit is 90 ps everywhere. With a margin of 10 here, global
# routing of run r05 found 1,422 nets over the backend's margin of 20, and
# their repair took 1,237 buffers, so placement repairs to the same margin.
export SLEW_MARGIN = 20

export EQ_SCAN_CHAINS        = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/before_resize.tcl
export POST_RESIZE_TCL       = $(EQ_COMMON_DIR)/supply_connect.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/release_regions.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/setup_repair.tcl
