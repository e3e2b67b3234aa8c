# ===========================================================================
# Makefile : slough-eq builds by level and stage
# ===========================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
NUM_CORES := 8

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# ---------------------------------------------------------------------------
# Shared settings
# ---------------------------------------------------------------------------

# The platform assigns DONT_USE_CELLS with '=', so only the command line
# can extend it. DFFHQx4 has no scan twin, and the scan flops stay
# available to the resizer.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

KIT_HOME := /opt/orfs/flow/platforms/asap7
KIT      := $(BUILD)/kit/asap7
KIT_VTS  := LVT SLVT

# $(call orfs,LEVEL[,CONFIG]) runs the installed ORFS on one level, from the
# root, with flow/LEVEL/config.mk or the named file beside it.
orfs = cd $(ROOT) && $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(1)/$(if $(2),$(2),config.mk) \
	WORK_HOME=$(BUILD)/flow/$(1) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

# $(call stamp,FILES,TEXT) rewrites the target only when the hash of the
# files and the text changes, so that dependents follow content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ cd $(ROOT) && sha256sum $(1) && printf '%s\n' '$(2)'; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Graded kit
# ---------------------------------------------------------------------------

.PHONY: kit
kit: $(BUILD)/kit/kit.done

$(BUILD)/kit/kit.hash: FORCE
	$(call stamp,scripts/grade.py,$(KIT_HOME) $(KIT_VTS))

$(BUILD)/kit/kit.done: $(BUILD)/kit/kit.hash
	$(PYTHON) scripts/grade.py --kit $(KIT_HOME) --out $(KIT) --vt $(KIT_VTS)
	cp $< $@

# ---------------------------------------------------------------------------
# eq_part
# ---------------------------------------------------------------------------

PART_WORK    := $(BUILD)/flow/eq_part
PART_STAMPS  := $(PART_WORK)/stamps
PART_RESULTS := $(PART_WORK)/results/asap7/eq_part/base
PART_LOGS    := $(PART_WORK)/logs/asap7/eq_part/base
PART_CONFIG  := flow/eq_part/config.mk
PART_RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/eq_part.json"))["files"]))')
PART_SDC     := constraints/eq_part.func.sdc constraints/eq_part.shift.sdc constraints/common/grade.sdc

# Synthesis reads only the settings above the floorplan section.
PART_SYNTH_SETTINGS = $(shell sed -n '1,/^\# Floorplan/p' $(ROOT)/$(PART_CONFIG) | sha256sum)

.PHONY: eq_part-synth eq_part-floorplan eq_part-place eq_part-report eq_part-check eq_part-ci

eq_part-synth:     $(PART_STAMPS)/synth.done
eq_part-floorplan: $(PART_STAMPS)/floorplan.done
eq_part-place:     $(PART_STAMPS)/place.done
eq_part-report:    $(PART_STAMPS)/report.done

$(PART_STAMPS)/synth.hash: $(BUILD)/kit/kit.hash FORCE
	$(call stamp,$(PART_RTL) designs/eq_part.json $(PART_SDC) flow/eq_part/flow.sdc build/kit/kit.hash,$(PART_SYNTH_SETTINGS) $(DONT_USE))

$(PART_STAMPS)/synth.done: $(PART_STAMPS)/synth.hash $(BUILD)/kit/kit.done
	$(call orfs,eq_part) clean_synth
	$(call orfs,eq_part) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(PART_STAMPS)/floorplan.hash: $(PART_STAMPS)/synth.hash FORCE
	$(call stamp,$(PART_STAMPS:$(ROOT)/%=%)/synth.hash $(PART_CONFIG) flow/eq_part/macros.tcl flow/eq_part/pins.tcl flow/eq_part/pdn.tcl flow/common/scan_swap.tcl,)

$(PART_STAMPS)/floorplan.done: $(PART_STAMPS)/floorplan.hash $(PART_STAMPS)/synth.done
	$(call orfs,eq_part) clean_floorplan
	$(call orfs,eq_part) do-floorplan
	cp $< $@

$(PART_STAMPS)/place.hash: $(PART_STAMPS)/floorplan.hash FORCE
	$(call stamp,$(PART_STAMPS:$(ROOT)/%=%)/floorplan.hash flow/common/after_global_place.tcl flow/common/scan_stitch.tcl flow/common/supply_connect.tcl,)

$(PART_STAMPS)/place.done: $(PART_STAMPS)/place.hash $(PART_STAMPS)/floorplan.done
	$(call orfs,eq_part) clean_place
	$(call orfs,eq_part) do-place
	cp $< $@

