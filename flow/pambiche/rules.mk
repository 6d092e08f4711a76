# ============================================================================
# rules.mk : top-level build targets
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
ROOT           ?= $(abspath .)
DONT_USE       ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_BUILD      := $(ROOT)/build/pambiche
TOP_RESULTS    := $(TOP_BUILD)/results/asap7/pambiche/base
TOP_VIEWS      := $(TOP_BUILD)/views
TOP_CORES      := 8
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7

# Partition databases that the views are cut from: the routed ones, or for a
# trial of the top an earlier stage (PARTITION_STAGE=4_cts)
PARTITION_STAGE ?= 6_final
PARTITIONS      := lane accum
VIEW_CORNERS    := slow fast typical
partition_dir    = $(if $(filter 6_final,$(PARTITION_STAGE)),$(call final_dir,$(1)),$(ROOT)/build/$(1)/results/asap7/$(1)/base)
lane_odb        := $(call partition_dir,lane)/$(PARTITION_STAGE).odb
accum_odb       := $(call partition_dir,accum)/$(PARTITION_STAGE).odb
lane_spef       := $(if $(filter 6_final,$(PARTITION_STAGE)),$(call partition_dir,lane)/6_final.spef)
accum_spef      := $(if $(filter 6_final,$(PARTITION_STAGE)),$(call partition_dir,accum)/6_final.spef)
TABLE           := fakeregfile_64x64
BANK            := fakeregfile_128x64

top_orfs = python3 $(ROOT)/flow/common/stages.py pambiche && \
           $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(ROOT)/flow/pambiche/config.mk \
             WORK_HOME=$(TOP_BUILD) \
             PAMBICHE_ROOT=$(ROOT) \
             NUM_CORES=$(TOP_CORES) \
             DONT_USE_CELLS='$(DONT_USE)'

.PHONY: pambiche-views pambiche-synth pambiche-floorplan pambiche-ir pambiche-place \
        pambiche-cts pambiche-grt pambiche-route pambiche-final pambiche-gds \
        pambiche-report pambiche-targets pambiche-early pambiche-clean

# ----------------------------------------------------------------------------
# Partition and macro views
# ----------------------------------------------------------------------------

# Macro Liberty copies without internal power, so that power and IR runs count
# the specification's 2.5 mW a macro alone
$(TOP_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/pambiche/strip_power.py
	mkdir -p $(TOP_VIEWS)
	python3 flow/pambiche/strip_power.py $< $@

# Each partition view in its own OpenROAD run, one corner at a time; the LEF
# comes with the slow view. Run with -j to overlap them.
define partition_view
$(TOP_VIEWS)/$(1)_$(2).lib: $($(1)_odb) constraints/$(1)_func.sdc flow/pambiche/abstract.tcl $(TOP_VIEWS)/$(BANK).lib
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(TOP_VIEWS) PARTITION=$(1) VIEW_CORNER=$(2) \
	  VIEW_LIBS=$(TOP_VIEWS)/$(BANK).lib \
	  PARTITION_STAGE=$(PARTITION_STAGE) PARTITION_ODB=$($(1)_odb) PARTITION_SPEF=$($(1)_spef) PARTITION_SDC=$(ROOT)/constraints/$(1)_func.sdc \
	  openroad -exit -no_init -threads 1 flow/pambiche/abstract.tcl > $(TOP_VIEWS)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/$(1)_$(2).log; exit 1; }
endef
$(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call partition_view,$(partition),$(corner)))))

$(PARTITIONS:%=$(TOP_VIEWS)/%.lef): $(TOP_VIEWS)/%.lef: $(TOP_VIEWS)/%_slow.lib

TOP_VIEW_FILES := $(foreach partition,$(PARTITIONS),$(TOP_VIEWS)/$(partition).lef \
                    $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(partition)_$(corner).lib)) \
                  $(TOP_VIEWS)/$(TABLE).lib $(TOP_VIEWS)/$(BANK).lib

pambiche-views: $(TOP_VIEW_FILES)

# ----------------------------------------------------------------------------
# Synthesis, floorplan and placement
# ----------------------------------------------------------------------------

# Partitions are black boxes from their RTL, so this needs no partition build.
pambiche-synth: $(TOP_VIEWS)/$(TABLE).lib $(TOP_VIEWS)/$(BANK).lib
	$(top_orfs) $(TOP_RESULTS)/1_2_yosys.v

# The outline and the partitions' places follow from the partitions' LEF sizes.
pambiche-floorplan: pambiche-views pambiche-synth
	python3 flow/pambiche/floorplan.py --lane $(TOP_VIEWS)/lane.lef --accum $(TOP_VIEWS)/accum.lef \
	  --table $(PLATFORM_DIR)/lef/$(TABLE).lef --synth-stat $(TOP_BUILD)/reports/asap7/pambiche/base/synth_stat.txt \
	  --out $(TOP_BUILD)/floorplan
	$(top_orfs) floorplan

# Floorplan-stage static IR drop, an estimate: loads from the real cell counts
pambiche-ir:
	mkdir -p $(TOP_BUILD)/ir
	cd $(TOP_BUILD)/ir && \
	  PAMBICHE_FLOORPLAN=$(TOP_BUILD)/floorplan PAMBICHE_ODB=$(TOP_RESULTS)/2_floorplan.odb \
	  PAMBICHE_LANE_ODB=$(lane_odb) PAMBICHE_ACCUM_ODB=$(accum_odb) \
	  openroad -exit -no_init -threads $(TOP_CORES) $(ROOT)/flow/pambiche/ir.tcl > ir.log 2>&1 \
	  || { tail -20 ir.log; exit 1; }

pambiche-place: pambiche-floorplan
	$(top_orfs) place

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

pambiche-cts:
	$(top_orfs) do-cts

pambiche-grt:
	$(top_orfs) do-5_1_grt

pambiche-route:
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

pambiche-final:
	$(top_orfs) do-finish do-gds

# The whole top from routed partitions, each stage after its inputs
pambiche-gds: lane-gds accum-gds
	$(MAKE) --no-print-directory pambiche-place
	$(top_orfs) finish

# ----------------------------------------------------------------------------
# Placed timing, picture and early sign-off
# ----------------------------------------------------------------------------

pambiche-report:
	cd $(TOP_BUILD) && PAMBICHE_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(TOP_VIEWS) \
	  openroad -exit -no_init -threads $(TOP_CORES) $(ROOT)/flow/pambiche/report.tcl \
	  > $(TOP_BUILD)/report_placed.log 2>&1 || { tail -20 $(TOP_BUILD)/report_placed.log; exit 1; }
	PAMBICHE_ODB=$(TOP_RESULTS)/3_place.odb PAMBICHE_PICTURE=$(ROOT)/runs/pambiche/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/pambiche/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	! grep -q "Failed to write image" $(TOP_BUILD)/picture.log

# Floorplan, pin, macro and scan targets of the placed top
pambiche-targets:
	openroad -python -exit scripts/check_targets.py -- --level pambiche --odb $(TOP_RESULTS)/3_place.odb \
	  --synth $(TOP_RESULTS)/1_synth.odb --config flow/pambiche/config.mk

pambiche-early:
	signoff run signoff/pambiche.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/pambiche_early

pambiche-clean:
	rm -rf $(TOP_BUILD)
