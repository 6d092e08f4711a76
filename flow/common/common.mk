# ============================================================================
# common.mk : flow settings shared by the partitions
# ============================================================================

export PLATFORM               = asap7
export DESIGN_NICKNAME        = $(DESIGN_NAME)
export PAMBICHE_FLOW          = $(PAMBICHE_ROOT)/flow

# Runs repeat exactly only at one thread count.
# The Makefile passes the thread count that is pinned for each level.
export NUM_CORES             ?= 8

# ----------------------------------------------------------------------------
# Sources and macros
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang

MACRO                         = fakeregfile_128x64
MACRO_LIB                     = $(PLATFORM_DIR)/lib/NLDM/$(MACRO).lib

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/$(MACRO).lef
export ADDITIONAL_LIBS        = $(MACRO_LIB)

# The register file macros have no layout of their own.
export GDS_ALLOW_EMPTY        = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT comes first because the first flavour gives the flip-flops and the clock
# tree. ABC runs once, from the flow, with the stock speed script.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# The flow SDC sources the sign-off SDC, where the flow's own search for the
# period finds nothing, so ABC would map without a delay target.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, halos and the synthesised area come from the floorplan generator.
FLOORPLAN                     = $(WORK_HOME)/floorplan
-include $(FLOORPLAN)/floorplan.mk

export MACRO_PLACEMENT_TCL    = $(FLOORPLAN)/macros.tcl
export PDN_TCL                = $(FLOORPLAN)/pdn.tcl
export PRE_IO_PLACEMENT_TCL   = $(FLOORPLAN)/pins.tcl
export TAPCELL_TCL            = $(PAMBICHE_FLOW)/common/tapcell.tcl
export POST_FLOORPLAN_TCL     = $(PAMBICHE_FLOW)/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(PAMBICHE_FLOW)/common/test_place.tcl

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so timing repair waits for the SDC to be
# read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PAMBICHE_FLOW)/common/pre_cts.tcl
export POST_CTS_TCL           = $(PAMBICHE_FLOW)/common/post_cts.tcl

# The tree is sized against M5 wire, driven by BUFx12 from an ICGx4 root gate.
# The macros' clock pins hang on the register tree two buffer levels above
# their nearest leaf (see the accumulation partition's clock tree record).
export CTS_WIRE_LAYER         = M5
export CTS_ROOT_GATE          = ICGx4_ASAP7_75t_L
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_LIFT       = 2
export CTS_SNAPSHOTS          = 1

export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 20
export POST_LEGAL_SETUP_SIZING = 1

# Hold repair may use the delay cells. HB4 is left out: at SS it gave 154 ps
# for a hold need of some 30 ps at FF, and so took most of a pin path's
# 177 ps (accumulation partition, routed run of the first pass).
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                                HB3xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