$(PART_STAMPS)/report.hash: $(PART_STAMPS)/place.hash FORCE
	$(call stamp,$(PART_STAMPS:$(ROOT)/%=%)/place.hash flow/common/place_report.tcl flow/common/gp_checks.tcl flow/common/image.tcl,)

$(PART_STAMPS)/report.done: $(PART_STAMPS)/report.hash $(PART_STAMPS)/place.done
	$(call orfs,eq_part) run RUN_SCRIPT=$(ROOT)/flow/common/gp_checks.tcl \
		EQ_CHECK_MODE=func EQ_CHECK_SDC=$(ROOT)/constraints/eq_part.func.sdc RUN_LOG_NAME_STEM=3_9_gp_checks_func
	$(call orfs,eq_part) run RUN_SCRIPT=$(ROOT)/flow/common/gp_checks.tcl \
		EQ_CHECK_MODE=shift EQ_CHECK_SDC=$(ROOT)/constraints/eq_part.shift.sdc RUN_LOG_NAME_STEM=3_9_gp_checks_shift
	$(call orfs,eq_part) run RUN_SCRIPT=$(ROOT)/flow/common/place_report.tcl \
		EQ_REPORT_SDC=$(ROOT)/constraints/eq_part.func.sdc RUN_LOG_NAME_STEM=3_9_place_report
	$(call orfs,eq_part) run RUN_SCRIPT=$(ROOT)/flow/common/image.tcl \
		EQ_IMAGE_DB=3_place.odb EQ_IMAGE=$(PART_WORK)/eq_part.place.png RUN_LOG_NAME_STEM=3_9_image
	$(call orfs,eq_part) elapsed | tee $(PART_WORK)/eq_part.elapsed.txt
	cp $< $@

# Checks run on every call, on whatever the stages left.
eq_part-check: $(PART_STAMPS)/report.done
	timeout 300 $(PYTHON) scripts/check_flow_clean.py --logs $(PART_LOGS) --level eq_part
	EQ_CONFIG=$(ROOT)/$(PART_CONFIG) EQ_ODB=$(PART_RESULTS)/3_place.odb \
	EQ_SYNTH_STAT=$(PART_WORK)/reports/asap7/eq_part/base/synth_stat.txt \
		timeout 900 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

eq_part-ci: eq_part-check

# ---------------------------------------------------------------------------
# eq_part clock tree to GDS
# ---------------------------------------------------------------------------

PART_BACKEND := flow/eq_part/backend.mk
PART_VIEWS   := $(PART_WORK)/views

.PHONY: eq_part-cts eq_part-grt eq_part-route eq_part-final eq_part-views

eq_part-cts:   $(PART_STAMPS)/cts.done
eq_part-grt:   $(PART_STAMPS)/grt.done
eq_part-route: $(PART_STAMPS)/route.done
eq_part-final: $(PART_STAMPS)/final.done
eq_part-views: $(PART_STAMPS)/views.done

$(PART_STAMPS)/cts.hash: $(PART_STAMPS)/place.hash FORCE
	$(call stamp,$(PART_STAMPS:$(ROOT)/%=%)/place.hash $(PART_BACKEND) flow/common/cts_before.tcl flow/common/cts_after.tcl flow/common/delay_chains.tcl flow/common/clock_split.tcl flow/common/hold_repair.tcl flow/common/hold.mk,)

$(PART_STAMPS)/cts.done: $(PART_STAMPS)/cts.hash $(PART_STAMPS)/place.done
	$(call orfs,eq_part,backend.mk) clean_cts
	$(call orfs,eq_part,backend.mk) do-cts
	cp $< $@

# Global routing stops here, so that overflow and timing can be judged
# before the detailed router starts.
$(PART_STAMPS)/grt.hash: $(PART_STAMPS)/cts.hash FORCE
	$(call stamp,$(PART_STAMPS:$(ROOT)/%=%)/cts.hash flow/common/clock_routing.tcl flow/common/clock_nets.tcl flow/eq_part/grt_repair.tcl flow/eq_part/grt_check.tcl,)

$(PART_STAMPS)/grt.done: $(PART_STAMPS)/grt.hash $(PART_STAMPS)/cts.done
	$(call orfs,eq_part,backend.mk) clean_route
	$(call orfs,eq_part,backend.mk) do-grt
	cp $< $@

$(PART_STAMPS)/route.hash: $(PART_STAMPS)/grt.hash FORCE
	$(call stamp,$(PART_STAMPS:$(ROOT)/%=%)/grt.hash,)

$(PART_STAMPS)/route.done: $(PART_STAMPS)/route.hash $(PART_STAMPS)/grt.done
	$(call orfs,eq_part,backend.mk) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

