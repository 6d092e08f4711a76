# ============================================================================
# canonicalize.tcl : register arrays mapped word by word, every register kept
# ============================================================================

# Synthesis takes unpacked register arrays (the interpolator's range words,
# the mapper's square-root stages) as memories, and its memory passes merge
# their words into wider ones: the flip-flops of u_interp.range_base were named
# range_base[0][0] to [0][63] and [1][0] to [1][63], so that the netlist's
# registers no longer paired with the RTL's in the rtl comparison (lane
# route 2, 790 registers). Each array is mapped here, one register word for
# each index, so that its flip-flops keep the RTL's names (range_base[3][15]).
yosys proc -norom
yosys memory_collect
yosys memory_map

# Synthesis also merges a register with an equal one and drops registers that
# hold a constant or that nothing reads. Lane route 3 lost 136 RTL registers
# so (among them the read address bits that two banks share, and the low
# bits of the interpolator's products), and the registers that read them then
# compared against free inputs (129 registers and 42 bank address inputs).
# Every register is kept, as the RTL writes it: a trial synthesis kept all
# 56 read address bits for 3.2% more area.
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$dffsr}
