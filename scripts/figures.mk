# ============================================================================
# figures.mk : spare-cell map and level figures
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
ROOT          ?= $(abspath .)
FIGURE_LEVELS := lane accum pambiche
FIGURES       := $(ROOT)/build/level_figures
FIGURE_VIEWS  := $(ROOT)/build/pambiche/views

# Each level's routed database is read unless ODB names another. SDC and
# SPEF default to the files beside it, SYNTH_ODB to the base run's synthesis
# database, since an ECO variant holds none. SPEF=none estimates the
# parasitics from placement instead, for databases before routing.
figures_odb   = $(or $(ODB),$(call final_dir,$(1))/6_final.odb)

# Outputs are named by level and database (lane_6_final_spares.png).
figures_name  = $(1)_$(notdir $(basename $(call figures_odb,$(1))))

.PHONY: $(FIGURE_LEVELS:%=%-spares) $(FIGURE_LEVELS:%=%-figures)

# ----------------------------------------------------------------------------
# Spare share, reach and map
# ----------------------------------------------------------------------------

$(FIGURE_LEVELS:%=%-spares): %-spares:
	mkdir -p $(FIGURES)
	openroad -python -exit $(ROOT)/scripts/spare_map.py --odb $(call figures_odb,$*) \
	  --name $(call figures_name,$*) --out $(FIGURES) > $(FIGURES)/$(call figures_name,$*)_spares.log 2>&1; \
	  status=$$?; cat $(FIGURES)/$(call figures_name,$*)_spares.log; exit $$status

# Both steppings of a changed level: stepping B's map, with the spares whose
# connections differ from stepping A's final database ringed
STEPB_LEVELS := lane pambiche
.PHONY: $(STEPB_LEVELS:%=%-spares-b) $(STEPB_LEVELS:%=%-spares-test)

$(STEPB_LEVELS:%=%-spares-b): %-spares-b:
	mkdir -p $(FIGURES)
	openroad -python -exit $(ROOT)/scripts/spare_map.py --base $(call final_dir,$*)/6_final.odb \
	  --odb $(or $(ODB),$(ROOT)/build/$*/results/asap7/$*/stepb/6_final.odb) \
	  --name $*_stepb --out $(FIGURES) > $(FIGURES)/$*_stepb_spares.log 2>&1; \
	  status=$$?; cat $(FIGURES)/$*_stepb_spares.log; exit $$status

# Test of the comparison: one spare input reconnected in a copy of stepping
# A's database, which the map must report alone
SPARE_TEST := $(ROOT)/build/spare_test
$(STEPB_LEVELS:%=%-spares-test): %-spares-test:
	mkdir -p $(SPARE_TEST)
	openroad -python -exit $(ROOT)/scripts/spare_reconnect.py --odb $(call final_dir,$*)/6_final.odb \
	  --out $(SPARE_TEST)/$*_reconnected.odb > $(SPARE_TEST)/$*_reconnect.log 2>&1 \
	  || { cat $(SPARE_TEST)/$*_reconnect.log; exit 1; }
	rm -f $(SPARE_TEST)/$*_reconnected_spares.csv
	-openroad -python -exit $(ROOT)/scripts/spare_map.py --base $(call final_dir,$*)/6_final.odb \
	  --odb $(SPARE_TEST)/$*_reconnected.odb --name $*_reconnected --out $(SPARE_TEST) \
	  > $(SPARE_TEST)/$*_reconnected_spares.log 2>&1
	grep -E '^(Reconnected|Taken|  spare_)' $(SPARE_TEST)/$*_reconnect.log $(SPARE_TEST)/$*_reconnected_spares.log
	expected=$$(sed -n 's/^Reconnected \([^ ]*\) .*/\1/p' $(SPARE_TEST)/$*_reconnect.log); \
	  taken=$$(awk -F, 'NR > 1 && $$7 == 1 {print $$1}' $(SPARE_TEST)/$*_reconnected_spares.csv); \
	  test -n "$$expected" && test "$$taken" = "$$expected" \
	  && echo "PASS the map reports $$expected alone" \
	  || { echo "FAIL the map reports '$$taken' for '$$expected'"; exit 1; }

# ----------------------------------------------------------------------------
# Utilization, SLVT share, insertion delay and skew
# ----------------------------------------------------------------------------

$(FIGURE_LEVELS:%=%-figures): %-figures:
	mkdir -p $(FIGURES)
	LEVEL=$* FLOW_HOME=$(FLOW_HOME) VIEWS=$(FIGURE_VIEWS) \
	  DATABASE=$(call figures_odb,$*) \
	  SDC=$(or $(SDC),$(basename $(call figures_odb,$*)).sdc) \
	  SPEF=$(or $(SPEF),$(basename $(call figures_odb,$*)).spef) \
	  SYNTH_DATABASE=$(or $(SYNTH_ODB),$(ROOT)/build/$*/results/asap7/$*/base/1_synth.odb) \
	  openroad -exit -no_init -threads 2 $(ROOT)/scripts/level_figures.tcl \
	  > $(FIGURES)/$(call figures_name,$*)_figures.log 2>&1; \
	  status=$$?; cat $(FIGURES)/$(call figures_name,$*)_figures.log; exit $$status
