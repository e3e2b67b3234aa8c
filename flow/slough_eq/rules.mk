# ===========================================================================
# rules.mk : slough_eq stages, from partition views to GDS
# ===========================================================================

# Included by the top-level Makefile, whose ROOT, BUILD, FLOW_HOME, PYTHON,
# DONT_USE, KIT, KIT_HOME, stamp, FORCE and PART_* it uses.

TOP_WORK    := $(BUILD)/flow/slough_eq
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_VIEWS   := $(TOP_WORK)/abstract
TOP_REPORTS := $(TOP_WORK)/reports/asap7/slough_eq/base
TOP_CONFIG  := flow/slough_eq/config.mk
TOP_CORES   := 8

TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')

# Synthesis reads the top, files and include folders of design.json, and
# not its bench settings.
TOP_DESIGN := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(ROOT)/design.json")); print(d["top"], *d["files"], *d["inc"])')
TOP_SDC := constraints/slough_eq.func.sdc constraints/slough_eq.shift.sdc constraints/common/grade.sdc

# The partition views come from this stage of the eq_part run.
EQ_ABSTRACT_SOURCE ?= 3_place

top_orfs = cd $(ROOT) && $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Synthesis reads only the settings above the floorplan section.
TOP_SYNTH_SETTINGS = $(shell sed -n '1,/^\# Floorplan/p' $(ROOT)/$(TOP_CONFIG) | sha256sum)

.PHONY: slough_eq-abstract slough_eq-synth slough_eq-floorplan slough_eq-place slough_eq-report
.PHONY: slough_eq-routed-views slough_eq-cts slough_eq-grt slough_eq-route slough_eq-final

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
	$(call stamp,$(TOP_RTL) designs/eq_part.json $(TOP_SDC) $(TOP_STAMPS:$(ROOT)/%=%)/abstract.hash build/kit/kit.hash,$(TOP_DESIGN) $(TOP_SYNTH_SETTINGS) $(DONT_USE))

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

# ---------------------------------------------------------------------------
# Timing views from the tree on
# ---------------------------------------------------------------------------

# The partition's own routed views win once they exist. Before that, the
# top reads the placed abstract, or EQ_TIMING_VIEWS=$(TOP_ROUTED_VIEWS)
# after slough_eq-routed-views has written views of the partition's
# latest routed database.
TOP_BACKEND      := flow/slough_eq/backend.mk
PART_VIEWS_READY := $(wildcard $(BUILD)/flow/eq_part/views/eq_part_SS.lib)
TOP_ROUTED_VIEWS := $(TOP_WORK)/abstract_routed
EQ_TIMING_VIEWS  ?= $(if $(PART_VIEWS_READY),$(BUILD)/flow/eq_part/views,$(TOP_VIEWS))
TOP_RESULTS      := $(TOP_WORK)/results/asap7/slough_eq/base
TOP_LOGS         := $(TOP_WORK)/logs/asap7/slough_eq/base

top_backend = $(call top_orfs) DESIGN_CONFIG=$(ROOT)/$(TOP_BACKEND) EQ_TIMING_VIEWS=$(EQ_TIMING_VIEWS)

# $(call top_stage_report,STAGE,DB) times the database at SS and FF, one
# session a corner, and measures the clock network.
define top_stage_report
	for corner in SS FF; do \
		$(call top_backend) run RUN_SCRIPT=$(ROOT)/flow/slough_eq/stage_report.tcl \
			EQ_REPORT_CORNER=$$corner EQ_REPORT_DB=$(2) RUN_LOG_NAME_STEM=$(1)_report_$$corner \
			|| exit 1; \
	done
endef

