# ============================================================================
# canonicalize.tcl : register arrays mapped word by word before synthesis
# ============================================================================

# Synthesis takes unpacked register arrays (the interpolator's range words,
# the mapper's square-root stages) as memories, and its memory passes merge
# their words into wider ones: the flip-flops of u_interp.range_base were named
# range_base[0][0] to [0][63] and [1][0] to [1][63], so that the netlist's
# registers no longer paired with the RTL's in the rtl comparison (lane
# route 2). Each array is mapped here, one register word for each index, so
# that its flip-flops keep the RTL's names (range_base[3][15]).
yosys proc -norom
yosys memory_collect
yosys memory_map
