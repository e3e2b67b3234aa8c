# ===========================================================================
# eco.mk : ECO stage on the routed slough_eq top
# ===========================================================================

# Included by rules.mk, whose ROOT, TOP_WORK, TOP_RESULTS,
# TOP_STAMPS, TOP_CORES, TOP_BACKEND, TOP_SDC, top_backend, FORCE and stamp
# it uses. The result is the ORFS variant eco beside the base run.

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Another routed database can stand in for the top's own (ECO_SOURCE, with
# its SPEF beside it), with its results and stamps under ECO_WORK. The
# stage then hashes that database and leaves the top's stages alone.
ECO_SOURCE ?= $(TOP_RESULTS)/6_final.odb
ECO_SPEF   ?= $(ECO_SOURCE:.odb=.spef)
ECO_WORK   ?= $(TOP_WORK)

ECO_STAMPS  := $(ECO_WORK)/stamps
ECO_RESULTS := $(ECO_WORK)/results/asap7/slough_eq/eco
ECO_VARIANT := $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/slough_eq/eco \
               $(ECO_WORK)/reports/asap7/slough_eq/eco $(ECO_WORK)/objects/asap7/slough_eq/eco
ECO_OWN_TOP := $(filter $(TOP_RESULTS)/6_final.odb,$(ECO_SOURCE))

# The base run meets timing, and the stage mends the routed slew misses
# alone. Its timing passes, which judged edited nets from the global route
# and were left out from run r16 on, are in flow/slough_eq/retired, outside
# the build.

# The clock trim leaves no register group more than this many ps before
# the latest one, half of sign-off's port-register window of 50 ps either
# side of the mean, less the spread within a group.
EQ_ECO_CLOCK_SPREAD ?= 20

# Scan and register data inputs with less hold slack than this at FF,
# timed on the trimmed layout, get a hold cell (link_hold.tcl). Routing
# moved two scan inputs by 5.6 to 10 ps after the 5 ps margin of run r25.
EQ_ECO_LINK_MARGIN ?= 10

# A register data input under that margin gets a hold cell only with this
# much setup slack at SS in func.
EQ_ECO_LINK_SETUP ?= 60

eco_orfs = $(call top_backend) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
	ECO_SOURCE=$(ECO_SOURCE) ECO_SPEF=$(ECO_SPEF) \
	EQ_ECO_CLOCK_SPREAD=$(EQ_ECO_CLOCK_SPREAD) EQ_ECO_LINK_MARGIN=$(EQ_ECO_LINK_MARGIN) \
	EQ_ECO_LINK_SETUP=$(EQ_ECO_LINK_SETUP)

# Each ORFS call of the stage stops after four hours, so that a hung
# router fails the stage. timeout signals its whole process group.
eco_limit = timeout 14400 bash -c "$(call eco_orfs) $(1)"

ECO_SCRIPTS := $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/flow/slough_eq/eco*.tcl))) flow/slough_eq/sdc_modes.tcl flow/slough_eq/eco.mk flow/slough_eq/grt_before.tcl \
               flow/common/clock_routing.tcl flow/common/clock_nets.tcl flow/slough_eq/stage_report.tcl flow/slough_eq/clock_groups.tcl \
               flow/slough_eq/link_hold.tcl flow/slough_eq/trunk_reroute.tcl flow/common/corner_libraries.tcl flow/common/hold.mk

.PHONY: slough_eq-eco
slough_eq-eco: $(ECO_STAMPS)/eco.done

# ---------------------------------------------------------------------------
# ECO session, final report and GDS
# ---------------------------------------------------------------------------

$(ECO_STAMPS)/eco.hash: $(if $(ECO_OWN_TOP),$(TOP_STAMPS)/final.hash) FORCE
	$(call stamp,$(ECO_SCRIPTS) $(TOP_BACKEND) $(TOP_SDC) $(if $(ECO_OWN_TOP),$(TOP_STAMPS:$(ROOT)/%=%)/final.hash,$(ECO_SOURCE) $(ECO_SPEF)),$(TOP_CORES) $(EQ_ECO_CLOCK_SPREAD) $(EQ_ECO_LINK_MARGIN) $(EQ_ECO_LINK_SETUP))

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.hash $(if $(ECO_OWN_TOP),$(TOP_STAMPS)/final.done)
	rm -rf $(ECO_VARIANT)
	$(call eco_limit,run RUN_SCRIPT=$(ROOT)/flow/slough_eq/eco.tcl RUN_LOG_NAME_STEM=6_0_eco)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call eco_limit,do-6_report)
	$(call eco_limit,do-gds)
	for corner in SS FF; do \
		$(call eco_limit,run RUN_SCRIPT=$(ROOT)/flow/slough_eq/stage_report.tcl \
			EQ_REPORT_CORNER=$$corner EQ_REPORT_DB=6_final.odb RUN_LOG_NAME_STEM=6_9_report_$$corner) \
			|| exit 1; \
	done
	cp $< $@
