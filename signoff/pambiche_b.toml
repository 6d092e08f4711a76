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
# for the outline of 409 x 272.667 um (printed again when the outline changes).
[power]
mode = "func"
sources.VDD = [["M9", 13, 12.333], ["M9", 13, 16.333], ["M9", 13, 20.333], ["M9", 13, 52.333], ["M9", 13, 56.333], ["M9", 13, 60.333], ["M9", 13, 92.333], ["M9", 13, 96.333], ["M9", 13, 100.333], ["M9", 13, 132.333], ["M9", 13, 136.333], ["M9", 13, 140.333], ["M9", 13, 172.333], ["M9", 13, 176.333], ["M9", 13, 180.333], ["M9", 13, 212.333], ["M9", 13, 216.333], ["M9", 13, 220.333], ["M9", 13, 252.333], ["M9", 13, 256.333], ["M9", 13, 260.333], ["M9", 33, 32.333], ["M9", 33, 36.333], ["M9", 33, 40.333], ["M9", 33, 72.333], ["M9", 33, 76.333], ["M9", 33, 80.333], ["M9", 33, 112.333], ["M9", 33, 116.333], ["M9", 33, 120.333], ["M9", 33, 152.333], ["M9", 33, 156.333], ["M9", 33, 160.333], ["M9", 33, 192.333], ["M9", 33, 196.333], ["M9", 33, 200.333], ["M9", 33, 232.333], ["M9", 33, 236.333], ["M9", 33, 240.333], ["M9", 53, 12.333], ["M9", 53, 16.333], ["M9", 53, 20.333], ["M9", 53, 52.333], ["M9", 53, 56.333], ["M9", 53, 60.333], ["M9", 53, 92.333], ["M9", 53, 96.333], ["M9", 53, 100.333], ["M9", 53, 132.333], ["M9", 53, 136.333], ["M9", 53, 140.333], ["M9", 53, 172.333], ["M9", 53, 176.333], ["M9", 53, 180.333], ["M9", 53, 212.333], ["M9", 53, 216.333], ["M9", 53, 220.333], ["M9", 53, 252.333], ["M9", 53, 256.333], ["M9", 53, 260.333], ["M9", 73, 32.333], ["M9", 73, 36.333], ["M9", 73, 40.333], ["M9", 73, 72.333], ["M9", 73, 76.333], ["M9", 73, 80.333], ["M9", 73, 112.333], ["M9", 73, 116.333], ["M9", 73, 120.333], ["M9", 73, 152.333], ["M9", 73, 156.333], ["M9", 73, 160.333], ["M9", 73, 192.333], ["M9", 73, 196.333], ["M9", 73, 200.333], ["M9", 73, 232.333], ["M9", 73, 236.333], ["M9", 73, 240.333], ["M9", 93, 12.333], ["M9", 93, 16.333], ["M9", 93, 20.333], ["M9", 93, 52.333], ["M9", 93, 56.333], ["M9", 93, 60.333], ["M9", 93, 92.333], ["M9", 93, 96.333], ["M9", 93, 100.333], ["M9", 93, 132.333], ["M9", 93, 136.333], ["M9", 93, 140.333], ["M9", 93, 172.333], ["M9", 93, 176.333], ["M9", 93, 180.333], ["M9", 93, 212.333], ["M9", 93, 216.333], ["M9", 93, 220.333], ["M9", 93, 252.333], ["M9", 93, 256.333], ["M9", 93, 260.333], ["M9", 113, 32.333], ["M9", 113, 36.333], ["M9", 113, 40.333], ["M9", 113, 72.333], ["M9", 113, 76.333], ["M9", 113, 80.333], ["M9", 113, 112.333], ["M9", 113, 116.333], ["M9", 113, 120.333], ["M9", 113, 152.333], ["M9", 113, 156.333], ["M9", 113, 160.333], ["M9", 113, 192.333], ["M9", 113, 196.333], ["M9", 113, 200.333], ["M9", 113, 232.333], ["M9", 113, 236.333], ["M9", 113, 240.333], ["M9", 133, 12.333], ["M9", 133, 16.333], ["M9", 133, 20.333], ["M9", 133, 52.333], ["M9", 133, 56.333], ["M9", 133, 60.333], ["M9", 133, 92.333], ["M9", 133, 96.333], ["M9", 133, 100.333], ["M9", 133, 132.333], ["M9", 133, 136.333], ["M9", 133, 140.333], ["M9", 133, 172.333], ["M9", 133, 176.333], ["M9", 133, 180.333], ["M9", 133, 212.333], ["M9", 133, 216.333], ["M9", 133, 220.333], ["M9", 133, 252.333], ["M9", 133, 256.333], ["M9", 133, 260.333], ["M9", 153, 32.333], ["M9", 153, 36.333], ["M9", 153, 40.333], ["M9", 153, 72.333], ["M9", 153, 76.333], ["M9", 153, 80.333], ["M9", 153, 112.333], ["M9", 153, 116.333], ["M9", 153, 120.333], ["M9", 153, 152.333], ["M9", 153, 156.333], ["M9", 153, 160.333], ["M9", 153, 192.333], ["M9", 153, 196.333], ["M9", 153, 200.333], ["M9", 153, 232.333], ["M9", 153, 236.333], ["M9", 153, 240.333], ["M9", 173, 12.333], ["M9", 173, 16.333], ["M9", 173, 20.333], ["M9", 173, 52.333], ["M9", 173, 56.333], ["M9", 173, 60.333], ["M9", 173, 92.333], ["M9", 173, 96.333], ["M9", 173, 100.333], ["M9", 173, 132.333], ["M9", 173, 136.333], ["M9", 173, 140.333], ["M9", 173, 172.333], ["M9", 173, 176.333], ["M9", 173, 180.333], ["M9", 173, 212.333], ["M9", 173, 216.333], ["M9", 173, 220.333], ["M9", 173, 252.333], ["M9", 173, 256.333], ["M9", 173, 260.333], ["M9", 193, 32.333], ["M9", 193, 36.333], ["M9", 193, 40.333], ["M9", 193, 72.333], ["M9", 193, 76.333], ["M9", 193, 80.333], ["M9", 193, 112.333], ["M9", 193, 116.333], ["M9", 193, 120.333], ["M9", 193, 152.333], ["M9", 193, 156.333], ["M9", 193, 160.333], ["M9", 193, 192.333], ["M9", 193, 196.333], ["M9", 193, 200.333], ["M9", 193, 232.333], ["M9", 193, 236.333], ["M9", 193, 240.333], ["M9", 213, 12.333], ["M9", 213, 16.333], ["M9", 213, 20.333], ["M9", 213, 52.333], ["M9", 213, 56.333], ["M9", 213, 60.333], ["M9", 213, 92.333], ["M9", 213, 96.333], ["M9", 213, 100.333], ["M9", 213, 132.333], ["M9", 213, 136.333], ["M9", 213, 140.333], ["M9", 213, 172.333], ["M9", 213, 176.333], ["M9", 213, 180.333], ["M9", 213, 212.333], ["M9", 213, 216.333], ["M9", 213, 220.333], ["M9", 213, 252.333], ["M9", 213, 256.333], ["M9", 213, 260.333], ["M9", 233, 32.333], ["M9", 233, 36.333], ["M9", 233, 40.333], ["M9", 233, 72.333], ["M9", 233, 76.333], ["M9", 233, 80.333], ["M9", 233, 112.333], ["M9", 233, 116.333], ["M9", 233, 120.333], ["M9", 233, 152.333], ["M9", 233, 156.333], ["M9", 233, 160.333], ["M9", 233, 192.333], ["M9", 233, 196.333], ["M9", 233, 200.333], ["M9", 233, 232.333], ["M9", 233, 236.333], ["M9", 233, 240.333], ["M9", 253, 12.333], ["M9", 253, 16.333], ["M9", 253, 20.333], ["M9", 253, 52.333], ["M9", 253, 56.333], ["M9", 253, 60.333], ["M9", 253, 92.333], ["M9", 253, 96.333], ["M9", 253, 100.333], ["M9", 253, 132.333], ["M9", 253, 136.333], ["M9", 253, 140.333], ["M9", 253, 172.333], ["M9", 253, 176.333], ["M9", 253, 180.333], ["M9", 253, 212.333], ["M9", 253, 216.333], ["M9", 253, 220.333], ["M9", 253, 252.333], ["M9", 253, 256.333], ["M9", 253, 260.333], ["M9", 273, 32.333], ["M9", 273, 36.333], ["M9", 273, 40.333], ["M9", 273, 72.333], ["M9", 273, 76.333], ["M9", 273, 80.333], ["M9", 273, 112.333], ["M9", 273, 116.333], ["M9", 273, 120.333], ["M9", 273, 152.333], ["M9", 273, 156.333], ["M9", 273, 160.333], ["M9", 273, 192.333], ["M9", 273, 196.333], ["M9", 273, 200.333], ["M9", 273, 232.333], ["M9", 273, 236.333], ["M9", 273, 240.333], ["M9", 293, 12.333], ["M9", 293, 16.333], ["M9", 293, 20.333], ["M9", 293, 52.333], ["M9", 293, 56.333], ["M9", 293, 60.333], ["M9", 293, 92.333], ["M9", 293, 96.333], ["M9", 293, 100.333], ["M9", 293, 132.333], ["M9", 293, 136.333], ["M9", 293, 140.333], ["M9", 293, 172.333], ["M9", 293, 176.333], ["M9", 293, 180.333], ["M9", 293, 212.333], ["M9", 293, 216.333], ["M9", 293, 220.333], ["M9", 293, 252.333], ["M9", 293, 256.333], ["M9", 293, 260.333], ["M9", 313, 32.333], ["M9", 313, 36.333], ["M9", 313, 40.333], ["M9", 313, 72.333], ["M9", 313, 76.333], ["M9", 313, 80.333], ["M9", 313, 112.333], ["M9", 313, 116.333], ["M9", 313, 120.333], ["M9", 313, 152.333], ["M9", 313, 156.333], ["M9", 313, 160.333], ["M9", 313, 192.333], ["M9", 313, 196.333], ["M9", 313, 200.333], ["M9", 313, 232.333], ["M9", 313, 236.333], ["M9", 313, 240.333], ["M9", 333, 12.333], ["M9", 333, 16.333], ["M9", 333, 20.333], ["M9", 333, 52.333], ["M9", 333, 56.333], ["M9", 333, 60.333], ["M9", 333, 92.333], ["M9", 333, 96.333], ["M9", 333, 100.333], ["M9", 333, 132.333], ["M9", 333, 136.333], ["M9", 333, 140.333], ["M9", 333, 172.333], ["M9", 333, 176.333], ["M9", 333, 180.333], ["M9", 333, 212.333], ["M9", 333, 216.333], ["M9", 333, 220.333], ["M9", 333, 252.333], ["M9", 333, 256.333], ["M9", 333, 260.333], ["M9", 353, 32.333], ["M9", 353, 36.333], ["M9", 353, 40.333], ["M9", 353, 72.333], ["M9", 353, 76.333], ["M9", 353, 80.333], ["M9", 353, 112.333], ["M9", 353, 116.333], ["M9", 353, 120.333], ["M9", 353, 152.333], ["M9", 353, 156.333], ["M9", 353, 160.333], ["M9", 353, 192.333], ["M9", 353, 196.333], ["M9", 353, 200.333], ["M9", 353, 232.333], ["M9", 353, 236.333], ["M9", 353, 240.333], ["M9", 373, 12.333], ["M9", 373, 16.333], ["M9", 373, 20.333], ["M9", 373, 52.333], ["M9", 373, 56.333], ["M9", 373, 60.333], ["M9", 373, 92.333], ["M9", 373, 96.333], ["M9", 373, 100.333], ["M9", 373, 132.333], ["M9", 373, 136.333], ["M9", 373, 140.333], ["M9", 373, 172.333], ["M9", 373, 176.333], ["M9", 373, 180.333], ["M9", 373, 212.333], ["M9", 373, 216.333], ["M9", 373, 220.333], ["M9", 373, 252.333], ["M9", 373, 256.333], ["M9", 373, 260.333], ["M9", 393, 32.333], ["M9", 393, 36.333], ["M9", 393, 40.333], ["M9", 393, 72.333], ["M9", 393, 76.333], ["M9", 393, 80.333], ["M9", 393, 112.333], ["M9", 393, 116.333], ["M9", 393, 120.333], ["M9", 393, 152.333], ["M9", 393, 156.333], ["M9", 393, 160.333], ["M9", 393, 192.333], ["M9", 393, 196.333], ["M9", 393, 200.333], ["M9", 393, 232.333], ["M9", 393, 236.333], ["M9", 393, 240.333]]
sources.VSS = [["M9", 16, 32.333], ["M9", 16, 36.333], ["M9", 16, 40.333], ["M9", 16, 72.333], ["M9", 16, 76.333], ["M9", 16, 80.333], ["M9", 16, 112.333], ["M9", 16, 116.333], ["M9", 16, 120.333], ["M9", 16, 152.333], ["M9", 16, 156.333], ["M9", 16, 160.333], ["M9", 16, 192.333], ["M9", 16, 196.333], ["M9", 16, 200.333], ["M9", 16, 232.333], ["M9", 16, 236.333], ["M9", 16, 240.333], ["M9", 36, 12.333], ["M9", 36, 16.333], ["M9", 36, 20.333], ["M9", 36, 52.333], ["M9", 36, 56.333], ["M9", 36, 60.333], ["M9", 36, 92.333], ["M9", 36, 96.333], ["M9", 36, 100.333], ["M9", 36, 132.333], ["M9", 36, 136.333], ["M9", 36, 140.333], ["M9", 36, 172.333], ["M9", 36, 176.333], ["M9", 36, 180.333], ["M9", 36, 212.333], ["M9", 36, 216.333], ["M9", 36, 220.333], ["M9", 36, 252.333], ["M9", 36, 256.333], ["M9", 36, 260.333], ["M9", 56, 32.333], ["M9", 56, 36.333], ["M9", 56, 40.333], ["M9", 56, 72.333], ["M9", 56, 76.333], ["M9", 56, 80.333], ["M9", 56, 112.333], ["M9", 56, 116.333], ["M9", 56, 120.333], ["M9", 56, 152.333], ["M9", 56, 156.333], ["M9", 56, 160.333], ["M9", 56, 192.333], ["M9", 56, 196.333], ["M9", 56, 200.333], ["M9", 56, 232.333], ["M9", 56, 236.333], ["M9", 56, 240.333], ["M9", 76, 12.333], ["M9", 76, 16.333], ["M9", 76, 20.333], ["M9", 76, 52.333], ["M9", 76, 56.333], ["M9", 76, 60.333], ["M9", 76, 92.333], ["M9", 76, 96.333], ["M9", 76, 100.333], ["M9", 76, 132.333], ["M9", 76, 136.333], ["M9", 76, 140.333], ["M9", 76, 172.333], ["M9", 76, 176.333], ["M9", 76, 180.333], ["M9", 76, 212.333], ["M9", 76, 216.333], ["M9", 76, 220.333], ["M9", 76, 252.333], ["M9", 76, 256.333], ["M9", 76, 260.333], ["M9", 96, 32.333], ["M9", 96, 36.333], ["M9", 96, 40.333], ["M9", 96, 72.333], ["M9", 96, 76.333], ["M9", 96, 80.333], ["M9", 96, 112.333], ["M9", 96, 116.333], ["M9", 96, 120.333], ["M9", 96, 152.333], ["M9", 96, 156.333], ["M9", 96, 160.333], ["M9", 96, 192.333], ["M9", 96, 196.333], ["M9", 96, 200.333], ["M9", 96, 232.333], ["M9", 96, 236.333], ["M9", 96, 240.333], ["M9", 116, 12.333], ["M9", 116, 16.333], ["M9", 116, 20.333], ["M9", 116, 52.333], ["M9", 116, 56.333], ["M9", 116, 60.333], ["M9", 116, 92.333], ["M9", 116, 96.333], ["M9", 116, 100.333], ["M9", 116, 132.333], ["M9", 116, 136.333], ["M9", 116, 140.333], ["M9", 116, 172.333], ["M9", 116, 176.333], ["M9", 116, 180.333], ["M9", 116, 212.333], ["M9", 116, 216.333], ["M9", 116, 220.333], ["M9", 116, 252.333], ["M9", 116, 256.333], ["M9", 116, 260.333], ["M9", 136, 32.333], ["M9", 136, 36.333], ["M9", 136, 40.333], ["M9", 136, 72.333], ["M9", 136, 76.333], ["M9", 136, 80.333], ["M9", 136, 112.333], ["M9", 136, 116.333], ["M9", 136, 120.333], ["M9", 136, 152.333], ["M9", 136, 156.333], ["M9", 136, 160.333], ["M9", 136, 192.333], ["M9", 136, 196.333], ["M9", 136, 200.333], ["M9", 136, 232.333], ["M9", 136, 236.333], ["M9", 136, 240.333], ["M9", 156, 12.333], ["M9", 156, 16.333], ["M9", 156, 20.333], ["M9", 156, 52.333], ["M9", 156, 56.333], ["M9", 156, 60.333], ["M9", 156, 92.333], ["M9", 156, 96.333], ["M9", 156, 100.333], ["M9", 156, 132.333], ["M9", 156, 136.333], ["M9", 156, 140.333], ["M9", 156, 172.333], ["M9", 156, 176.333], ["M9", 156, 180.333], ["M9", 156, 212.333], ["M9", 156, 216.333], ["M9", 156, 220.333], ["M9", 156, 252.333], ["M9", 156, 256.333], ["M9", 156, 260.333], ["M9", 176, 32.333], ["M9", 176, 36.333], ["M9", 176, 40.333], ["M9", 176, 72.333], ["M9", 176, 76.333], ["M9", 176, 80.333], ["M9", 176, 112.333], ["M9", 176, 116.333], ["M9", 176, 120.333], ["M9", 176, 152.333], ["M9", 176, 156.333], ["M9", 176, 160.333], ["M9", 176, 192.333], ["M9", 176, 196.333], ["M9", 176, 200.333], ["M9", 176, 232.333], ["M9", 176, 236.333], ["M9", 176, 240.333], ["M9", 196, 12.333], ["M9", 196, 16.333], ["M9", 196, 20.333], ["M9", 196, 52.333], ["M9", 196, 56.333], ["M9", 196, 60.333], ["M9", 196, 92.333], ["M9", 196, 96.333], ["M9", 196, 100.333], ["M9", 196, 132.333], ["M9", 196, 136.333], ["M9", 196, 140.333], ["M9", 196, 172.333], ["M9", 196, 176.333], ["M9", 196, 180.333], ["M9", 196, 212.333], ["M9", 196, 216.333], ["M9", 196, 220.333], ["M9", 196, 252.333], ["M9", 196, 256.333], ["M9", 196, 260.333], ["M9", 216, 32.333], ["M9", 216, 36.333], ["M9", 216, 40.333], ["M9", 216, 72.333], ["M9", 216, 76.333], ["M9", 216, 80.333], ["M9", 216, 112.333], ["M9", 216, 116.333], ["M9", 216, 120.333], ["M9", 216, 152.333], ["M9", 216, 156.333], ["M9", 216, 160.333], ["M9", 216, 192.333], ["M9", 216, 196.333], ["M9", 216, 200.333], ["M9", 216, 232.333], ["M9", 216, 236.333], ["M9", 216, 240.333], ["M9", 236, 12.333], ["M9", 236, 16.333], ["M9", 236, 20.333], ["M9", 236, 52.333], ["M9", 236, 56.333], ["M9", 236, 60.333], ["M9", 236, 92.333], ["M9", 236, 96.333], ["M9", 236, 100.333], ["M9", 236, 132.333], ["M9", 236, 136.333], ["M9", 236, 140.333], ["M9", 236, 172.333], ["M9", 236, 176.333], ["M9", 236, 180.333], ["M9", 236, 212.333], ["M9", 236, 216.333], ["M9", 236, 220.333], ["M9", 236, 252.333], ["M9", 236, 256.333], ["M9", 236, 260.333], ["M9", 256, 32.333], ["M9", 256, 36.333], ["M9", 256, 40.333], ["M9", 256, 72.333], ["M9", 256, 76.333], ["M9", 256, 80.333], ["M9", 256, 112.333], ["M9", 256, 116.333], ["M9", 256, 120.333], ["M9", 256, 152.333], ["M9", 256, 156.333], ["M9", 256, 160.333], ["M9", 256, 192.333], ["M9", 256, 196.333], ["M9", 256, 200.333], ["M9", 256, 232.333], ["M9", 256, 236.333], ["M9", 256, 240.333], ["M9", 276, 12.333], ["M9", 276, 16.333], ["M9", 276, 20.333], ["M9", 276, 52.333], ["M9", 276, 56.333], ["M9", 276, 60.333], ["M9", 276, 92.333], ["M9", 276, 96.333], ["M9", 276, 100.333], ["M9", 276, 132.333], ["M9", 276, 136.333], ["M9", 276, 140.333], ["M9", 276, 172.333], ["M9", 276, 176.333], ["M9", 276, 180.333], ["M9", 276, 212.333], ["M9", 276, 216.333], ["M9", 276, 220.333], ["M9", 276, 252.333], ["M9", 276, 256.333], ["M9", 276, 260.333], ["M9", 296, 32.333], ["M9", 296, 36.333], ["M9", 296, 40.333], ["M9", 296, 72.333], ["M9", 296, 76.333], ["M9", 296, 80.333], ["M9", 296, 112.333], ["M9", 296, 116.333], ["M9", 296, 120.333], ["M9", 296, 152.333], ["M9", 296, 156.333], ["M9", 296, 160.333], ["M9", 296, 192.333], ["M9", 296, 196.333], ["M9", 296, 200.333], ["M9", 296, 232.333], ["M9", 296, 236.333], ["M9", 296, 240.333], ["M9", 316, 12.333], ["M9", 316, 16.333], ["M9", 316, 20.333], ["M9", 316, 52.333], ["M9", 316, 56.333], ["M9", 316, 60.333], ["M9", 316, 92.333], ["M9", 316, 96.333], ["M9", 316, 100.333], ["M9", 316, 132.333], ["M9", 316, 136.333], ["M9", 316, 140.333], ["M9", 316, 172.333], ["M9", 316, 176.333], ["M9", 316, 180.333], ["M9", 316, 212.333], ["M9", 316, 216.333], ["M9", 316, 220.333], ["M9", 316, 252.333], ["M9", 316, 256.333], ["M9", 316, 260.333], ["M9", 336, 32.333], ["M9", 336, 36.333], ["M9", 336, 40.333], ["M9", 336, 72.333], ["M9", 336, 76.333], ["M9", 336, 80.333], ["M9", 336, 112.333], ["M9", 336, 116.333], ["M9", 336, 120.333], ["M9", 336, 152.333], ["M9", 336, 156.333], ["M9", 336, 160.333], ["M9", 336, 192.333], ["M9", 336, 196.333], ["M9", 336, 200.333], ["M9", 336, 232.333], ["M9", 336, 236.333], ["M9", 336, 240.333], ["M9", 356, 12.333], ["M9", 356, 16.333], ["M9", 356, 20.333], ["M9", 356, 52.333], ["M9", 356, 56.333], ["M9", 356, 60.333], ["M9", 356, 92.333], ["M9", 356, 96.333], ["M9", 356, 100.333], ["M9", 356, 132.333], ["M9", 356, 136.333], ["M9", 356, 140.333], ["M9", 356, 172.333], ["M9", 356, 176.333], ["M9", 356, 180.333], ["M9", 356, 212.333], ["M9", 356, 216.333], ["M9", 356, 220.333], ["M9", 356, 252.333], ["M9", 356, 256.333], ["M9", 356, 260.333], ["M9", 376, 32.333], ["M9", 376, 36.333], ["M9", 376, 40.333], ["M9", 376, 72.333], ["M9", 376, 76.333], ["M9", 376, 80.333], ["M9", 376, 112.333], ["M9", 376, 116.333], ["M9", 376, 120.333], ["M9", 376, 152.333], ["M9", 376, 156.333], ["M9", 376, 160.333], ["M9", 376, 192.333], ["M9", 376, 196.333], ["M9", 376, 200.333], ["M9", 376, 232.333], ["M9", 376, 236.333], ["M9", 376, 240.333], ["M9", 396, 12.333], ["M9", 396, 16.333], ["M9", 396, 20.333], ["M9", 396, 52.333], ["M9", 396, 56.333], ["M9", 396, 60.333], ["M9", 396, 92.333], ["M9", 396, 96.333], ["M9", 396, 100.333], ["M9", 396, 132.333], ["M9", 396, 136.333], ["M9", 396, 140.333], ["M9", 396, 172.333], ["M9", 396, 176.333], ["M9", 396, 180.333], ["M9", 396, 212.333], ["M9", 396, 216.333], ["M9", 396, 220.333], ["M9", 396, 252.333], ["M9", 396, 256.333], ["M9", 396, 260.333]]
