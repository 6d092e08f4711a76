# ============================================================================
# pambiche.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/pambiche.limits.toml"
design  = "design.json"
patience = 3

[vars]
top    = "build/pambiche/results/asap7/pambiche/base"
views  = "build/pambiche/views"

[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pambiche_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pambiche_shift.sdc"]

# Scan ports: a fifth of the chain clock's period in each mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Hardened partitions and macros
# ----------------------------------------------------------------------------

# Each partition's GDS is its final database's (flow/final.txt).

[[macro]]
name = "lane"
lef  = "$views/lane.lef"
gds  = "build/lane/results/asap7/lane/base/6_final.gds"
lib  = { slow = "$views/lane_slow.lib", typical = "$views/lane_typical.lib", fast = "$views/lane_fast.lib" }

[[macro]]
name = "accum"
lef  = "$views/accum.lef"
gds  = "build/accum/results/asap7/accum/eco/6_final.gds"
lib  = { slow = "$views/accum_slow.lib", typical = "$views/accum_typical.lib", fast = "$views/accum_fast.lib" }

# The register files have a typical view only. Their Liberty is the flow's
# copy without internal power, so that power counts the 2.5 mW alone.
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$views/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$views/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset passes its own three-stage synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds both resets while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_bridge_apb.request"]
to     = ["u_core_regs.u_bridge_core.u_request_sync.*"]
reason = "bridge request into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.u_bridge_core.acknowledge"]
to     = ["u_apb.u_bridge_apb.u_acknowledge_sync.*"]
reason = "bridge acknowledge back into the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_bridge_apb.held_address", "u_apb.u_bridge_apb.held_write", "u_apb.u_bridge_apb.held_write_data"]
reason = "held while the request is up, sampled after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.read_data"]
reason = "held while the acknowledge is up, sampled after the synchronised acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.armed", "u_core_reset_sync.held*"]
to     = ["u_apb.u_armed_sync.*", "u_apb.u_core_in_reset_sync.*"]
reason = "armed and core-in-reset levels, reset to their blocking value"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.irq_level"]
to     = ["u_apb.u_irq_sync.*"]
reason = "interrupt level into the APB domain"

# The parameter table's own crossing (written on pclk, read on clk) lies
# inside the register file, where the check sees no crossing, and an entry
# for it matches nothing. The table is written only while the converter is
# disarmed (specification, section 5): the APB port refuses a table write
# with PSLVERR while the synchronised armed level is high, and the bench
# checks that refusal ("table write while armed").

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]",
          "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63:54 of a voxel beat are 0 (specification, section 3.7)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump sites on the 20 um grid from flow/pambiche/floorplan.py --sources:
