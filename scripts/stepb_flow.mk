# ============================================================================
# stepb_flow.mk : stepping-B metal ECOs, views and wire checks
# ============================================================================

# Stepping B starts from each level's final stepping-A database (flow/final.txt)
# and writes the flow variant stepb. Its OpenROAD runs take 4 threads, and its
# routing repeats exactly only at that count.
STEPB_CORES  := 4
STEPB_RTL    := $(ROOT)/build/stepb/rtl
LANE_A       := $(call final_dir,lane)
LANE_STEPB   := $(ROOT)/build/lane/results/asap7/lane/stepb
TOP_A        := $(call final_dir,pambiche)
TOP_STEPB    := $(TOP_BUILD)/results/asap7/pambiche/stepb
TOP_VIEWS_B  := $(TOP_BUILD)/views_b

stepb_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
               WORK_HOME=$(ROOT)/build/$(1) \
               FLOW_VARIANT=stepb \
               PAMBICHE_ROOT=$(ROOT) \
               NUM_CORES=$(STEPB_CORES) \
               DONT_USE_CELLS='$(DONT_USE)'

.PHONY: lane-stepb-synth lane-stepb lane-stepb-eco lane-stepb-check pambiche-stepb-synth pambiche-stepb pambiche-views-b \
        pambiche-stepb-check

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

# The patched RTL, synthesised as stepping A was, is the equivalence
# reference of the stepping-B netlist.
lane-stepb-synth: stepb-rtl
	mkdir -p $(LANE_STEPB)
	rm -f $(LANE_STEPB)/1_*
	$(call stepb_orfs,lane) \
	  VERILOG_FILES="$(STEPB_RTL)/pambiche_pkg.sv $$(echo $(STEPB_RTL)/common/*.sv $(STEPB_RTL)/lane/*.sv)" \
	  $(LANE_STEPB)/1_2_yosys.v

# The ECO runs in four sessions on copies of stepping A's final database: the
# spare wiring, the changed nets cut back to their pin vias, their route in a
# scratch design that holds every other wire, and the splice of that route.
# It runs again only when the content of its inputs changes.
LANE_ECO_INPUTS := $(LANE_A)/6_final.odb $(LANE_A)/6_final.sdc flow/eco/spares.tcl flow/eco/stepb_lane.tcl \
                   flow/eco/stepb_pin_vias.py flow/eco/stepb_route.py flow/eco/stepb_splice.py flow/eco/wire_paths.py \
                   flow/lane/config.mk flow/common/common.mk
LANE_ECO_STAMP  := $(ROOT)/build/lane/stamps/stepb.sha256
LANE_REPORTS_B  := $(ROOT)/build/lane/reports/asap7/lane/stepb

lane-stepb:
	@mkdir -p $(dir $(LANE_ECO_STAMP))
	@digest=$$(sha256sum $(LANE_ECO_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $(LANE_STEPB)/6_final.gds ] && [ "$$digest" = "$$(cat $(LANE_ECO_STAMP) 2>/dev/null)" ]; then \
	  echo "lane-stepb: inputs unchanged, $(LANE_STEPB)/6_final.* kept"; \
	else \
	  rm -f $(LANE_ECO_STAMP) && $(MAKE) --no-print-directory lane-stepb-eco && echo $$digest > $(LANE_ECO_STAMP); \
	fi
	$(MAKE) --no-print-directory lane-stepb-check

lane-stepb-eco:
	mkdir -p $(LANE_STEPB)
	rm -f $(LANE_STEPB)/5_* $(LANE_STEPB)/6_*
	for suffix in odb sdc; do \
	  cp $(LANE_A)/6_final.$$suffix $(LANE_STEPB)/6_0_routed.$$suffix; \
	done
	$(call stepb_orfs,lane) run RUN_SCRIPT=$(ROOT)/flow/eco/stepb_lane.tcl RUN_LOG_NAME_STEM=6_0_eco_edit
	$(call stepb_orfs,lane) run RUN_SCRIPT=$(ROOT)/flow/eco/stepb_pin_vias.py RUN_LOG_NAME_STEM=6_0_eco_cut
	$(call stepb_orfs,lane) run RUN_SCRIPT=$(ROOT)/flow/eco/stepb_route.py RUN_LOG_NAME_STEM=6_0_eco_route
	$(call stepb_orfs,lane) run RUN_SCRIPT=$(ROOT)/flow/eco/stepb_splice.py RUN_LOG_NAME_STEM=6_0_eco_splice
	$(call stepb_orfs,lane) do-finish do-gds

# Every unchanged net keeps its wires, and every changed net is joined and
# keeps the clock nets' spacing rule
lane-stepb-check:
	mkdir -p $(LANE_REPORTS_B)
	openroad -python -exit scripts/compare_wires.py --before $(LANE_A)/6_final.odb \
	  --after $(LANE_STEPB)/6_final.odb --report $(LANE_REPORTS_B)/wires.txt
	openroad -python -exit scripts/check_changed_nets.py --before $(LANE_A)/6_final.odb \
	  --after $(LANE_STEPB)/6_final.odb --report $(LANE_REPORTS_B)/changed_nets.txt

# ----------------------------------------------------------------------------
# Stepping-B views for the top
# ----------------------------------------------------------------------------

# The lane's views are cut from its stepping-B database, one corner a run as
# for stepping A. The accumulation partition and the register files keep
# their stepping-A views, which are copied beside them.
define lane_view_b
$(TOP_VIEWS_B)/lane_$(1).lib: $(LANE_STEPB)/6_final.odb constraints/lane_func.sdc flow/pambiche/abstract.tcl $(TOP_VIEWS)/$(BANK).lib
	mkdir -p $(TOP_VIEWS_B)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(TOP_VIEWS_B) PARTITION=lane VIEW_CORNER=$(1) \
	  VIEW_LIBS=$(TOP_VIEWS)/$(BANK).lib \
	  PARTITION_STAGE=6_final PARTITION_ODB=$(LANE_STEPB)/6_final.odb PARTITION_SPEF=$(LANE_STEPB)/6_final.spef \
	  PARTITION_SDC=$(ROOT)/constraints/lane_func.sdc \
	  openroad -exit -no_init -threads 1 flow/pambiche/abstract.tcl > $(TOP_VIEWS_B)/lane_$(1).log 2>&1 \
	  || { tail -20 $(TOP_VIEWS_B)/lane_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call lane_view_b,$(corner))))

