# ============================================================================
# pambiche_b.toml : stepping-B top-level sign-off configuration
# ============================================================================

include = "signoff/pambiche.limits.toml"
design  = "design_b.json"
patience = 3

# design_b.json reads the copies of rtl/ and tb/ that make stepb-rtl patches
# from eco/. The ECO script on the routed stepping-A top writes the stepping-B
# database. The stepping-B lane views replace stepping A's, and the
# accumulation partition and the register files keep stepping A's views.
[vars]
top     = "build/pambiche/results/asap7/pambiche/stepb"
views   = "build/pambiche/views"
views_b = "build/pambiche/views_b"

# Equivalence compares the final netlist with a synthesis of the patched RTL.
[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# A metal-only change on spare cells against the final stepping-A top (the
# hold ECO, flow/final.txt): every cell, fill and tap stays in its place, and
# the top keeps its ports, pin shapes and order, outline and clock tree.
[frozen]
start = "build/pambiche/results/asap7/pambiche/eco/6_final.odb"
keep  = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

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

# The lane's GDS is its stepping-B database's, the accumulation partition's
# its final database's (flow/final.txt).

[[macro]]
name = "lane"
lef  = "$views_b/lane.lef"
gds  = "build/lane/results/asap7/lane/stepb/6_final.gds"
lib  = { slow = "$views_b/lane_slow.lib", typical = "$views_b/lane_typical.lib", fast = "$views_b/lane_fast.lib" }

[[macro]]
name = "accum"
lef  = "$views/accum.lef"
gds  = "build/accum/results/asap7/accum/vt/6_final.gds"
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
# for the outline of 414 x 276 um (printed again when the outline changes).
[power]
mode = "func"
sources.VDD = [["M9", 15.5, 14], ["M9", 15.5, 18], ["M9", 15.5, 22], ["M9", 15.5, 54], ["M9", 15.5, 58], ["M9", 15.5, 62], ["M9", 15.5, 94], ["M9", 15.5, 98], ["M9", 15.5, 102], ["M9", 15.5, 134], ["M9", 15.5, 138], ["M9", 15.5, 142], ["M9", 15.5, 174], ["M9", 15.5, 178], ["M9", 15.5, 182], ["M9", 15.5, 214], ["M9", 15.5, 218], ["M9", 15.5, 222], ["M9", 15.5, 254], ["M9", 15.5, 258], ["M9", 15.5, 262], ["M9", 35.5, 34], ["M9", 35.5, 38], ["M9", 35.5, 42], ["M9", 35.5, 74], ["M9", 35.5, 78], ["M9", 35.5, 82], ["M9", 35.5, 114], ["M9", 35.5, 118], ["M9", 35.5, 122], ["M9", 35.5, 154], ["M9", 35.5, 158], ["M9", 35.5, 162], ["M9", 35.5, 194], ["M9", 35.5, 198], ["M9", 35.5, 202], ["M9", 35.5, 234], ["M9", 35.5, 238], ["M9", 35.5, 242], ["M9", 55.5, 14], ["M9", 55.5, 18], ["M9", 55.5, 22], ["M9", 55.5, 54], ["M9", 55.5, 58], ["M9", 55.5, 62], ["M9", 55.5, 94], ["M9", 55.5, 98], ["M9", 55.5, 102], ["M9", 55.5, 134], ["M9", 55.5, 138], ["M9", 55.5, 142], ["M9", 55.5, 174], ["M9", 55.5, 178], ["M9", 55.5, 182], ["M9", 55.5, 214], ["M9", 55.5, 218], ["M9", 55.5, 222], ["M9", 55.5, 254], ["M9", 55.5, 258], ["M9", 55.5, 262], ["M9", 75.5, 34], ["M9", 75.5, 38], ["M9", 75.5, 42], ["M9", 75.5, 74], ["M9", 75.5, 78], ["M9", 75.5, 82], ["M9", 75.5, 114], ["M9", 75.5, 118], ["M9", 75.5, 122], ["M9", 75.5, 154], ["M9", 75.5, 158], ["M9", 75.5, 162], ["M9", 75.5, 194], ["M9", 75.5, 198], ["M9", 75.5, 202], ["M9", 75.5, 234], ["M9", 75.5, 238], ["M9", 75.5, 242], ["M9", 95.5, 14], ["M9", 95.5, 18], ["M9", 95.5, 22], ["M9", 95.5, 54], ["M9", 95.5, 58], ["M9", 95.5, 62], ["M9", 95.5, 94], ["M9", 95.5, 98], ["M9", 95.5, 102], ["M9", 95.5, 134], ["M9", 95.5, 138], ["M9", 95.5, 142], ["M9", 95.5, 174], ["M9", 95.5, 178], ["M9", 95.5, 182], ["M9", 95.5, 214], ["M9", 95.5, 218], ["M9", 95.5, 222], ["M9", 95.5, 254], ["M9", 95.5, 258], ["M9", 95.5, 262], ["M9", 115.5, 34], ["M9", 115.5, 38], ["M9", 115.5, 42], ["M9", 115.5, 74], ["M9", 115.5, 78], ["M9", 115.5, 82], ["M9", 115.5, 114], ["M9", 115.5, 118], ["M9", 115.5, 122], ["M9", 115.5, 154], ["M9", 115.5, 158], ["M9", 115.5, 162], ["M9", 115.5, 194], ["M9", 115.5, 198], ["M9", 115.5, 202], ["M9", 115.5, 234], ["M9", 115.5, 238], ["M9", 115.5, 242], ["M9", 135.5, 14], ["M9", 135.5, 18], ["M9", 135.5, 22], ["M9", 135.5, 54], ["M9", 135.5, 58], ["M9", 135.5, 62], ["M9", 135.5, 94], ["M9", 135.5, 98], ["M9", 135.5, 102], ["M9", 135.5, 134], ["M9", 135.5, 138], ["M9", 135.5, 142], ["M9", 135.5, 174], ["M9", 135.5, 178], ["M9", 135.5, 182], ["M9", 135.5, 214], ["M9", 135.5, 218], ["M9", 135.5, 222], ["M9", 135.5, 254], ["M9", 135.5, 258], ["M9", 135.5, 262], ["M9", 155.5, 34], ["M9", 155.5, 38], ["M9", 155.5, 42], ["M9", 155.5, 74], ["M9", 155.5, 78], ["M9", 155.5, 82], ["M9", 155.5, 114], ["M9", 155.5, 118], ["M9", 155.5, 122], ["M9", 155.5, 154], ["M9", 155.5, 158], ["M9", 155.5, 162], ["M9", 155.5, 194], ["M9", 155.5, 198], ["M9", 155.5, 202], ["M9", 155.5, 234], ["M9", 155.5, 238], ["M9", 155.5, 242], ["M9", 175.5, 14], ["M9", 175.5, 18], ["M9", 175.5, 22], ["M9", 175.5, 54], ["M9", 175.5, 58], ["M9", 175.5, 62], ["M9", 175.5, 94], ["M9", 175.5, 98], ["M9", 175.5, 102], ["M9", 175.5, 134], ["M9", 175.5, 138], ["M9", 175.5, 142], ["M9", 175.5, 174], ["M9", 175.5, 178], ["M9", 175.5, 182], ["M9", 175.5, 214], ["M9", 175.5, 218], ["M9", 175.5, 222], ["M9", 175.5, 254], ["M9", 175.5, 258], ["M9", 175.5, 262], ["M9", 195.5, 34], ["M9", 195.5, 38], ["M9", 195.5, 42], ["M9", 195.5, 74], ["M9", 195.5, 78], ["M9", 195.5, 82], ["M9", 195.5, 114], ["M9", 195.5, 118], ["M9", 195.5, 122], ["M9", 195.5, 154], ["M9", 195.5, 158], ["M9", 195.5, 162], ["M9", 195.5, 194], ["M9", 195.5, 198], ["M9", 195.5, 202], ["M9", 195.5, 234], ["M9", 195.5, 238], ["M9", 195.5, 242], ["M9", 215.5, 14], ["M9", 215.5, 18], ["M9", 215.5, 22], ["M9", 215.5, 54], ["M9", 215.5, 58], ["M9", 215.5, 62], ["M9", 215.5, 94], ["M9", 215.5, 98], ["M9", 215.5, 102], ["M9", 215.5, 134], ["M9", 215.5, 138], ["M9", 215.5, 142], ["M9", 215.5, 174], ["M9", 215.5, 178], ["M9", 215.5, 182], ["M9", 215.5, 214], ["M9", 215.5, 218], ["M9", 215.5, 222], ["M9", 215.5, 254], ["M9", 215.5, 258], ["M9", 215.5, 262], ["M9", 235.5, 34], ["M9", 235.5, 38], ["M9", 235.5, 42], ["M9", 235.5, 74], ["M9", 235.5, 78], ["M9", 235.5, 82], ["M9", 235.5, 114], ["M9", 235.5, 118], ["M9", 235.5, 122], ["M9", 235.5, 154], ["M9", 235.5, 158], ["M9", 235.5, 162], ["M9", 235.5, 194], ["M9", 235.5, 198], ["M9", 235.5, 202], ["M9", 235.5, 234], ["M9", 235.5, 238], ["M9", 235.5, 242], ["M9", 255.5, 14], ["M9", 255.5, 18], ["M9", 255.5, 22], ["M9", 255.5, 54], ["M9", 255.5, 58], ["M9", 255.5, 62], ["M9", 255.5, 94], ["M9", 255.5, 98], ["M9", 255.5, 102], ["M9", 255.5, 134], ["M9", 255.5, 138], ["M9", 255.5, 142], ["M9", 255.5, 174], ["M9", 255.5, 178], ["M9", 255.5, 182], ["M9", 255.5, 214], ["M9", 255.5, 218], ["M9", 255.5, 222], ["M9", 255.5, 254], ["M9", 255.5, 258], ["M9", 255.5, 262], ["M9", 275.5, 34], ["M9", 275.5, 38], ["M9", 275.5, 42], ["M9", 275.5, 74], ["M9", 275.5, 78], ["M9", 275.5, 82], ["M9", 275.5, 114], ["M9", 275.5, 118], ["M9", 275.5, 122], ["M9", 275.5, 154], ["M9", 275.5, 158], ["M9", 275.5, 162], ["M9", 275.5, 194], ["M9", 275.5, 198], ["M9", 275.5, 202], ["M9", 275.5, 234], ["M9", 275.5, 238], ["M9", 275.5, 242], ["M9", 295.5, 14], ["M9", 295.5, 18], ["M9", 295.5, 22], ["M9", 295.5, 54], ["M9", 295.5, 58], ["M9", 295.5, 62], ["M9", 295.5, 94], ["M9", 295.5, 98], ["M9", 295.5, 102], ["M9", 295.5, 134], ["M9", 295.5, 138], ["M9", 295.5, 142], ["M9", 295.5, 174], ["M9", 295.5, 178], ["M9", 295.5, 182], ["M9", 295.5, 214], ["M9", 295.5, 218], ["M9", 295.5, 222], ["M9", 295.5, 254], ["M9", 295.5, 258], ["M9", 295.5, 262], ["M9", 315.5, 34], ["M9", 315.5, 38], ["M9", 315.5, 42], ["M9", 315.5, 74], ["M9", 315.5, 78], ["M9", 315.5, 82], ["M9", 315.5, 114], ["M9", 315.5, 118], ["M9", 315.5, 122], ["M9", 315.5, 154], ["M9", 315.5, 158], ["M9", 315.5, 162], ["M9", 315.5, 194], ["M9", 315.5, 198], ["M9", 315.5, 202], ["M9", 315.5, 234], ["M9", 315.5, 238], ["M9", 315.5, 242], ["M9", 335.5, 14], ["M9", 335.5, 18], ["M9", 335.5, 22], ["M9", 335.5, 54], ["M9", 335.5, 58], ["M9", 335.5, 62], ["M9", 335.5, 94], ["M9", 335.5, 98], ["M9", 335.5, 102], ["M9", 335.5, 134], ["M9", 335.5, 138], ["M9", 335.5, 142], ["M9", 335.5, 174], ["M9", 335.5, 178], ["M9", 335.5, 182], ["M9", 335.5, 214], ["M9", 335.5, 218], ["M9", 335.5, 222], ["M9", 335.5, 254], ["M9", 335.5, 258], ["M9", 335.5, 262], ["M9", 355.5, 34], ["M9", 355.5, 38], ["M9", 355.5, 42], ["M9", 355.5, 74], ["M9", 355.5, 78], ["M9", 355.5, 82], ["M9", 355.5, 114], ["M9", 355.5, 118], ["M9", 355.5, 122], ["M9", 355.5, 154], ["M9", 355.5, 158], ["M9", 355.5, 162], ["M9", 355.5, 194], ["M9", 355.5, 198], ["M9", 355.5, 202], ["M9", 355.5, 234], ["M9", 355.5, 238], ["M9", 355.5, 242], ["M9", 375.5, 14], ["M9", 375.5, 18], ["M9", 375.5, 22], ["M9", 375.5, 54], ["M9", 375.5, 58], ["M9", 375.5, 62], ["M9", 375.5, 94], ["M9", 375.5, 98], ["M9", 375.5, 102], ["M9", 375.5, 134], ["M9", 375.5, 138], ["M9", 375.5, 142], ["M9", 375.5, 174], ["M9", 375.5, 178], ["M9", 375.5, 182], ["M9", 375.5, 214], ["M9", 375.5, 218], ["M9", 375.5, 222], ["M9", 375.5, 254], ["M9", 375.5, 258], ["M9", 375.5, 262], ["M9", 395.5, 34], ["M9", 395.5, 38], ["M9", 395.5, 42], ["M9", 395.5, 74], ["M9", 395.5, 78], ["M9", 395.5, 82], ["M9", 395.5, 114], ["M9", 395.5, 118], ["M9", 395.5, 122], ["M9", 395.5, 154], ["M9", 395.5, 158], ["M9", 395.5, 162], ["M9", 395.5, 194], ["M9", 395.5, 198], ["M9", 395.5, 202], ["M9", 395.5, 234], ["M9", 395.5, 238], ["M9", 395.5, 242]]
sources.VSS = [["M9", 18.5, 34], ["M9", 18.5, 38], ["M9", 18.5, 42], ["M9", 18.5, 74], ["M9", 18.5, 78], ["M9", 18.5, 82], ["M9", 18.5, 114], ["M9", 18.5, 118], ["M9", 18.5, 122], ["M9", 18.5, 154], ["M9", 18.5, 158], ["M9", 18.5, 162], ["M9", 18.5, 194], ["M9", 18.5, 198], ["M9", 18.5, 202], ["M9", 18.5, 234], ["M9", 18.5, 238], ["M9", 18.5, 242], ["M9", 38.5, 14], ["M9", 38.5, 18], ["M9", 38.5, 22], ["M9", 38.5, 54], ["M9", 38.5, 58], ["M9", 38.5, 62], ["M9", 38.5, 94], ["M9", 38.5, 98], ["M9", 38.5, 102], ["M9", 38.5, 134], ["M9", 38.5, 138], ["M9", 38.5, 142], ["M9", 38.5, 174], ["M9", 38.5, 178], ["M9", 38.5, 182], ["M9", 38.5, 214], ["M9", 38.5, 218], ["M9", 38.5, 222], ["M9", 38.5, 254], ["M9", 38.5, 258], ["M9", 38.5, 262], ["M9", 58.5, 34], ["M9", 58.5, 38], ["M9", 58.5, 42], ["M9", 58.5, 74], ["M9", 58.5, 78], ["M9", 58.5, 82], ["M9", 58.5, 114], ["M9", 58.5, 118], ["M9", 58.5, 122], ["M9", 58.5, 154], ["M9", 58.5, 158], ["M9", 58.5, 162], ["M9", 58.5, 194], ["M9", 58.5, 198], ["M9", 58.5, 202], ["M9", 58.5, 234], ["M9", 58.5, 238], ["M9", 58.5, 242], ["M9", 78.5, 14], ["M9", 78.5, 18], ["M9", 78.5, 22], ["M9", 78.5, 54], ["M9", 78.5, 58], ["M9", 78.5, 62], ["M9", 78.5, 94], ["M9", 78.5, 98], ["M9", 78.5, 102], ["M9", 78.5, 134], ["M9", 78.5, 138], ["M9", 78.5, 142], ["M9", 78.5, 174], ["M9", 78.5, 178], ["M9", 78.5, 182], ["M9", 78.5, 214], ["M9", 78.5, 218], ["M9", 78.5, 222], ["M9", 78.5, 254], ["M9", 78.5, 258], ["M9", 78.5, 262], ["M9", 98.5, 34], ["M9", 98.5, 38], ["M9", 98.5, 42], ["M9", 98.5, 74], ["M9", 98.5, 78], ["M9", 98.5, 82], ["M9", 98.5, 114], ["M9", 98.5, 118], ["M9", 98.5, 122], ["M9", 98.5, 154], ["M9", 98.5, 158], ["M9", 98.5, 162], ["M9", 98.5, 194], ["M9", 98.5, 198], ["M9", 98.5, 202], ["M9", 98.5, 234], ["M9", 98.5, 238], ["M9", 98.5, 242], ["M9", 118.5, 14], ["M9", 118.5, 18], ["M9", 118.5, 22], ["M9", 118.5, 54], ["M9", 118.5, 58], ["M9", 118.5, 62], ["M9", 118.5, 94], ["M9", 118.5, 98], ["M9", 118.5, 102], ["M9", 118.5, 134], ["M9", 118.5, 138], ["M9", 118.5, 142], ["M9", 118.5, 174], ["M9", 118.5, 178], ["M9", 118.5, 182], ["M9", 118.5, 214], ["M9", 118.5, 218], ["M9", 118.5, 222], ["M9", 118.5, 254], ["M9", 118.5, 258], ["M9", 118.5, 262], ["M9", 138.5, 34], ["M9", 138.5, 38], ["M9", 138.5, 42], ["M9", 138.5, 74], ["M9", 138.5, 78], ["M9", 138.5, 82], ["M9", 138.5, 114], ["M9", 138.5, 118], ["M9", 138.5, 122], ["M9", 138.5, 154], ["M9", 138.5, 158], ["M9", 138.5, 162], ["M9", 138.5, 194], ["M9", 138.5, 198], ["M9", 138.5, 202], ["M9", 138.5, 234], ["M9", 138.5, 238], ["M9", 138.5, 242], ["M9", 158.5, 14], ["M9", 158.5, 18], ["M9", 158.5, 22], ["M9", 158.5, 54], ["M9", 158.5, 58], ["M9", 158.5, 62], ["M9", 158.5, 94], ["M9", 158.5, 98], ["M9", 158.5, 102], ["M9", 158.5, 134], ["M9", 158.5, 138], ["M9", 158.5, 142], ["M9", 158.5, 174], ["M9", 158.5, 178], ["M9", 158.5, 182], ["M9", 158.5, 214], ["M9", 158.5, 218], ["M9", 158.5, 222], ["M9", 158.5, 254], ["M9", 158.5, 258], ["M9", 158.5, 262], ["M9", 178.5, 34], ["M9", 178.5, 38], ["M9", 178.5, 42], ["M9", 178.5, 74], ["M9", 178.5, 78], ["M9", 178.5, 82], ["M9", 178.5, 114], ["M9", 178.5, 118], ["M9", 178.5, 122], ["M9", 178.5, 154], ["M9", 178.5, 158], ["M9", 178.5, 162], ["M9", 178.5, 194], ["M9", 178.5, 198], ["M9", 178.5, 202], ["M9", 178.5, 234], ["M9", 178.5, 238], ["M9", 178.5, 242], ["M9", 198.5, 14], ["M9", 198.5, 18], ["M9", 198.5, 22], ["M9", 198.5, 54], ["M9", 198.5, 58], ["M9", 198.5, 62], ["M9", 198.5, 94], ["M9", 198.5, 98], ["M9", 198.5, 102], ["M9", 198.5, 134], ["M9", 198.5, 138], ["M9", 198.5, 142], ["M9", 198.5, 174], ["M9", 198.5, 178], ["M9", 198.5, 182], ["M9", 198.5, 214], ["M9", 198.5, 218], ["M9", 198.5, 222], ["M9", 198.5, 254], ["M9", 198.5, 258], ["M9", 198.5, 262], ["M9", 218.5, 34], ["M9", 218.5, 38], ["M9", 218.5, 42], ["M9", 218.5, 74], ["M9", 218.5, 78], ["M9", 218.5, 82], ["M9", 218.5, 114], ["M9", 218.5, 118], ["M9", 218.5, 122], ["M9", 218.5, 154], ["M9", 218.5, 158], ["M9", 218.5, 162], ["M9", 218.5, 194], ["M9", 218.5, 198], ["M9", 218.5, 202], ["M9", 218.5, 234], ["M9", 218.5, 238], ["M9", 218.5, 242], ["M9", 238.5, 14], ["M9", 238.5, 18], ["M9", 238.5, 22], ["M9", 238.5, 54], ["M9", 238.5, 58], ["M9", 238.5, 62], ["M9", 238.5, 94], ["M9", 238.5, 98], ["M9", 238.5, 102], ["M9", 238.5, 134], ["M9", 238.5, 138], ["M9", 238.5, 142], ["M9", 238.5, 174], ["M9", 238.5, 178], ["M9", 238.5, 182], ["M9", 238.5, 214], ["M9", 238.5, 218], ["M9", 238.5, 222], ["M9", 238.5, 254], ["M9", 238.5, 258], ["M9", 238.5, 262], ["M9", 258.5, 34], ["M9", 258.5, 38], ["M9", 258.5, 42], ["M9", 258.5, 74], ["M9", 258.5, 78], ["M9", 258.5, 82], ["M9", 258.5, 114], ["M9", 258.5, 118], ["M9", 258.5, 122], ["M9", 258.5, 154], ["M9", 258.5, 158], ["M9", 258.5, 162], ["M9", 258.5, 194], ["M9", 258.5, 198], ["M9", 258.5, 202], ["M9", 258.5, 234], ["M9", 258.5, 238], ["M9", 258.5, 242], ["M9", 278.5, 14], ["M9", 278.5, 18], ["M9", 278.5, 22], ["M9", 278.5, 54], ["M9", 278.5, 58], ["M9", 278.5, 62], ["M9", 278.5, 94], ["M9", 278.5, 98], ["M9", 278.5, 102], ["M9", 278.5, 134], ["M9", 278.5, 138], ["M9", 278.5, 142], ["M9", 278.5, 174], ["M9", 278.5, 178], ["M9", 278.5, 182], ["M9", 278.5, 214], ["M9", 278.5, 218], ["M9", 278.5, 222], ["M9", 278.5, 254], ["M9", 278.5, 258], ["M9", 278.5, 262], ["M9", 298.5, 34], ["M9", 298.5, 38], ["M9", 298.5, 42], ["M9", 298.5, 74], ["M9", 298.5, 78], ["M9", 298.5, 82], ["M9", 298.5, 114], ["M9", 298.5, 118], ["M9", 298.5, 122], ["M9", 298.5, 154], ["M9", 298.5, 158], ["M9", 298.5, 162], ["M9", 298.5, 194], ["M9", 298.5, 198], ["M9", 298.5, 202], ["M9", 298.5, 234], ["M9", 298.5, 238], ["M9", 298.5, 242], ["M9", 318.5, 14], ["M9", 318.5, 18], ["M9", 318.5, 22], ["M9", 318.5, 54], ["M9", 318.5, 58], ["M9", 318.5, 62], ["M9", 318.5, 94], ["M9", 318.5, 98], ["M9", 318.5, 102], ["M9", 318.5, 134], ["M9", 318.5, 138], ["M9", 318.5, 142], ["M9", 318.5, 174], ["M9", 318.5, 178], ["M9", 318.5, 182], ["M9", 318.5, 214], ["M9", 318.5, 218], ["M9", 318.5, 222], ["M9", 318.5, 254], ["M9", 318.5, 258], ["M9", 318.5, 262], ["M9", 338.5, 34], ["M9", 338.5, 38], ["M9", 338.5, 42], ["M9", 338.5, 74], ["M9", 338.5, 78], ["M9", 338.5, 82], ["M9", 338.5, 114], ["M9", 338.5, 118], ["M9", 338.5, 122], ["M9", 338.5, 154], ["M9", 338.5, 158], ["M9", 338.5, 162], ["M9", 338.5, 194], ["M9", 338.5, 198], ["M9", 338.5, 202], ["M9", 338.5, 234], ["M9", 338.5, 238], ["M9", 338.5, 242], ["M9", 358.5, 14], ["M9", 358.5, 18], ["M9", 358.5, 22], ["M9", 358.5, 54], ["M9", 358.5, 58], ["M9", 358.5, 62], ["M9", 358.5, 94], ["M9", 358.5, 98], ["M9", 358.5, 102], ["M9", 358.5, 134], ["M9", 358.5, 138], ["M9", 358.5, 142], ["M9", 358.5, 174], ["M9", 358.5, 178], ["M9", 358.5, 182], ["M9", 358.5, 214], ["M9", 358.5, 218], ["M9", 358.5, 222], ["M9", 358.5, 254], ["M9", 358.5, 258], ["M9", 358.5, 262], ["M9", 378.5, 34], ["M9", 378.5, 38], ["M9", 378.5, 42], ["M9", 378.5, 74], ["M9", 378.5, 78], ["M9", 378.5, 82], ["M9", 378.5, 114], ["M9", 378.5, 118], ["M9", 378.5, 122], ["M9", 378.5, 154], ["M9", 378.5, 158], ["M9", 378.5, 162], ["M9", 378.5, 194], ["M9", 378.5, 198], ["M9", 378.5, 202], ["M9", 378.5, 234], ["M9", 378.5, 238], ["M9", 378.5, 242], ["M9", 398.5, 14], ["M9", 398.5, 18], ["M9", 398.5, 22], ["M9", 398.5, 54], ["M9", 398.5, 58], ["M9", 398.5, 62], ["M9", 398.5, 94], ["M9", 398.5, 98], ["M9", 398.5, 102], ["M9", 398.5, 134], ["M9", 398.5, 138], ["M9", 398.5, 142], ["M9", 398.5, 174], ["M9", 398.5, 178], ["M9", 398.5, 182], ["M9", 398.5, 214], ["M9", 398.5, 218], ["M9", 398.5, 222], ["M9", 398.5, 254], ["M9", 398.5, 258], ["M9", 398.5, 262]]
