# ===========================================================================
# rules.mk : slough_eq stages, from partition views to placement
# ===========================================================================

# Included by the top-level Makefile, whose ROOT, BUILD, FLOW_HOME, PYTHON,
# DONT_USE, KIT, KIT_HOME, stamp, FORCE and PART_* it uses.

TOP_WORK    := $(BUILD)/flow/slough_eq
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_VIEWS   := $(TOP_WORK)/abstract
TOP_REPORTS := $(TOP_WORK)/reports/asap7/slough_eq/base
TOP_CONFIG  := flow/slough_eq/config.mk
TOP_CORES   := 4

TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
TOP_SDC := constraints/slough_eq.func.sdc constraints/slough_eq.shift.sdc constraints/common/grade.sdc

# The partition views come from this stage of the eq_part run.
EQ_ABSTRACT_SOURCE ?= 3_place

top_orfs = cd $(ROOT) && $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Synthesis reads only the settings above the floorplan section.
TOP_SYNTH_SETTINGS = $(shell sed -n '1,/^\# Floorplan/p' $(ROOT)/$(TOP_CONFIG) | sha256sum)

.PHONY: slough_eq-abstract slough_eq-synth slough_eq-floorplan slough_eq-place slough_eq-report

slough_eq-abstract:  $(TOP_STAMPS)/abstract.done
slough_eq-synth:     $(TOP_STAMPS)/synth.done
slough_eq-floorplan: $(TOP_STAMPS)/floorplan.done
slough_eq-place:     $(TOP_STAMPS)/place.done
slough_eq-report:    $(TOP_STAMPS)/report.done

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------

# One openroad session for each corner, so that no view mixes corners.
$(TOP_STAMPS)/abstract.hash: $(PART_STAMPS)/place.hash $(BUILD)/kit/kit.hash FORCE
	$(call stamp,$(PART_STAMPS:$(ROOT)/%=%)/place.hash flow/slough_eq/abstract.tcl constraints/eq_part.func.sdc constraints/common/grade.sdc build/kit/kit.hash,$(EQ_ABSTRACT_SOURCE))

$(TOP_STAMPS)/abstract.done: $(TOP_STAMPS)/abstract.hash $(PART_STAMPS)/place.done
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	for corner in SS TT FF; do \
		cd $(ROOT) && EQ_ABSTRACT_CORNER=$$corner EQ_ABSTRACT_DIR=$(TOP_VIEWS) \
		EQ_ABSTRACT_ODB=$(PART_RESULTS)/$(EQ_ABSTRACT_SOURCE).odb \
		LIB_DIR=$(KIT)/lib/NLDM PLATFORM_DIR=$(KIT_HOME) \
		/usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
		openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/slough_eq/abstract.tcl \
			2>&1 | tee $(TOP_VIEWS)/abstract_$$corner.log; \
	done
	cp $< $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(TOP_STAMPS)/synth.hash: $(TOP_STAMPS)/abstract.hash $(BUILD)/kit/kit.hash FORCE
	$(call stamp,$(TOP_RTL) design.json designs/eq_part.json $(TOP_SDC) $(TOP_STAMPS:$(ROOT)/%=%)/abstract.hash build/kit/kit.hash,$(TOP_SYNTH_SETTINGS) $(DONT_USE))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash $(TOP_STAMPS)/abstract.done $(BUILD)/kit/kit.done
	$(call top_orfs) clean_synth
	$(call top_orfs) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.hash FORCE
	$(call stamp,$(TOP_STAMPS:$(ROOT)/%=%)/synth.hash $(TOP_CONFIG) flow/slough_eq/outline.py flow/slough_eq/floorplan.tcl flow/slough_eq/pins.tcl flow/slough_eq/pdn.tcl flow/slough_eq/layer_rc.tcl flow/common/scan_swap.tcl,)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/synth.done
	$(PYTHON) flow/slough_eq/outline.py --lef $(TOP_VIEWS)/eq_part.lef \
		--stat $(TOP_REPORTS)/synth_stat.txt --mk $(TOP_WORK)/outline.mk \
		--report $(TOP_WORK)/outline.txt
	$(call top_orfs) clean_floorplan
	$(call top_orfs) do-floorplan
	cp $< $@

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.hash FORCE
	$(call stamp,$(TOP_STAMPS:$(ROOT)/%=%)/floorplan.hash flow/slough_eq/after_global_place.tcl flow/slough_eq/scan_stitch.tcl flow/slough_eq/before_resize.tcl flow/slough_eq/fanout_trees.tcl flow/slough_eq/setup_repair.tcl flow/slough_eq/release_regions.tcl flow/common/supply_connect.tcl,)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/floorplan.done
	$(call top_orfs) clean_place
	$(call top_orfs) do-place
	cp $< $@

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

$(TOP_STAMPS)/report.hash: $(TOP_STAMPS)/place.hash FORCE
	$(call stamp,$(TOP_STAMPS:$(ROOT)/%=%)/place.hash flow/slough_eq/regions.tcl flow/common/place_report.tcl flow/common/gp_checks.tcl flow/common/image.tcl,)

$(TOP_STAMPS)/report.done: $(TOP_STAMPS)/report.hash $(TOP_STAMPS)/place.done
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/gp_checks.tcl \
		EQ_CHECK_MODE=func EQ_CHECK_SDC=$(ROOT)/constraints/slough_eq.func.sdc RUN_LOG_NAME_STEM=3_9_gp_checks_func
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/gp_checks.tcl \
		EQ_CHECK_MODE=shift EQ_CHECK_SDC=$(ROOT)/constraints/slough_eq.shift.sdc RUN_LOG_NAME_STEM=3_9_gp_checks_shift
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/place_report.tcl \
		EQ_REPORT_SDC=$(ROOT)/constraints/slough_eq.func.sdc RUN_LOG_NAME_STEM=3_9_place_report
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/slough_eq/regions.tcl RUN_LOG_NAME_STEM=3_9_regions
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/image.tcl \
		EQ_IMAGE=$(TOP_WORK)/slough_eq.place.png RUN_LOG_NAME_STEM=3_9_image
	$(call top_orfs) elapsed | tee $(TOP_WORK)/slough_eq.elapsed.txt
	cp $< $@
