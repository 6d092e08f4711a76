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
