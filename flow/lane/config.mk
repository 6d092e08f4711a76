# ============================================================================
# config.mk : lane partition flow settings
# ============================================================================

export DESIGN_NAME            = lane

include $(PAMBICHE_ROOT)/flow/common/common.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES          = $(PAMBICHE_ROOT)/rtl/pambiche_pkg.sv \
                                $(wildcard $(PAMBICHE_ROOT)/rtl/common/*.sv) \
                                $(wildcard $(PAMBICHE_ROOT)/rtl/lane/*.sv)
export SDC_FILE               = $(PAMBICHE_ROOT)/constraints/lane_flow.sdc
export PAMBICHE_SDC           = $(SDC_FILE)

# The rotator's sine table is a 512 x 15 constant array, which Yosys lists as
# a memory before it becomes gates.
export SYNTH_MEMORY_MAX_BITS  = 8192

# Register arrays are mapped word by word before synthesis, so that their
# flip-flops keep the RTL's names (see canonicalize.tcl).
export SYNTH_CANONICALIZE_TCL = $(PAMBICHE_FLOW)/lane/canonicalize.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62

# Slew is repaired to 80% of the limit: route 2 met it in the flow and missed
# it at sign-off on 31 pins, by up to 0.338 ns against 0.32 ns at SS (5.6%).
export SLEW_MARGIN            = 20

# Soft blockages keep the global placer out of the bank channels
export POST_MACRO_PLACE_TCL   = $(PAMBICHE_FLOW)/lane/channels.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER      = M5