$(TOP_VIEWS_B)/lane.lef: $(TOP_VIEWS_B)/lane_slow.lib

pambiche-views-b: $(VIEW_CORNERS:%=$(TOP_VIEWS_B)/lane_%.lib) $(TOP_VIEWS_B)/lane.lef
	cp $(TOP_VIEWS)/accum.lef $(VIEW_CORNERS:%=$(TOP_VIEWS)/accum_%.lib) \
	  $(TOP_VIEWS)/$(TABLE).lib $(TOP_VIEWS)/$(BANK).lib $(TOP_VIEWS_B)/

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

pambiche-stepb-synth: stepb-rtl
	mkdir -p $(TOP_STEPB)
	rm -f $(TOP_STEPB)/1_*
	$(call stepb_orfs,pambiche) \
	  VERILOG_FILES="$(STEPB_RTL)/pambiche_pkg.sv $$(echo $(STEPB_RTL)/common/*.sv $(STEPB_RTL)/lane/*.sv \
	    $(STEPB_RTL)/accum/*.sv $(STEPB_RTL)/top/*.sv $(ROOT)/macros/*.v)" \
	  $(TOP_STEPB)/1_2_yosys.v

pambiche-stepb: export ADDITIONAL_GDS = $(LANE_STEPB)/6_final.gds $(call final_dir,accum)/6_final.gds
pambiche-stepb: pambiche-views-b
	mkdir -p $(TOP_STEPB)
	rm -f $(TOP_STEPB)/5_* $(TOP_STEPB)/6_*
	for suffix in odb sdc; do \
	  cp $(TOP_A)/6_final.$$suffix $(TOP_STEPB)/6_0_routed.$$suffix; \
	done
	$(call stepb_orfs,pambiche) VIEWS=$(TOP_VIEWS_B) run RUN_SCRIPT=$(ROOT)/flow/eco/stepb_top.tcl RUN_LOG_NAME_STEM=6_0_eco_edit
	$(call stepb_orfs,pambiche) VIEWS=$(TOP_VIEWS_B) run RUN_SCRIPT=$(ROOT)/flow/eco/stepb_pin_vias.py RUN_LOG_NAME_STEM=6_0_eco_cut
	$(call stepb_orfs,pambiche) VIEWS=$(TOP_VIEWS_B) run RUN_SCRIPT=$(ROOT)/flow/eco/stepb_route.py RUN_LOG_NAME_STEM=6_0_eco_route
	$(call stepb_orfs,pambiche) VIEWS=$(TOP_VIEWS_B) run RUN_SCRIPT=$(ROOT)/flow/eco/stepb_splice.py RUN_LOG_NAME_STEM=6_0_eco_splice
	$(call stepb_orfs,pambiche) VIEWS=$(TOP_VIEWS_B) do-finish do-gds
	$(MAKE) --no-print-directory pambiche-stepb-check

pambiche-stepb-check:
	mkdir -p $(TOP_BUILD)/reports/asap7/pambiche/stepb
	openroad -python -exit scripts/compare_wires.py --before $(TOP_A)/6_final.odb \
	  --after $(TOP_STEPB)/6_final.odb --report $(TOP_BUILD)/reports/asap7/pambiche/stepb/wires.txt
	openroad -python -exit scripts/check_changed_nets.py --before $(TOP_A)/6_final.odb \
	  --after $(TOP_STEPB)/6_final.odb --report $(TOP_BUILD)/reports/asap7/pambiche/stepb/changed_nets.txt
