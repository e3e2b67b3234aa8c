# ===========================================================================
# hold_census.mk : hold delay cells of both routed levels by cause
# ===========================================================================

# Included by the Makefile, whose ROOT, BUILD, KIT, NUM_CORES and PYTHON it
# uses. Each level is timed at FF with the fast corner's derates and with
# the slow corner's, and at SS, in both modes, one session each, on the
# parasitics that sign-off extracted. CENSUS_BUILD names another build
# tree, such as a release's. With CENSUS_PART_RC=global_route and the
# global-route database as CENSUS_PART_DB, the sessions time the estimate
# that the last hold pass repaired on (clock wires on M5, as the flow sets
# them), and hold-margin compares it with the routed sessions.

CENSUS_BUILD     ?= $(BUILD)
CENSUS_DIR       ?= $(BUILD)/hold/census
CENSUS_PART_DB   ?= $(CENSUS_BUILD)/flow/eq_part/results/asap7/eq_part/base/6_final.odb
CENSUS_PART_RC   ?= $(CENSUS_BUILD)/signoff/eq_part/parasitics
CENSUS_TOP_DB    ?= $(CENSUS_BUILD)/flow/slough_eq/results/asap7/slough_eq/eco/6_final.odb
CENSUS_TOP_RC    ?= $(CENSUS_BUILD)/signoff/slough_eq/parasitics
CENSUS_VIEWS     ?= $(CENSUS_BUILD)/flow/eq_part/views
CENSUS_LIBS      ?= $(CENSUS_BUILD)/kit/asap7/lib/NLDM

# Repair margins over the SDC's hold uncertainty at the time of the run
# (flow/eq_part/backend.mk, flow/slough_eq/backend.mk).
CENSUS_PART_MARGIN ?= 20
CENSUS_TOP_MARGIN  ?= 10

CENSUS_SESSIONS := FF_fast_func FF_fast_shift FF_slow_func FF_slow_shift SS_slow_func SS_slow_shift

# Each call times the databases again, since their content is not hashed
# here; the sessions' files are kept for hold_census.py.
.PRECIOUS: $(CENSUS_DIR)/%.tsv

$(CENSUS_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	level=$$(echo $* | sed 's/_\(FF\|SS\)_.*//'); \
	set -- $$(echo $* | sed 's/.*_\(FF\|SS\)_\(fast\|slow\)_\(func\|shift\)$$/\1 \2 \3/'); \
	db=$$([ $$level = eq_part ] && echo $(CENSUS_PART_DB) || echo $(CENSUS_TOP_DB)); \
	rc=$$([ $$level = eq_part ] && echo $(CENSUS_PART_RC) || echo $(CENSUS_TOP_RC)); \
	spef=$$([ $$rc = global_route ] && echo global_route || echo $$rc/$$1.spef); \
	EQ_CENSUS_LEVEL=$$level EQ_CENSUS_DB=$$db EQ_CENSUS_SPEF=$$spef \
	PLATFORM_DIR=$(KIT_HOME) EQ_CENSUS_CLOCK_LAYER=M5 \
	EQ_CENSUS_CORNER=$$1 EQ_CENSUS_ROLE=$$2 EQ_CENSUS_MODE=$$3 EQ_CENSUS_OUT=$(CENSUS_DIR)/$*.part \
	EQ_CENSUS_VIEWS=$(CENSUS_VIEWS) LIB_DIR=$(CENSUS_LIBS) \
	timeout 1800 openroad -no_init -no_splash -exit -threads 2 scripts/hold_census.tcl \
		> $(CENSUS_DIR)/$*.log 2>&1 || { tail -5 $(CENSUS_DIR)/$*.log; exit 1; }
	mv $(CENSUS_DIR)/$*.part $@

$(CENSUS_DIR)/%.rst: $(addprefix $(CENSUS_DIR)/%_,$(addsuffix .tsv,$(CENSUS_SESSIONS)))
	$(PYTHON) scripts/hold_census.py --dir $(CENSUS_DIR) --level $* \
		--margin $(if $(filter eq_part,$*),$(CENSUS_PART_MARGIN),$(CENSUS_TOP_MARGIN)) \
		--cells $(CENSUS_DIR)/$*_FF_fast_func.cells > $@.part
	mv $@.part $@

.PHONY: hold-census
hold-census: $(CENSUS_DIR)/eq_part.rst $(CENSUS_DIR)/slough_eq.rst
	cat $^

# Fall of hold slack from the global-route estimate to the routed
# extraction (CENSUS_GRT_DIR holds the estimate's sessions).
CENSUS_GRT_DIR ?= $(BUILD)/hold/grt
.PHONY: hold-margin
hold-margin: $(addprefix $(CENSUS_DIR)/eq_part_,FF_fast_func.tsv FF_fast_shift.tsv)
	$(PYTHON) scripts/hold_census.py --dir $(CENSUS_DIR) --level eq_part --margin $(CENSUS_PART_MARGIN) \
		--estimate $(CENSUS_GRT_DIR)