# three feed points along each bump's own M9 strap, inside its 10 um pad,
# for the outline of 411 x 274 um (printed again when the outline changes).
[power]
mode = "func"
sources.VDD = [["M9", 14, 13], ["M9", 14, 17], ["M9", 14, 21], ["M9", 14, 53], ["M9", 14, 57], ["M9", 14, 61], ["M9", 14, 93], ["M9", 14, 97], ["M9", 14, 101], ["M9", 14, 133], ["M9", 14, 137], ["M9", 14, 141], ["M9", 14, 173], ["M9", 14, 177], ["M9", 14, 181], ["M9", 14, 213], ["M9", 14, 217], ["M9", 14, 221], ["M9", 14, 253], ["M9", 14, 257], ["M9", 14, 261], ["M9", 34, 33], ["M9", 34, 37], ["M9", 34, 41], ["M9", 34, 73], ["M9", 34, 77], ["M9", 34, 81], ["M9", 34, 113], ["M9", 34, 117], ["M9", 34, 121], ["M9", 34, 153], ["M9", 34, 157], ["M9", 34, 161], ["M9", 34, 193], ["M9", 34, 197], ["M9", 34, 201], ["M9", 34, 233], ["M9", 34, 237], ["M9", 34, 241], ["M9", 54, 13], ["M9", 54, 17], ["M9", 54, 21], ["M9", 54, 53], ["M9", 54, 57], ["M9", 54, 61], ["M9", 54, 93], ["M9", 54, 97], ["M9", 54, 101], ["M9", 54, 133], ["M9", 54, 137], ["M9", 54, 141], ["M9", 54, 173], ["M9", 54, 177], ["M9", 54, 181], ["M9", 54, 213], ["M9", 54, 217], ["M9", 54, 221], ["M9", 54, 253], ["M9", 54, 257], ["M9", 54, 261], ["M9", 74, 33], ["M9", 74, 37], ["M9", 74, 41], ["M9", 74, 73], ["M9", 74, 77], ["M9", 74, 81], ["M9", 74, 113], ["M9", 74, 117], ["M9", 74, 121], ["M9", 74, 153], ["M9", 74, 157], ["M9", 74, 161], ["M9", 74, 193], ["M9", 74, 197], ["M9", 74, 201], ["M9", 74, 233], ["M9", 74, 237], ["M9", 74, 241], ["M9", 94, 13], ["M9", 94, 17], ["M9", 94, 21], ["M9", 94, 53], ["M9", 94, 57], ["M9", 94, 61], ["M9", 94, 93], ["M9", 94, 97], ["M9", 94, 101], ["M9", 94, 133], ["M9", 94, 137], ["M9", 94, 141], ["M9", 94, 173], ["M9", 94, 177], ["M9", 94, 181], ["M9", 94, 213], ["M9", 94, 217], ["M9", 94, 221], ["M9", 94, 253], ["M9", 94, 257], ["M9", 94, 261], ["M9", 114, 33], ["M9", 114, 37], ["M9", 114, 41], ["M9", 114, 73], ["M9", 114, 77], ["M9", 114, 81], ["M9", 114, 113], ["M9", 114, 117], ["M9", 114, 121], ["M9", 114, 153], ["M9", 114, 157], ["M9", 114, 161], ["M9", 114, 193], ["M9", 114, 197], ["M9", 114, 201], ["M9", 114, 233], ["M9", 114, 237], ["M9", 114, 241], ["M9", 134, 13], ["M9", 134, 17], ["M9", 134, 21], ["M9", 134, 53], ["M9", 134, 57], ["M9", 134, 61], ["M9", 134, 93], ["M9", 134, 97], ["M9", 134, 101], ["M9", 134, 133], ["M9", 134, 137], ["M9", 134, 141], ["M9", 134, 173], ["M9", 134, 177], ["M9", 134, 181], ["M9", 134, 213], ["M9", 134, 217], ["M9", 134, 221], ["M9", 134, 253], ["M9", 134, 257], ["M9", 134, 261], ["M9", 154, 33], ["M9", 154, 37], ["M9", 154, 41], ["M9", 154, 73], ["M9", 154, 77], ["M9", 154, 81], ["M9", 154, 113], ["M9", 154, 117], ["M9", 154, 121], ["M9", 154, 153], ["M9", 154, 157], ["M9", 154, 161], ["M9", 154, 193], ["M9", 154, 197], ["M9", 154, 201], ["M9", 154, 233], ["M9", 154, 237], ["M9", 154, 241], ["M9", 174, 13], ["M9", 174, 17], ["M9", 174, 21], ["M9", 174, 53], ["M9", 174, 57], ["M9", 174, 61], ["M9", 174, 93], ["M9", 174, 97], ["M9", 174, 101], ["M9", 174, 133], ["M9", 174, 137], ["M9", 174, 141], ["M9", 174, 173], ["M9", 174, 177], ["M9", 174, 181], ["M9", 174, 213], ["M9", 174, 217], ["M9", 174, 221], ["M9", 174, 253], ["M9", 174, 257], ["M9", 174, 261], ["M9", 194, 33], ["M9", 194, 37], ["M9", 194, 41], ["M9", 194, 73], ["M9", 194, 77], ["M9", 194, 81], ["M9", 194, 113], ["M9", 194, 117], ["M9", 194, 121], ["M9", 194, 153], ["M9", 194, 157], ["M9", 194, 161], ["M9", 194, 193], ["M9", 194, 197], ["M9", 194, 201], ["M9", 194, 233], ["M9", 194, 237], ["M9", 194, 241], ["M9", 214, 13], ["M9", 214, 17], ["M9", 214, 21], ["M9", 214, 53], ["M9", 214, 57], ["M9", 214, 61], ["M9", 214, 93], ["M9", 214, 97], ["M9", 214, 101], ["M9", 214, 133], ["M9", 214, 137], ["M9", 214, 141], ["M9", 214, 173], ["M9", 214, 177], ["M9", 214, 181], ["M9", 214, 213], ["M9", 214, 217], ["M9", 214, 221], ["M9", 214, 253], ["M9", 214, 257], ["M9", 214, 261], ["M9", 234, 33], ["M9", 234, 37], ["M9", 234, 41], ["M9", 234, 73], ["M9", 234, 77], ["M9", 234, 81], ["M9", 234, 113], ["M9", 234, 117], ["M9", 234, 121], ["M9", 234, 153], ["M9", 234, 157], ["M9", 234, 161], ["M9", 234, 193], ["M9", 234, 197], ["M9", 234, 201], ["M9", 234, 233], ["M9", 234, 237], ["M9", 234, 241], ["M9", 254, 13], ["M9", 254, 17], ["M9", 254, 21], ["M9", 254, 53], ["M9", 254, 57], ["M9", 254, 61], ["M9", 254, 93], ["M9", 254, 97], ["M9", 254, 101], ["M9", 254, 133], ["M9", 254, 137], ["M9", 254, 141], ["M9", 254, 173], ["M9", 254, 177], ["M9", 254, 181], ["M9", 254, 213], ["M9", 254, 217], ["M9", 254, 221], ["M9", 254, 253], ["M9", 254, 257], ["M9", 254, 261], ["M9", 274, 33], ["M9", 274, 37], ["M9", 274, 41], ["M9", 274, 73], ["M9", 274, 77], ["M9", 274, 81], ["M9", 274, 113], ["M9", 274, 117], ["M9", 274, 121], ["M9", 274, 153], ["M9", 274, 157], ["M9", 274, 161], ["M9", 274, 193], ["M9", 274, 197], ["M9", 274, 201], ["M9", 274, 233], ["M9", 274, 237], ["M9", 274, 241], ["M9", 294, 13], ["M9", 294, 17], ["M9", 294, 21], ["M9", 294, 53], ["M9", 294, 57], ["M9", 294, 61], ["M9", 294, 93], ["M9", 294, 97], ["M9", 294, 101], ["M9", 294, 133], ["M9", 294, 137], ["M9", 294, 141], ["M9", 294, 173], ["M9", 294, 177], ["M9", 294, 181], ["M9", 294, 213], ["M9", 294, 217], ["M9", 294, 221], ["M9", 294, 253], ["M9", 294, 257], ["M9", 294, 261], ["M9", 314, 33], ["M9", 314, 37], ["M9", 314, 41], ["M9", 314, 73], ["M9", 314, 77], ["M9", 314, 81], ["M9", 314, 113], ["M9", 314, 117], ["M9", 314, 121], ["M9", 314, 153], ["M9", 314, 157], ["M9", 314, 161], ["M9", 314, 193], ["M9", 314, 197], ["M9", 314, 201], ["M9", 314, 233], ["M9", 314, 237], ["M9", 314, 241], ["M9", 334, 13], ["M9", 334, 17], ["M9", 334, 21], ["M9", 334, 53], ["M9", 334, 57], ["M9", 334, 61], ["M9", 334, 93], ["M9", 334, 97], ["M9", 334, 101], ["M9", 334, 133], ["M9", 334, 137], ["M9", 334, 141], ["M9", 334, 173], ["M9", 334, 177], ["M9", 334, 181], ["M9", 334, 213], ["M9", 334, 217], ["M9", 334, 221], ["M9", 334, 253], ["M9", 334, 257], ["M9", 334, 261], ["M9", 354, 33], ["M9", 354, 37], ["M9", 354, 41], ["M9", 354, 73], ["M9", 354, 77], ["M9", 354, 81], ["M9", 354, 113], ["M9", 354, 117], ["M9", 354, 121], ["M9", 354, 153], ["M9", 354, 157], ["M9", 354, 161], ["M9", 354, 193], ["M9", 354, 197], ["M9", 354, 201], ["M9", 354, 233], ["M9", 354, 237], ["M9", 354, 241], ["M9", 374, 13], ["M9", 374, 17], ["M9", 374, 21], ["M9", 374, 53], ["M9", 374, 57], ["M9", 374, 61], ["M9", 374, 93], ["M9", 374, 97], ["M9", 374, 101], ["M9", 374, 133], ["M9", 374, 137], ["M9", 374, 141], ["M9", 374, 173], ["M9", 374, 177], ["M9", 374, 181], ["M9", 374, 213], ["M9", 374, 217], ["M9", 374, 221], ["M9", 374, 253], ["M9", 374, 257], ["M9", 374, 261], ["M9", 394, 33], ["M9", 394, 37], ["M9", 394, 41], ["M9", 394, 73], ["M9", 394, 77], ["M9", 394, 81], ["M9", 394, 113], ["M9", 394, 117], ["M9", 394, 121], ["M9", 394, 153], ["M9", 394, 157], ["M9", 394, 161], ["M9", 394, 193], ["M9", 394, 197], ["M9", 394, 201], ["M9", 394, 233], ["M9", 394, 237], ["M9", 394, 241]]
sources.VSS = [["M9", 17, 33], ["M9", 17, 37], ["M9", 17, 41], ["M9", 17, 73], ["M9", 17, 77], ["M9", 17, 81], ["M9", 17, 113], ["M9", 17, 117], ["M9", 17, 121], ["M9", 17, 153], ["M9", 17, 157], ["M9", 17, 161], ["M9", 17, 193], ["M9", 17, 197], ["M9", 17, 201], ["M9", 17, 233], ["M9", 17, 237], ["M9", 17, 241], ["M9", 37, 13], ["M9", 37, 17], ["M9", 37, 21], ["M9", 37, 53], ["M9", 37, 57], ["M9", 37, 61], ["M9", 37, 93], ["M9", 37, 97], ["M9", 37, 101], ["M9", 37, 133], ["M9", 37, 137], ["M9", 37, 141], ["M9", 37, 173], ["M9", 37, 177], ["M9", 37, 181], ["M9", 37, 213], ["M9", 37, 217], ["M9", 37, 221], ["M9", 37, 253], ["M9", 37, 257], ["M9", 37, 261], ["M9", 57, 33], ["M9", 57, 37], ["M9", 57, 41], ["M9", 57, 73], ["M9", 57, 77], ["M9", 57, 81], ["M9", 57, 113], ["M9", 57, 117], ["M9", 57, 121], ["M9", 57, 153], ["M9", 57, 157], ["M9", 57, 161], ["M9", 57, 193], ["M9", 57, 197], ["M9", 57, 201], ["M9", 57, 233], ["M9", 57, 237], ["M9", 57, 241], ["M9", 77, 13], ["M9", 77, 17], ["M9", 77, 21], ["M9", 77, 53], ["M9", 77, 57], ["M9", 77, 61], ["M9", 77, 93], ["M9", 77, 97], ["M9", 77, 101], ["M9", 77, 133], ["M9", 77, 137], ["M9", 77, 141], ["M9", 77, 173], ["M9", 77, 177], ["M9", 77, 181], ["M9", 77, 213], ["M9", 77, 217], ["M9", 77, 221], ["M9", 77, 253], ["M9", 77, 257], ["M9", 77, 261], ["M9", 97, 33], ["M9", 97, 37], ["M9", 97, 41], ["M9", 97, 73], ["M9", 97, 77], ["M9", 97, 81], ["M9", 97, 113], ["M9", 97, 117], ["M9", 97, 121], ["M9", 97, 153], ["M9", 97, 157], ["M9", 97, 161], ["M9", 97, 193], ["M9", 97, 197], ["M9", 97, 201], ["M9", 97, 233], ["M9", 97, 237], ["M9", 97, 241], ["M9", 117, 13], ["M9", 117, 17], ["M9", 117, 21], ["M9", 117, 53], ["M9", 117, 57], ["M9", 117, 61], ["M9", 117, 93], ["M9", 117, 97], ["M9", 117, 101], ["M9", 117, 133], ["M9", 117, 137], ["M9", 117, 141], ["M9", 117, 173], ["M9", 117, 177], ["M9", 117, 181], ["M9", 117, 213], ["M9", 117, 217], ["M9", 117, 221], ["M9", 117, 253], ["M9", 117, 257], ["M9", 117, 261], ["M9", 137, 33], ["M9", 137, 37], ["M9", 137, 41], ["M9", 137, 73], ["M9", 137, 77], ["M9", 137, 81], ["M9", 137, 113], ["M9", 137, 117], ["M9", 137, 121], ["M9", 137, 153], ["M9", 137, 157], ["M9", 137, 161], ["M9", 137, 193], ["M9", 137, 197], ["M9", 137, 201], ["M9", 137, 233], ["M9", 137, 237], ["M9", 137, 241], ["M9", 157, 13], ["M9", 157, 17], ["M9", 157, 21], ["M9", 157, 53], ["M9", 157, 57], ["M9", 157, 61], ["M9", 157, 93], ["M9", 157, 97], ["M9", 157, 101], ["M9", 157, 133], ["M9", 157, 137], ["M9", 157, 141], ["M9", 157, 173], ["M9", 157, 177], ["M9", 157, 181], ["M9", 157, 213], ["M9", 157, 217], ["M9", 157, 221], ["M9", 157, 253], ["M9", 157, 257], ["M9", 157, 261], ["M9", 177, 33], ["M9", 177, 37], ["M9", 177, 41], ["M9", 177, 73], ["M9", 177, 77], ["M9", 177, 81], ["M9", 177, 113], ["M9", 177, 117], ["M9", 177, 121], ["M9", 177, 153], ["M9", 177, 157], ["M9", 177, 161], ["M9", 177, 193], ["M9", 177, 197], ["M9", 177, 201], ["M9", 177, 233], ["M9", 177, 237], ["M9", 177, 241], ["M9", 197, 13], ["M9", 197, 17], ["M9", 197, 21], ["M9", 197, 53], ["M9", 197, 57], ["M9", 197, 61], ["M9", 197, 93], ["M9", 197, 97], ["M9", 197, 101], ["M9", 197, 133], ["M9", 197, 137], ["M9", 197, 141], ["M9", 197, 173], ["M9", 197, 177], ["M9", 197, 181], ["M9", 197, 213], ["M9", 197, 217], ["M9", 197, 221], ["M9", 197, 253], ["M9", 197, 257], ["M9", 197, 261], ["M9", 217, 33], ["M9", 217, 37], ["M9", 217, 41], ["M9", 217, 73], ["M9", 217, 77], ["M9", 217, 81], ["M9", 217, 113], ["M9", 217, 117], ["M9", 217, 121], ["M9", 217, 153], ["M9", 217, 157], ["M9", 217, 161], ["M9", 217, 193], ["M9", 217, 197], ["M9", 217, 201], ["M9", 217, 233], ["M9", 217, 237], ["M9", 217, 241], ["M9", 237, 13], ["M9", 237, 17], ["M9", 237, 21], ["M9", 237, 53], ["M9", 237, 57], ["M9", 237, 61], ["M9", 237, 93], ["M9", 237, 97], ["M9", 237, 101], ["M9", 237, 133], ["M9", 237, 137], ["M9", 237, 141], ["M9", 237, 173], ["M9", 237, 177], ["M9", 237, 181], ["M9", 237, 213], ["M9", 237, 217], ["M9", 237, 221], ["M9", 237, 253], ["M9", 237, 257], ["M9", 237, 261], ["M9", 257, 33], ["M9", 257, 37], ["M9", 257, 41], ["M9", 257, 73], ["M9", 257, 77], ["M9", 257, 81], ["M9", 257, 113], ["M9", 257, 117], ["M9", 257, 121], ["M9", 257, 153], ["M9", 257, 157], ["M9", 257, 161], ["M9", 257, 193], ["M9", 257, 197], ["M9", 257, 201], ["M9", 257, 233], ["M9", 257, 237], ["M9", 257, 241], ["M9", 277, 13], ["M9", 277, 17], ["M9", 277, 21], ["M9", 277, 53], ["M9", 277, 57], ["M9", 277, 61], ["M9", 277, 93], ["M9", 277, 97], ["M9", 277, 101], ["M9", 277, 133], ["M9", 277, 137], ["M9", 277, 141], ["M9", 277, 173], ["M9", 277, 177], ["M9", 277, 181], ["M9", 277, 213], ["M9", 277, 217], ["M9", 277, 221], ["M9", 277, 253], ["M9", 277, 257], ["M9", 277, 261], ["M9", 297, 33], ["M9", 297, 37], ["M9", 297, 41], ["M9", 297, 73], ["M9", 297, 77], ["M9", 297, 81], ["M9", 297, 113], ["M9", 297, 117], ["M9", 297, 121], ["M9", 297, 153], ["M9", 297, 157], ["M9", 297, 161], ["M9", 297, 193], ["M9", 297, 197], ["M9", 297, 201], ["M9", 297, 233], ["M9", 297, 237], ["M9", 297, 241], ["M9", 317, 13], ["M9", 317, 17], ["M9", 317, 21], ["M9", 317, 53], ["M9", 317, 57], ["M9", 317, 61], ["M9", 317, 93], ["M9", 317, 97], ["M9", 317, 101], ["M9", 317, 133], ["M9", 317, 137], ["M9", 317, 141], ["M9", 317, 173], ["M9", 317, 177], ["M9", 317, 181], ["M9", 317, 213], ["M9", 317, 217], ["M9", 317, 221], ["M9", 317, 253], ["M9", 317, 257], ["M9", 317, 261], ["M9", 337, 33], ["M9", 337, 37], ["M9", 337, 41], ["M9", 337, 73], ["M9", 337, 77], ["M9", 337, 81], ["M9", 337, 113], ["M9", 337, 117], ["M9", 337, 121], ["M9", 337, 153], ["M9", 337, 157], ["M9", 337, 161], ["M9", 337, 193], ["M9", 337, 197], ["M9", 337, 201], ["M9", 337, 233], ["M9", 337, 237], ["M9", 337, 241], ["M9", 357, 13], ["M9", 357, 17], ["M9", 357, 21], ["M9", 357, 53], ["M9", 357, 57], ["M9", 357, 61], ["M9", 357, 93], ["M9", 357, 97], ["M9", 357, 101], ["M9", 357, 133], ["M9", 357, 137], ["M9", 357, 141], ["M9", 357, 173], ["M9", 357, 177], ["M9", 357, 181], ["M9", 357, 213], ["M9", 357, 217], ["M9", 357, 221], ["M9", 357, 253], ["M9", 357, 257], ["M9", 357, 261], ["M9", 377, 33], ["M9", 377, 37], ["M9", 377, 41], ["M9", 377, 73], ["M9", 377, 77], ["M9", 377, 81], ["M9", 377, 113], ["M9", 377, 117], ["M9", 377, 121], ["M9", 377, 153], ["M9", 377, 157], ["M9", 377, 161], ["M9", 377, 193], ["M9", 377, 197], ["M9", 377, 201], ["M9", 377, 233], ["M9", 377, 237], ["M9", 377, 241], ["M9", 397, 13], ["M9", 397, 17], ["M9", 397, 21], ["M9", 397, 53], ["M9", 397, 57], ["M9", 397, 61], ["M9", 397, 93], ["M9", 397, 97], ["M9", 397, 101], ["M9", 397, 133], ["M9", 397, 137], ["M9", 397, 141], ["M9", 397, 173], ["M9", 397, 177], ["M9", 397, 181], ["M9", 397, 213], ["M9", 397, 217], ["M9", 397, 221], ["M9", 397, 253], ["M9", 397, 257], ["M9", 397, 261]]
