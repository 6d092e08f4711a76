# ============================================================================
# pambiche.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/pambiche.limits.toml"
design  = "design.json"
patience = 3

[vars]
top    = "build/pambiche/results/asap7/pambiche/eco"
views  = "build/pambiche/views"

# The final database is the slew ECO's (flow/final.txt); synthesis is the
# base variant's.
[files]
synth = "build/pambiche/results/asap7/pambiche/base/1_2_yosys.v"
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
# for the outline of 410 x 273.333 um (printed again when the outline changes).
[power]
mode = "func"
sources.VDD = [["M9", 13.5, 12.667], ["M9", 13.5, 16.667], ["M9", 13.5, 20.667], ["M9", 13.5, 52.667], ["M9", 13.5, 56.667], ["M9", 13.5, 60.667], ["M9", 13.5, 92.667], ["M9", 13.5, 96.667], ["M9", 13.5, 100.667], ["M9", 13.5, 132.667], ["M9", 13.5, 136.667], ["M9", 13.5, 140.667], ["M9", 13.5, 172.667], ["M9", 13.5, 176.667], ["M9", 13.5, 180.667], ["M9", 13.5, 212.667], ["M9", 13.5, 216.667], ["M9", 13.5, 220.667], ["M9", 13.5, 252.667], ["M9", 13.5, 256.667], ["M9", 13.5, 260.667], ["M9", 33.5, 32.667], ["M9", 33.5, 36.667], ["M9", 33.5, 40.667], ["M9", 33.5, 72.667], ["M9", 33.5, 76.667], ["M9", 33.5, 80.667], ["M9", 33.5, 112.667], ["M9", 33.5, 116.667], ["M9", 33.5, 120.667], ["M9", 33.5, 152.667], ["M9", 33.5, 156.667], ["M9", 33.5, 160.667], ["M9", 33.5, 192.667], ["M9", 33.5, 196.667], ["M9", 33.5, 200.667], ["M9", 33.5, 232.667], ["M9", 33.5, 236.667], ["M9", 33.5, 240.667], ["M9", 53.5, 12.667], ["M9", 53.5, 16.667], ["M9", 53.5, 20.667], ["M9", 53.5, 52.667], ["M9", 53.5, 56.667], ["M9", 53.5, 60.667], ["M9", 53.5, 92.667], ["M9", 53.5, 96.667], ["M9", 53.5, 100.667], ["M9", 53.5, 132.667], ["M9", 53.5, 136.667], ["M9", 53.5, 140.667], ["M9", 53.5, 172.667], ["M9", 53.5, 176.667], ["M9", 53.5, 180.667], ["M9", 53.5, 212.667], ["M9", 53.5, 216.667], ["M9", 53.5, 220.667], ["M9", 53.5, 252.667], ["M9", 53.5, 256.667], ["M9", 53.5, 260.667], ["M9", 73.5, 32.667], ["M9", 73.5, 36.667], ["M9", 73.5, 40.667], ["M9", 73.5, 72.667], ["M9", 73.5, 76.667], ["M9", 73.5, 80.667], ["M9", 73.5, 112.667], ["M9", 73.5, 116.667], ["M9", 73.5, 120.667], ["M9", 73.5, 152.667], ["M9", 73.5, 156.667], ["M9", 73.5, 160.667], ["M9", 73.5, 192.667], ["M9", 73.5, 196.667], ["M9", 73.5, 200.667], ["M9", 73.5, 232.667], ["M9", 73.5, 236.667], ["M9", 73.5, 240.667], ["M9", 93.5, 12.667], ["M9", 93.5, 16.667], ["M9", 93.5, 20.667], ["M9", 93.5, 52.667], ["M9", 93.5, 56.667], ["M9", 93.5, 60.667], ["M9", 93.5, 92.667], ["M9", 93.5, 96.667], ["M9", 93.5, 100.667], ["M9", 93.5, 132.667], ["M9", 93.5, 136.667], ["M9", 93.5, 140.667], ["M9", 93.5, 172.667], ["M9", 93.5, 176.667], ["M9", 93.5, 180.667], ["M9", 93.5, 212.667], ["M9", 93.5, 216.667], ["M9", 93.5, 220.667], ["M9", 93.5, 252.667], ["M9", 93.5, 256.667], ["M9", 93.5, 260.667], ["M9", 113.5, 32.667], ["M9", 113.5, 36.667], ["M9", 113.5, 40.667], ["M9", 113.5, 72.667], ["M9", 113.5, 76.667], ["M9", 113.5, 80.667], ["M9", 113.5, 112.667], ["M9", 113.5, 116.667], ["M9", 113.5, 120.667], ["M9", 113.5, 152.667], ["M9", 113.5, 156.667], ["M9", 113.5, 160.667], ["M9", 113.5, 192.667], ["M9", 113.5, 196.667], ["M9", 113.5, 200.667], ["M9", 113.5, 232.667], ["M9", 113.5, 236.667], ["M9", 113.5, 240.667], ["M9", 133.5, 12.667], ["M9", 133.5, 16.667], ["M9", 133.5, 20.667], ["M9", 133.5, 52.667], ["M9", 133.5, 56.667], ["M9", 133.5, 60.667], ["M9", 133.5, 92.667], ["M9", 133.5, 96.667], ["M9", 133.5, 100.667], ["M9", 133.5, 132.667], ["M9", 133.5, 136.667], ["M9", 133.5, 140.667], ["M9", 133.5, 172.667], ["M9", 133.5, 176.667], ["M9", 133.5, 180.667], ["M9", 133.5, 212.667], ["M9", 133.5, 216.667], ["M9", 133.5, 220.667], ["M9", 133.5, 252.667], ["M9", 133.5, 256.667], ["M9", 133.5, 260.667], ["M9", 153.5, 32.667], ["M9", 153.5, 36.667], ["M9", 153.5, 40.667], ["M9", 153.5, 72.667], ["M9", 153.5, 76.667], ["M9", 153.5, 80.667], ["M9", 153.5, 112.667], ["M9", 153.5, 116.667], ["M9", 153.5, 120.667], ["M9", 153.5, 152.667], ["M9", 153.5, 156.667], ["M9", 153.5, 160.667], ["M9", 153.5, 192.667], ["M9", 153.5, 196.667], ["M9", 153.5, 200.667], ["M9", 153.5, 232.667], ["M9", 153.5, 236.667], ["M9", 153.5, 240.667], ["M9", 173.5, 12.667], ["M9", 173.5, 16.667], ["M9", 173.5, 20.667], ["M9", 173.5, 52.667], ["M9", 173.5, 56.667], ["M9", 173.5, 60.667], ["M9", 173.5, 92.667], ["M9", 173.5, 96.667], ["M9", 173.5, 100.667], ["M9", 173.5, 132.667], ["M9", 173.5, 136.667], ["M9", 173.5, 140.667], ["M9", 173.5, 172.667], ["M9", 173.5, 176.667], ["M9", 173.5, 180.667], ["M9", 173.5, 212.667], ["M9", 173.5, 216.667], ["M9", 173.5, 220.667], ["M9", 173.5, 252.667], ["M9", 173.5, 256.667], ["M9", 173.5, 260.667], ["M9", 193.5, 32.667], ["M9", 193.5, 36.667], ["M9", 193.5, 40.667], ["M9", 193.5, 72.667], ["M9", 193.5, 76.667], ["M9", 193.5, 80.667], ["M9", 193.5, 112.667], ["M9", 193.5, 116.667], ["M9", 193.5, 120.667], ["M9", 193.5, 152.667], ["M9", 193.5, 156.667], ["M9", 193.5, 160.667], ["M9", 193.5, 192.667], ["M9", 193.5, 196.667], ["M9", 193.5, 200.667], ["M9", 193.5, 232.667], ["M9", 193.5, 236.667], ["M9", 193.5, 240.667], ["M9", 213.5, 12.667], ["M9", 213.5, 16.667], ["M9", 213.5, 20.667], ["M9", 213.5, 52.667], ["M9", 213.5, 56.667], ["M9", 213.5, 60.667], ["M9", 213.5, 92.667], ["M9", 213.5, 96.667], ["M9", 213.5, 100.667], ["M9", 213.5, 132.667], ["M9", 213.5, 136.667], ["M9", 213.5, 140.667], ["M9", 213.5, 172.667], ["M9", 213.5, 176.667], ["M9", 213.5, 180.667], ["M9", 213.5, 212.667], ["M9", 213.5, 216.667], ["M9", 213.5, 220.667], ["M9", 213.5, 252.667], ["M9", 213.5, 256.667], ["M9", 213.5, 260.667], ["M9", 233.5, 32.667], ["M9", 233.5, 36.667], ["M9", 233.5, 40.667], ["M9", 233.5, 72.667], ["M9", 233.5, 76.667], ["M9", 233.5, 80.667], ["M9", 233.5, 112.667], ["M9", 233.5, 116.667], ["M9", 233.5, 120.667], ["M9", 233.5, 152.667], ["M9", 233.5, 156.667], ["M9", 233.5, 160.667], ["M9", 233.5, 192.667], ["M9", 233.5, 196.667], ["M9", 233.5, 200.667], ["M9", 233.5, 232.667], ["M9", 233.5, 236.667], ["M9", 233.5, 240.667], ["M9", 253.5, 12.667], ["M9", 253.5, 16.667], ["M9", 253.5, 20.667], ["M9", 253.5, 52.667], ["M9", 253.5, 56.667], ["M9", 253.5, 60.667], ["M9", 253.5, 92.667], ["M9", 253.5, 96.667], ["M9", 253.5, 100.667], ["M9", 253.5, 132.667], ["M9", 253.5, 136.667], ["M9", 253.5, 140.667], ["M9", 253.5, 172.667], ["M9", 253.5, 176.667], ["M9", 253.5, 180.667], ["M9", 253.5, 212.667], ["M9", 253.5, 216.667], ["M9", 253.5, 220.667], ["M9", 253.5, 252.667], ["M9", 253.5, 256.667], ["M9", 253.5, 260.667], ["M9", 273.5, 32.667], ["M9", 273.5, 36.667], ["M9", 273.5, 40.667], ["M9", 273.5, 72.667], ["M9", 273.5, 76.667], ["M9", 273.5, 80.667], ["M9", 273.5, 112.667], ["M9", 273.5, 116.667], ["M9", 273.5, 120.667], ["M9", 273.5, 152.667], ["M9", 273.5, 156.667], ["M9", 273.5, 160.667], ["M9", 273.5, 192.667], ["M9", 273.5, 196.667], ["M9", 273.5, 200.667], ["M9", 273.5, 232.667], ["M9", 273.5, 236.667], ["M9", 273.5, 240.667], ["M9", 293.5, 12.667], ["M9", 293.5, 16.667], ["M9", 293.5, 20.667], ["M9", 293.5, 52.667], ["M9", 293.5, 56.667], ["M9", 293.5, 60.667], ["M9", 293.5, 92.667], ["M9", 293.5, 96.667], ["M9", 293.5, 100.667], ["M9", 293.5, 132.667], ["M9", 293.5, 136.667], ["M9", 293.5, 140.667], ["M9", 293.5, 172.667], ["M9", 293.5, 176.667], ["M9", 293.5, 180.667], ["M9", 293.5, 212.667], ["M9", 293.5, 216.667], ["M9", 293.5, 220.667], ["M9", 293.5, 252.667], ["M9", 293.5, 256.667], ["M9", 293.5, 260.667], ["M9", 313.5, 32.667], ["M9", 313.5, 36.667], ["M9", 313.5, 40.667], ["M9", 313.5, 72.667], ["M9", 313.5, 76.667], ["M9", 313.5, 80.667], ["M9", 313.5, 112.667], ["M9", 313.5, 116.667], ["M9", 313.5, 120.667], ["M9", 313.5, 152.667], ["M9", 313.5, 156.667], ["M9", 313.5, 160.667], ["M9", 313.5, 192.667], ["M9", 313.5, 196.667], ["M9", 313.5, 200.667], ["M9", 313.5, 232.667], ["M9", 313.5, 236.667], ["M9", 313.5, 240.667], ["M9", 333.5, 12.667], ["M9", 333.5, 16.667], ["M9", 333.5, 20.667], ["M9", 333.5, 52.667], ["M9", 333.5, 56.667], ["M9", 333.5, 60.667], ["M9", 333.5, 92.667], ["M9", 333.5, 96.667], ["M9", 333.5, 100.667], ["M9", 333.5, 132.667], ["M9", 333.5, 136.667], ["M9", 333.5, 140.667], ["M9", 333.5, 172.667], ["M9", 333.5, 176.667], ["M9", 333.5, 180.667], ["M9", 333.5, 212.667], ["M9", 333.5, 216.667], ["M9", 333.5, 220.667], ["M9", 333.5, 252.667], ["M9", 333.5, 256.667], ["M9", 333.5, 260.667], ["M9", 353.5, 32.667], ["M9", 353.5, 36.667], ["M9", 353.5, 40.667], ["M9", 353.5, 72.667], ["M9", 353.5, 76.667], ["M9", 353.5, 80.667], ["M9", 353.5, 112.667], ["M9", 353.5, 116.667], ["M9", 353.5, 120.667], ["M9", 353.5, 152.667], ["M9", 353.5, 156.667], ["M9", 353.5, 160.667], ["M9", 353.5, 192.667], ["M9", 353.5, 196.667], ["M9", 353.5, 200.667], ["M9", 353.5, 232.667], ["M9", 353.5, 236.667], ["M9", 353.5, 240.667], ["M9", 373.5, 12.667], ["M9", 373.5, 16.667], ["M9", 373.5, 20.667], ["M9", 373.5, 52.667], ["M9", 373.5, 56.667], ["M9", 373.5, 60.667], ["M9", 373.5, 92.667], ["M9", 373.5, 96.667], ["M9", 373.5, 100.667], ["M9", 373.5, 132.667], ["M9", 373.5, 136.667], ["M9", 373.5, 140.667], ["M9", 373.5, 172.667], ["M9", 373.5, 176.667], ["M9", 373.5, 180.667], ["M9", 373.5, 212.667], ["M9", 373.5, 216.667], ["M9", 373.5, 220.667], ["M9", 373.5, 252.667], ["M9", 373.5, 256.667], ["M9", 373.5, 260.667], ["M9", 393.5, 32.667], ["M9", 393.5, 36.667], ["M9", 393.5, 40.667], ["M9", 393.5, 72.667], ["M9", 393.5, 76.667], ["M9", 393.5, 80.667], ["M9", 393.5, 112.667], ["M9", 393.5, 116.667], ["M9", 393.5, 120.667], ["M9", 393.5, 152.667], ["M9", 393.5, 156.667], ["M9", 393.5, 160.667], ["M9", 393.5, 192.667], ["M9", 393.5, 196.667], ["M9", 393.5, 200.667], ["M9", 393.5, 232.667], ["M9", 393.5, 236.667], ["M9", 393.5, 240.667]]
sources.VSS = [["M9", 16.5, 32.667], ["M9", 16.5, 36.667], ["M9", 16.5, 40.667], ["M9", 16.5, 72.667], ["M9", 16.5, 76.667], ["M9", 16.5, 80.667], ["M9", 16.5, 112.667], ["M9", 16.5, 116.667], ["M9", 16.5, 120.667], ["M9", 16.5, 152.667], ["M9", 16.5, 156.667], ["M9", 16.5, 160.667], ["M9", 16.5, 192.667], ["M9", 16.5, 196.667], ["M9", 16.5, 200.667], ["M9", 16.5, 232.667], ["M9", 16.5, 236.667], ["M9", 16.5, 240.667], ["M9", 36.5, 12.667], ["M9", 36.5, 16.667], ["M9", 36.5, 20.667], ["M9", 36.5, 52.667], ["M9", 36.5, 56.667], ["M9", 36.5, 60.667], ["M9", 36.5, 92.667], ["M9", 36.5, 96.667], ["M9", 36.5, 100.667], ["M9", 36.5, 132.667], ["M9", 36.5, 136.667], ["M9", 36.5, 140.667], ["M9", 36.5, 172.667], ["M9", 36.5, 176.667], ["M9", 36.5, 180.667], ["M9", 36.5, 212.667], ["M9", 36.5, 216.667], ["M9", 36.5, 220.667], ["M9", 36.5, 252.667], ["M9", 36.5, 256.667], ["M9", 36.5, 260.667], ["M9", 56.5, 32.667], ["M9", 56.5, 36.667], ["M9", 56.5, 40.667], ["M9", 56.5, 72.667], ["M9", 56.5, 76.667], ["M9", 56.5, 80.667], ["M9", 56.5, 112.667], ["M9", 56.5, 116.667], ["M9", 56.5, 120.667], ["M9", 56.5, 152.667], ["M9", 56.5, 156.667], ["M9", 56.5, 160.667], ["M9", 56.5, 192.667], ["M9", 56.5, 196.667], ["M9", 56.5, 200.667], ["M9", 56.5, 232.667], ["M9", 56.5, 236.667], ["M9", 56.5, 240.667], ["M9", 76.5, 12.667], ["M9", 76.5, 16.667], ["M9", 76.5, 20.667], ["M9", 76.5, 52.667], ["M9", 76.5, 56.667], ["M9", 76.5, 60.667], ["M9", 76.5, 92.667], ["M9", 76.5, 96.667], ["M9", 76.5, 100.667], ["M9", 76.5, 132.667], ["M9", 76.5, 136.667], ["M9", 76.5, 140.667], ["M9", 76.5, 172.667], ["M9", 76.5, 176.667], ["M9", 76.5, 180.667], ["M9", 76.5, 212.667], ["M9", 76.5, 216.667], ["M9", 76.5, 220.667], ["M9", 76.5, 252.667], ["M9", 76.5, 256.667], ["M9", 76.5, 260.667], ["M9", 96.5, 32.667], ["M9", 96.5, 36.667], ["M9", 96.5, 40.667], ["M9", 96.5, 72.667], ["M9", 96.5, 76.667], ["M9", 96.5, 80.667], ["M9", 96.5, 112.667], ["M9", 96.5, 116.667], ["M9", 96.5, 120.667], ["M9", 96.5, 152.667], ["M9", 96.5, 156.667], ["M9", 96.5, 160.667], ["M9", 96.5, 192.667], ["M9", 96.5, 196.667], ["M9", 96.5, 200.667], ["M9", 96.5, 232.667], ["M9", 96.5, 236.667], ["M9", 96.5, 240.667], ["M9", 116.5, 12.667], ["M9", 116.5, 16.667], ["M9", 116.5, 20.667], ["M9", 116.5, 52.667], ["M9", 116.5, 56.667], ["M9", 116.5, 60.667], ["M9", 116.5, 92.667], ["M9", 116.5, 96.667], ["M9", 116.5, 100.667], ["M9", 116.5, 132.667], ["M9", 116.5, 136.667], ["M9", 116.5, 140.667], ["M9", 116.5, 172.667], ["M9", 116.5, 176.667], ["M9", 116.5, 180.667], ["M9", 116.5, 212.667], ["M9", 116.5, 216.667], ["M9", 116.5, 220.667], ["M9", 116.5, 252.667], ["M9", 116.5, 256.667], ["M9", 116.5, 260.667], ["M9", 136.5, 32.667], ["M9", 136.5, 36.667], ["M9", 136.5, 40.667], ["M9", 136.5, 72.667], ["M9", 136.5, 76.667], ["M9", 136.5, 80.667], ["M9", 136.5, 112.667], ["M9", 136.5, 116.667], ["M9", 136.5, 120.667], ["M9", 136.5, 152.667], ["M9", 136.5, 156.667], ["M9", 136.5, 160.667], ["M9", 136.5, 192.667], ["M9", 136.5, 196.667], ["M9", 136.5, 200.667], ["M9", 136.5, 232.667], ["M9", 136.5, 236.667], ["M9", 136.5, 240.667], ["M9", 156.5, 12.667], ["M9", 156.5, 16.667], ["M9", 156.5, 20.667], ["M9", 156.5, 52.667], ["M9", 156.5, 56.667], ["M9", 156.5, 60.667], ["M9", 156.5, 92.667], ["M9", 156.5, 96.667], ["M9", 156.5, 100.667], ["M9", 156.5, 132.667], ["M9", 156.5, 136.667], ["M9", 156.5, 140.667], ["M9", 156.5, 172.667], ["M9", 156.5, 176.667], ["M9", 156.5, 180.667], ["M9", 156.5, 212.667], ["M9", 156.5, 216.667], ["M9", 156.5, 220.667], ["M9", 156.5, 252.667], ["M9", 156.5, 256.667], ["M9", 156.5, 260.667], ["M9", 176.5, 32.667], ["M9", 176.5, 36.667], ["M9", 176.5, 40.667], ["M9", 176.5, 72.667], ["M9", 176.5, 76.667], ["M9", 176.5, 80.667], ["M9", 176.5, 112.667], ["M9", 176.5, 116.667], ["M9", 176.5, 120.667], ["M9", 176.5, 152.667], ["M9", 176.5, 156.667], ["M9", 176.5, 160.667], ["M9", 176.5, 192.667], ["M9", 176.5, 196.667], ["M9", 176.5, 200.667], ["M9", 176.5, 232.667], ["M9", 176.5, 236.667], ["M9", 176.5, 240.667], ["M9", 196.5, 12.667], ["M9", 196.5, 16.667], ["M9", 196.5, 20.667], ["M9", 196.5, 52.667], ["M9", 196.5, 56.667], ["M9", 196.5, 60.667], ["M9", 196.5, 92.667], ["M9", 196.5, 96.667], ["M9", 196.5, 100.667], ["M9", 196.5, 132.667], ["M9", 196.5, 136.667], ["M9", 196.5, 140.667], ["M9", 196.5, 172.667], ["M9", 196.5, 176.667], ["M9", 196.5, 180.667], ["M9", 196.5, 212.667], ["M9", 196.5, 216.667], ["M9", 196.5, 220.667], ["M9", 196.5, 252.667], ["M9", 196.5, 256.667], ["M9", 196.5, 260.667], ["M9", 216.5, 32.667], ["M9", 216.5, 36.667], ["M9", 216.5, 40.667], ["M9", 216.5, 72.667], ["M9", 216.5, 76.667], ["M9", 216.5, 80.667], ["M9", 216.5, 112.667], ["M9", 216.5, 116.667], ["M9", 216.5, 120.667], ["M9", 216.5, 152.667], ["M9", 216.5, 156.667], ["M9", 216.5, 160.667], ["M9", 216.5, 192.667], ["M9", 216.5, 196.667], ["M9", 216.5, 200.667], ["M9", 216.5, 232.667], ["M9", 216.5, 236.667], ["M9", 216.5, 240.667], ["M9", 236.5, 12.667], ["M9", 236.5, 16.667], ["M9", 236.5, 20.667], ["M9", 236.5, 52.667], ["M9", 236.5, 56.667], ["M9", 236.5, 60.667], ["M9", 236.5, 92.667], ["M9", 236.5, 96.667], ["M9", 236.5, 100.667], ["M9", 236.5, 132.667], ["M9", 236.5, 136.667], ["M9", 236.5, 140.667], ["M9", 236.5, 172.667], ["M9", 236.5, 176.667], ["M9", 236.5, 180.667], ["M9", 236.5, 212.667], ["M9", 236.5, 216.667], ["M9", 236.5, 220.667], ["M9", 236.5, 252.667], ["M9", 236.5, 256.667], ["M9", 236.5, 260.667], ["M9", 256.5, 32.667], ["M9", 256.5, 36.667], ["M9", 256.5, 40.667], ["M9", 256.5, 72.667], ["M9", 256.5, 76.667], ["M9", 256.5, 80.667], ["M9", 256.5, 112.667], ["M9", 256.5, 116.667], ["M9", 256.5, 120.667], ["M9", 256.5, 152.667], ["M9", 256.5, 156.667], ["M9", 256.5, 160.667], ["M9", 256.5, 192.667], ["M9", 256.5, 196.667], ["M9", 256.5, 200.667], ["M9", 256.5, 232.667], ["M9", 256.5, 236.667], ["M9", 256.5, 240.667], ["M9", 276.5, 12.667], ["M9", 276.5, 16.667], ["M9", 276.5, 20.667], ["M9", 276.5, 52.667], ["M9", 276.5, 56.667], ["M9", 276.5, 60.667], ["M9", 276.5, 92.667], ["M9", 276.5, 96.667], ["M9", 276.5, 100.667], ["M9", 276.5, 132.667], ["M9", 276.5, 136.667], ["M9", 276.5, 140.667], ["M9", 276.5, 172.667], ["M9", 276.5, 176.667], ["M9", 276.5, 180.667], ["M9", 276.5, 212.667], ["M9", 276.5, 216.667], ["M9", 276.5, 220.667], ["M9", 276.5, 252.667], ["M9", 276.5, 256.667], ["M9", 276.5, 260.667], ["M9", 296.5, 32.667], ["M9", 296.5, 36.667], ["M9", 296.5, 40.667], ["M9", 296.5, 72.667], ["M9", 296.5, 76.667], ["M9", 296.5, 80.667], ["M9", 296.5, 112.667], ["M9", 296.5, 116.667], ["M9", 296.5, 120.667], ["M9", 296.5, 152.667], ["M9", 296.5, 156.667], ["M9", 296.5, 160.667], ["M9", 296.5, 192.667], ["M9", 296.5, 196.667], ["M9", 296.5, 200.667], ["M9", 296.5, 232.667], ["M9", 296.5, 236.667], ["M9", 296.5, 240.667], ["M9", 316.5, 12.667], ["M9", 316.5, 16.667], ["M9", 316.5, 20.667], ["M9", 316.5, 52.667], ["M9", 316.5, 56.667], ["M9", 316.5, 60.667], ["M9", 316.5, 92.667], ["M9", 316.5, 96.667], ["M9", 316.5, 100.667], ["M9", 316.5, 132.667], ["M9", 316.5, 136.667], ["M9", 316.5, 140.667], ["M9", 316.5, 172.667], ["M9", 316.5, 176.667], ["M9", 316.5, 180.667], ["M9", 316.5, 212.667], ["M9", 316.5, 216.667], ["M9", 316.5, 220.667], ["M9", 316.5, 252.667], ["M9", 316.5, 256.667], ["M9", 316.5, 260.667], ["M9", 336.5, 32.667], ["M9", 336.5, 36.667], ["M9", 336.5, 40.667], ["M9", 336.5, 72.667], ["M9", 336.5, 76.667], ["M9", 336.5, 80.667], ["M9", 336.5, 112.667], ["M9", 336.5, 116.667], ["M9", 336.5, 120.667], ["M9", 336.5, 152.667], ["M9", 336.5, 156.667], ["M9", 336.5, 160.667], ["M9", 336.5, 192.667], ["M9", 336.5, 196.667], ["M9", 336.5, 200.667], ["M9", 336.5, 232.667], ["M9", 336.5, 236.667], ["M9", 336.5, 240.667], ["M9", 356.5, 12.667], ["M9", 356.5, 16.667], ["M9", 356.5, 20.667], ["M9", 356.5, 52.667], ["M9", 356.5, 56.667], ["M9", 356.5, 60.667], ["M9", 356.5, 92.667], ["M9", 356.5, 96.667], ["M9", 356.5, 100.667], ["M9", 356.5, 132.667], ["M9", 356.5, 136.667], ["M9", 356.5, 140.667], ["M9", 356.5, 172.667], ["M9", 356.5, 176.667], ["M9", 356.5, 180.667], ["M9", 356.5, 212.667], ["M9", 356.5, 216.667], ["M9", 356.5, 220.667], ["M9", 356.5, 252.667], ["M9", 356.5, 256.667], ["M9", 356.5, 260.667], ["M9", 376.5, 32.667], ["M9", 376.5, 36.667], ["M9", 376.5, 40.667], ["M9", 376.5, 72.667], ["M9", 376.5, 76.667], ["M9", 376.5, 80.667], ["M9", 376.5, 112.667], ["M9", 376.5, 116.667], ["M9", 376.5, 120.667], ["M9", 376.5, 152.667], ["M9", 376.5, 156.667], ["M9", 376.5, 160.667], ["M9", 376.5, 192.667], ["M9", 376.5, 196.667], ["M9", 376.5, 200.667], ["M9", 376.5, 232.667], ["M9", 376.5, 236.667], ["M9", 376.5, 240.667], ["M9", 396.5, 12.667], ["M9", 396.5, 16.667], ["M9", 396.5, 20.667], ["M9", 396.5, 52.667], ["M9", 396.5, 56.667], ["M9", 396.5, 60.667], ["M9", 396.5, 92.667], ["M9", 396.5, 96.667], ["M9", 396.5, 100.667], ["M9", 396.5, 132.667], ["M9", 396.5, 136.667], ["M9", 396.5, 140.667], ["M9", 396.5, 172.667], ["M9", 396.5, 176.667], ["M9", 396.5, 180.667], ["M9", 396.5, 212.667], ["M9", 396.5, 216.667], ["M9", 396.5, 220.667], ["M9", 396.5, 252.667], ["M9", 396.5, 256.667], ["M9", 396.5, 260.667]]
