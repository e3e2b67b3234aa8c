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

# $(call orfs,LEVEL) runs the installed ORFS on one level, from the root.
orfs = cd $(ROOT) && $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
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
		EQ_IMAGE=$(PART_WORK)/eq_part.place.png RUN_LOG_NAME_STEM=3_9_image
	$(call orfs,eq_part) elapsed | tee $(PART_WORK)/eq_part.elapsed.txt
	cp $< $@

# Checks run on every call, on whatever the stages left.
eq_part-check: $(PART_STAMPS)/report.done
	timeout 300 $(PYTHON) scripts/check_flow_clean.py --logs $(PART_LOGS) --level eq_part
	EQ_CONFIG=$(ROOT)/$(PART_CONFIG) EQ_ODB=$(PART_RESULTS)/3_place.odb \
	EQ_SYNTH_STAT=$(PART_WORK)/reports/asap7/eq_part/base/synth_stat.txt \
		timeout 900 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

eq_part-ci: eq_part-check