slough_eq-routed-views:
	test -f $(PART_RESULTS)/6_final.odb -a -f $(PART_RESULTS)/6_final.spef
	rm -rf $(TOP_ROUTED_VIEWS)
	mkdir -p $(TOP_ROUTED_VIEWS)
	cp $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef $(TOP_ROUTED_VIEWS)/
	for corner in SS TT FF; do \
		cd $(ROOT) && EQ_ABSTRACT_CORNER=$$corner EQ_ABSTRACT_DIR=$(TOP_ROUTED_VIEWS) \
		EQ_ABSTRACT_ODB=$(TOP_ROUTED_VIEWS)/6_final.odb \
		LIB_DIR=$(KIT)/lib/NLDM PLATFORM_DIR=$(KIT_HOME) \
		timeout 900 openroad -no_init -no_splash -exit -threads $(TOP_CORES) flow/slough_eq/abstract.tcl \
			> $(TOP_ROUTED_VIEWS)/abstract_$$corner.log 2>&1 \
			|| { tail -20 $(TOP_ROUTED_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

slough_eq-cts:   $(TOP_STAMPS)/cts.done
slough_eq-grt:   $(TOP_STAMPS)/grt.done
slough_eq-route: $(TOP_STAMPS)/route.done
slough_eq-final: $(TOP_STAMPS)/final.done

$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.hash FORCE
	$(call stamp,$(TOP_STAMPS:$(ROOT)/%=%)/place.hash $(TOP_BACKEND) flow/slough_eq/cts_before.tcl flow/slough_eq/clock_trunk.tcl flow/slough_eq/cts_after.tcl flow/slough_eq/clock_branches.tcl flow/slough_eq/m7_gaps.tcl flow/slough_eq/clock_trim.tcl flow/slough_eq/clock_groups.tcl flow/slough_eq/sdc_modes.tcl flow/slough_eq/stage_report.tcl flow/common/clock_nets.tcl flow/common/corner_libraries.tcl flow/common/hold_repair.tcl flow/common/hold.mk $(EQ_TIMING_VIEWS:$(ROOT)/%=%)/eq_part_SS.lib $(EQ_TIMING_VIEWS:$(ROOT)/%=%)/eq_part_FF.lib,)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash $(TOP_STAMPS)/place.done
	$(call top_backend) clean_cts
	$(call top_backend) do-cts
	$(call top_stage_report,4_9,4_cts.odb)
	cp $< $@

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Global routing stops here, so that overflow and timing can be judged
# before the detailed router starts.
$(TOP_STAMPS)/grt.hash: $(TOP_STAMPS)/cts.hash FORCE
	$(call stamp,$(TOP_STAMPS:$(ROOT)/%=%)/cts.hash flow/slough_eq/grt_before.tcl flow/slough_eq/grt_share.tcl flow/slough_eq/m7_gaps.tcl flow/common/clock_routing.tcl flow/common/clock_nets.tcl,)

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.hash $(TOP_STAMPS)/cts.done
	$(call top_backend) clean_route
	$(call top_backend) do-grt
	$(call top_stage_report,5_9,5_1_grt.odb)
	cp $< $@

# Strip trunk nets that the detailed router bent are routed again at the
# end of its step (trunk_reroute.tcl).
$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/grt.hash FORCE
	$(call stamp,$(TOP_STAMPS:$(ROOT)/%=%)/grt.hash flow/slough_eq/trunk_reroute.tcl flow/slough_eq/grt_before.tcl flow/common/clock_routing.tcl flow/common/clock_nets.tcl,)

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/grt.done
	$(call top_backend) POST_DETAIL_ROUTE_TCL=$(ROOT)/flow/slough_eq/trunk_reroute.tcl \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# ---------------------------------------------------------------------------
# Final database, GDS and picture
# ---------------------------------------------------------------------------

$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/route.hash FORCE
	$(call stamp,$(TOP_STAMPS:$(ROOT)/%=%)/route.hash flow/slough_eq/clock_image.tcl,$(wildcard $(PART_RESULTS)/6_final.gds))

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash $(TOP_STAMPS)/route.done
	$(call top_backend) clean_finish
	$(call top_backend) do-finish
	$(call top_backend) do-gds
	$(call top_stage_report,6_9,6_final.odb)
	$(call top_backend) run RUN_SCRIPT=$(ROOT)/flow/slough_eq/clock_image.tcl EQ_IMAGE_DB=6_final.odb \
		EQ_IMAGE_FINAL=$(TOP_WORK)/slough_eq.final.png EQ_IMAGE_CLOCK=$(TOP_WORK)/slough_eq.clock.png \
		EQ_IMAGE_TRUNK=$(TOP_WORK)/slough_eq.trunk.png RUN_LOG_NAME_STEM=6_9_clock_image
	$(call top_backend) elapsed | tee $(TOP_WORK)/slough_eq.elapsed.txt
	cp $< $@

# ---------------------------------------------------------------------------
# ECO on the routed top
# ---------------------------------------------------------------------------

include flow/slough_eq/eco.mk
