# ============================================================================
# final_rc.tcl : resistance of the power-only layers
# ============================================================================

# Values of the extraction rules, per square
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
