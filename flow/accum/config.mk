# ============================================================================
# config.mk : accumulation partition flow settings
# ============================================================================

export DESIGN_NAME            = accum

include $(PAMBICHE_ROOT)/flow/common/common.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES          = $(PAMBICHE_ROOT)/rtl/pambiche_pkg.sv \
                                $(wildcard $(PAMBICHE_ROOT)/rtl/common/*.sv) \
                                $(wildcard $(PAMBICHE_ROOT)/rtl/accum/*.sv)
export SDC_FILE               = $(PAMBICHE_ROOT)/constraints/accum_flow.sdc
export PAMBICHE_SDC           = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The contribution buses enter beside the macro columns, where M4 alone has
# too few slots, so the west and east pins use M6 as well.
export IO_PLACER_H            = M4 M6

export PLACE_DENSITY          = 0.62

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER      = M6
