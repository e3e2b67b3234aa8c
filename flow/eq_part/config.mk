# ===========================================================================
# config.mk : ORFS settings of the eq_part partition
# ===========================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)
COMMON_DIR   := $(PROJECT_ROOT)/flow/common

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME     = eq_part
export DESIGN_NICKNAME = eq_part
export PLATFORM        = asap7

export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/designs/eq_part.json))
export SDC_FILE       = $(FLOW_DIR)/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# ---------------------------------------------------------------------------
# Graded kit
# ---------------------------------------------------------------------------

# Every Liberty file comes from the graded copy that scripts/grade.py
# writes, the macros' too.
export LIB_DIR = $(PROJECT_ROOT)/build/kit/asap7/lib/NLDM

MACRO_NAMES = fakeram7_128x64 fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock FAx1/HAxp5 adder map gives slow carry chains at SS. The
# arithmetic is left to Yosys and mapped by ABC's area script, which maps
# for delay.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ---------------------------------------------------------------------------
# Corners for repair and reports
# ---------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The SDC derates apply to a whole session, so the flow times both corners
# with the slow role's derates. That is pessimistic for hold at FF.
export SIGNOFF_ROLE   = slow

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline from synthesis (35,645 cells) at 54% utilization:
#   standard cells   35,637 cells                      4,179.4 um2
#   macros           4 x 361.2 + 280.9 + 3 x 102.1     2,031.9 um2 (LEF)
#   core             (4,179.4 + 2,031.9) / 0.54       11,502   um2
# The shape lets eight partitions in a row, seven 6 um channels, a 22 um
# west column and 6.5 um of strips make the top's 7 : 1 outline:
#   8 w + 64 = 7 (h + 6.5)  and  w h = 11,502  give  w = 99.2, h = 116.0
# Rounded to sites (0.054 um) and rows (0.27 um), the core is 99.144 x
# 116.10 (54.0%), with a 0.54 um margin to the die.
export DIE_AREA  = 0 0 100.224 117.18
export CORE_AREA = 0.54 0.54 99.684 116.64

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X   = 3
export MACRO_ROWS_HALO_Y   = 2
export EQ_EVEN_BANK        = u_interp/u_even_bank/*
export EQ_ODD_BANK         = u_interp/u_odd_bank/*
export EQ_HISTORY_CHANNEL  = 6

export PDN_TCL          = $(FLOW_DIR)/pdn.tcl
export POST_TAPCELL_TCL = $(COMMON_DIR)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export EQ_COMMON_DIR         = $(COMMON_DIR)
export SLEW_MARGIN           = 10
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/after_global_place.tcl
export POST_RESIZE_TCL       = $(COMMON_DIR)/supply_connect.tcl
export EQ_SCAN_CHAINS        = 8