$(PART_STAMPS)/final.hash: $(PART_STAMPS)/route.hash FORCE
	$(call stamp,$(PART_STAMPS:$(ROOT)/%=%)/route.hash flow/common/image.tcl,)

$(PART_STAMPS)/final.done: $(PART_STAMPS)/final.hash $(PART_STAMPS)/route.done
	$(call orfs,eq_part,backend.mk) clean_finish
	$(call orfs,eq_part,backend.mk) do-finish
	$(call orfs,eq_part,backend.mk) do-gds
	$(call orfs,eq_part,backend.mk) run RUN_SCRIPT=$(ROOT)/flow/common/image.tcl \
		EQ_IMAGE_DB=6_final.odb EQ_IMAGE=$(PART_WORK)/eq_part.final.png RUN_LOG_NAME_STEM=6_9_image
	$(call orfs,eq_part,backend.mk) elapsed | tee $(PART_WORK)/eq_part.elapsed.txt
	cp $< $@

# Views for the top, one openroad session a corner, so that no view takes
# another corner's clock-to-output.
$(PART_STAMPS)/views.hash: $(PART_STAMPS)/final.hash FORCE
	$(call stamp,$(PART_STAMPS:$(ROOT)/%=%)/final.hash flow/eq_part/views.tcl flow/common/corner_libraries.tcl,)

$(PART_STAMPS)/views.done: $(PART_STAMPS)/views.hash $(PART_STAMPS)/final.done
	rm -rf $(PART_VIEWS)
	mkdir -p $(PART_VIEWS)
	for corner in SS TT FF; do \
		EQ_VIEW_CORNER=$$corner EQ_VIEW_DIR=$(PART_VIEWS) EQ_VIEW_ODB=$(PART_RESULTS)/6_final.odb \
		LIB_DIR=$(KIT)/lib/NLDM \
		timeout 1800 /usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eq_part/views.tcl \
			> $(PART_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(PART_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $< $@

# Clock pin slew at every corner and mode, and the trunk layers' share of
# the wire above the leaf level, on the routed partition.
PART_CLOCK_SLEW_PS  := 60
PART_TRUNK_SHARE    := 95

.PHONY: eq_part-clock
eq_part-clock: $(PART_STAMPS)/final.done
	mkdir -p $(PART_WORK)/clock
	for corner in SS TT FF; do for mode in func shift; do \
		EQ_CHECK_CORNER=$$corner EQ_CHECK_MODE=$$mode EQ_CHECK_ODB=$(PART_RESULTS)/6_final.odb \
		EQ_CLOCK_SLEW_PS=$(PART_CLOCK_SLEW_PS) EQ_TRUNK_SHARE_PCT=$(PART_TRUNK_SHARE) EQ_TRUNK_LAYERS=M5-M6 \
		LIB_DIR=$(KIT)/lib/NLDM \
		timeout 900 openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/common/clock_check.tcl \
			> $(PART_WORK)/clock/clock_$${corner}_$$mode.log 2>&1 \
			|| { tail -30 $(PART_WORK)/clock/clock_$${corner}_$$mode.log; exit 1; }; \
		grep -h "^clock pins\|^nets above" $(PART_WORK)/clock/clock_$${corner}_$$mode.log | sed "s/^/$$corner $$mode: /"; \
	done; done

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

-include flow/slough_eq/rules.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The project's own checks for the targets that the sign-off command does
# not measure.
-include scripts/signoff_checks.mk

# Each level is built to GDS first, the partition before the top, because
# the top's make reads which partition views exist when it starts. The
# partition's sign-off runs on four cores while the top is built, and the
# top's sign-off reads its verdict and power, so it waits for it. The top's
# sign-off reads the ECO stage's database. Every verdict and check runs
# even when an earlier one fails. The own checks run beside the top's
# sign-off on four cores, and their log is printed once all have ended.
.PHONY: signoff
signoff:
	$(MAKE) eq_part-views eq_part-clock
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/eq_part.toml --out build/signoff/eq_part -j 4 > build/signoff/eq_part.log 2>&1 & part=$$!; \
	$(MAKE) slough_eq-final && $(MAKE) slough_eq-eco || { wait $$part; cat build/signoff/eq_part.log; exit 1; }; \
	$(MAKE) -j 4 own-checks > build/signoff/own-checks.log 2>&1 & checks=$$!; \
	wait $$part || status=1; \
	cat build/signoff/eq_part.log; \
	signoff run signoff/slough_eq.toml --out build/signoff/slough_eq -j $(NUM_CORES) || status=1; \
	wait $$checks || status=1; \
	cat build/signoff/own-checks.log; \
	exit $$status

-include scripts/handoff.mk

# Hold delay cells of both routed levels by cause (make hold-census).
-include scripts/hold_census.mk
