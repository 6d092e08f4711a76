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

[[macro]]
name = "lane"
lef  = "$views/lane.lef"
gds  = "build/lane/results/asap7/lane/base/6_final.gds"
lib  = { slow = "$views/lane_slow.lib", typical = "$views/lane_typical.lib", fast = "$views/lane_fast.lib" }

[[macro]]
name = "accum"
lef  = "$views/accum.lef"
gds  = "build/accum/results/asap7/accum/base/6_final.gds"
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

[[crossing]]
scheme = "static"
from   = ["u_param_table.u_table"]
reason = "the table is written on pclk only while the converter is disarmed, and read on clk only while it is armed"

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
# three feed points along each bump's own M9 strap, inside its 10 um pad.
[power]
mode = "func"
sources.VDD = [["M9", 14.5, 13.333], ["M9", 14.5, 17.333], ["M9", 14.5, 21.333], ["M9", 14.5, 53.333], ["M9", 14.5, 57.333], ["M9", 14.5, 61.333], ["M9", 14.5, 93.333], ["M9", 14.5, 97.333], ["M9", 14.5, 101.333], ["M9", 14.5, 133.333], ["M9", 14.5, 137.333], ["M9", 14.5, 141.333], ["M9", 14.5, 173.333], ["M9", 14.5, 177.333], ["M9", 14.5, 181.333], ["M9", 14.5, 213.333], ["M9", 14.5, 217.333], ["M9", 14.5, 221.333], ["M9", 14.5, 253.333], ["M9", 14.5, 257.333], ["M9", 14.5, 261.333], ["M9", 34.5, 33.333], ["M9", 34.5, 37.333], ["M9", 34.5, 41.333], ["M9", 34.5, 73.333], ["M9", 34.5, 77.333], ["M9", 34.5, 81.333], ["M9", 34.5, 113.333], ["M9", 34.5, 117.333], ["M9", 34.5, 121.333], ["M9", 34.5, 153.333], ["M9", 34.5, 157.333], ["M9", 34.5, 161.333], ["M9", 34.5, 193.333], ["M9", 34.5, 197.333], ["M9", 34.5, 201.333], ["M9", 34.5, 233.333], ["M9", 34.5, 237.333], ["M9", 34.5, 241.333], ["M9", 54.5, 13.333], ["M9", 54.5, 17.333], ["M9", 54.5, 21.333], ["M9", 54.5, 53.333], ["M9", 54.5, 57.333], ["M9", 54.5, 61.333], ["M9", 54.5, 93.333], ["M9", 54.5, 97.333], ["M9", 54.5, 101.333], ["M9", 54.5, 133.333], ["M9", 54.5, 137.333], ["M9", 54.5, 141.333], ["M9", 54.5, 173.333], ["M9", 54.5, 177.333], ["M9", 54.5, 181.333], ["M9", 54.5, 213.333], ["M9", 54.5, 217.333], ["M9", 54.5, 221.333], ["M9", 54.5, 253.333], ["M9", 54.5, 257.333], ["M9", 54.5, 261.333], ["M9", 74.5, 33.333], ["M9", 74.5, 37.333], ["M9", 74.5, 41.333], ["M9", 74.5, 73.333], ["M9", 74.5, 77.333], ["M9", 74.5, 81.333], ["M9", 74.5, 113.333], ["M9", 74.5, 117.333], ["M9", 74.5, 121.333], ["M9", 74.5, 153.333], ["M9", 74.5, 157.333], ["M9", 74.5, 161.333], ["M9", 74.5, 193.333], ["M9", 74.5, 197.333], ["M9", 74.5, 201.333], ["M9", 74.5, 233.333], ["M9", 74.5, 237.333], ["M9", 74.5, 241.333], ["M9", 94.5, 13.333], ["M9", 94.5, 17.333], ["M9", 94.5, 21.333], ["M9", 94.5, 53.333], ["M9", 94.5, 57.333], ["M9", 94.5, 61.333], ["M9", 94.5, 93.333], ["M9", 94.5, 97.333], ["M9", 94.5, 101.333], ["M9", 94.5, 133.333], ["M9", 94.5, 137.333], ["M9", 94.5, 141.333], ["M9", 94.5, 173.333], ["M9", 94.5, 177.333], ["M9", 94.5, 181.333], ["M9", 94.5, 213.333], ["M9", 94.5, 217.333], ["M9", 94.5, 221.333], ["M9", 94.5, 253.333], ["M9", 94.5, 257.333], ["M9", 94.5, 261.333], ["M9", 114.5, 33.333], ["M9", 114.5, 37.333], ["M9", 114.5, 41.333], ["M9", 114.5, 73.333], ["M9", 114.5, 77.333], ["M9", 114.5, 81.333], ["M9", 114.5, 113.333], ["M9", 114.5, 117.333], ["M9", 114.5, 121.333], ["M9", 114.5, 153.333], ["M9", 114.5, 157.333], ["M9", 114.5, 161.333], ["M9", 114.5, 193.333], ["M9", 114.5, 197.333], ["M9", 114.5, 201.333], ["M9", 114.5, 233.333], ["M9", 114.5, 237.333], ["M9", 114.5, 241.333], ["M9", 134.5, 13.333], ["M9", 134.5, 17.333], ["M9", 134.5, 21.333], ["M9", 134.5, 53.333], ["M9", 134.5, 57.333], ["M9", 134.5, 61.333], ["M9", 134.5, 93.333], ["M9", 134.5, 97.333], ["M9", 134.5, 101.333], ["M9", 134.5, 133.333], ["M9", 134.5, 137.333], ["M9", 134.5, 141.333], ["M9", 134.5, 173.333], ["M9", 134.5, 177.333], ["M9", 134.5, 181.333], ["M9", 134.5, 213.333], ["M9", 134.5, 217.333], ["M9", 134.5, 221.333], ["M9", 134.5, 253.333], ["M9", 134.5, 257.333], ["M9", 134.5, 261.333], ["M9", 154.5, 33.333], ["M9", 154.5, 37.333], ["M9", 154.5, 41.333], ["M9", 154.5, 73.333], ["M9", 154.5, 77.333], ["M9", 154.5, 81.333], ["M9", 154.5, 113.333], ["M9", 154.5, 117.333], ["M9", 154.5, 121.333], ["M9", 154.5, 153.333], ["M9", 154.5, 157.333], ["M9", 154.5, 161.333], ["M9", 154.5, 193.333], ["M9", 154.5, 197.333], ["M9", 154.5, 201.333], ["M9", 154.5, 233.333], ["M9", 154.5, 237.333], ["M9", 154.5, 241.333], ["M9", 174.5, 13.333], ["M9", 174.5, 17.333], ["M9", 174.5, 21.333], ["M9", 174.5, 53.333], ["M9", 174.5, 57.333], ["M9", 174.5, 61.333], ["M9", 174.5, 93.333], ["M9", 174.5, 97.333], ["M9", 174.5, 101.333], ["M9", 174.5, 133.333], ["M9", 174.5, 137.333], ["M9", 174.5, 141.333], ["M9", 174.5, 173.333], ["M9", 174.5, 177.333], ["M9", 174.5, 181.333], ["M9", 174.5, 213.333], ["M9", 174.5, 217.333], ["M9", 174.5, 221.333], ["M9", 174.5, 253.333], ["M9", 174.5, 257.333], ["M9", 174.5, 261.333], ["M9", 194.5, 33.333], ["M9", 194.5, 37.333], ["M9", 194.5, 41.333], ["M9", 194.5, 73.333], ["M9", 194.5, 77.333], ["M9", 194.5, 81.333], ["M9", 194.5, 113.333], ["M9", 194.5, 117.333], ["M9", 194.5, 121.333], ["M9", 194.5, 153.333], ["M9", 194.5, 157.333], ["M9", 194.5, 161.333], ["M9", 194.5, 193.333], ["M9", 194.5, 197.333], ["M9", 194.5, 201.333], ["M9", 194.5, 233.333], ["M9", 194.5, 237.333], ["M9", 194.5, 241.333], ["M9", 214.5, 13.333], ["M9", 214.5, 17.333], ["M9", 214.5, 21.333], ["M9", 214.5, 53.333], ["M9", 214.5, 57.333], ["M9", 214.5, 61.333], ["M9", 214.5, 93.333], ["M9", 214.5, 97.333], ["M9", 214.5, 101.333], ["M9", 214.5, 133.333], ["M9", 214.5, 137.333], ["M9", 214.5, 141.333], ["M9", 214.5, 173.333], ["M9", 214.5, 177.333], ["M9", 214.5, 181.333], ["M9", 214.5, 213.333], ["M9", 214.5, 217.333], ["M9", 214.5, 221.333], ["M9", 214.5, 253.333], ["M9", 214.5, 257.333], ["M9", 214.5, 261.333], ["M9", 234.5, 33.333], ["M9", 234.5, 37.333], ["M9", 234.5, 41.333], ["M9", 234.5, 73.333], ["M9", 234.5, 77.333], ["M9", 234.5, 81.333], ["M9", 234.5, 113.333], ["M9", 234.5, 117.333], ["M9", 234.5, 121.333], ["M9", 234.5, 153.333], ["M9", 234.5, 157.333], ["M9", 234.5, 161.333], ["M9", 234.5, 193.333], ["M9", 234.5, 197.333], ["M9", 234.5, 201.333], ["M9", 234.5, 233.333], ["M9", 234.5, 237.333], ["M9", 234.5, 241.333], ["M9", 254.5, 13.333], ["M9", 254.5, 17.333], ["M9", 254.5, 21.333], ["M9", 254.5, 53.333], ["M9", 254.5, 57.333], ["M9", 254.5, 61.333], ["M9", 254.5, 93.333], ["M9", 254.5, 97.333], ["M9", 254.5, 101.333], ["M9", 254.5, 133.333], ["M9", 254.5, 137.333], ["M9", 254.5, 141.333], ["M9", 254.5, 173.333], ["M9", 254.5, 177.333], ["M9", 254.5, 181.333], ["M9", 254.5, 213.333], ["M9", 254.5, 217.333], ["M9", 254.5, 221.333], ["M9", 254.5, 253.333], ["M9", 254.5, 257.333], ["M9", 254.5, 261.333], ["M9", 274.5, 33.333], ["M9", 274.5, 37.333], ["M9", 274.5, 41.333], ["M9", 274.5, 73.333], ["M9", 274.5, 77.333], ["M9", 274.5, 81.333], ["M9", 274.5, 113.333], ["M9", 274.5, 117.333], ["M9", 274.5, 121.333], ["M9", 274.5, 153.333], ["M9", 274.5, 157.333], ["M9", 274.5, 161.333], ["M9", 274.5, 193.333], ["M9", 274.5, 197.333], ["M9", 274.5, 201.333], ["M9", 274.5, 233.333], ["M9", 274.5, 237.333], ["M9", 274.5, 241.333], ["M9", 294.5, 13.333], ["M9", 294.5, 17.333], ["M9", 294.5, 21.333], ["M9", 294.5, 53.333], ["M9", 294.5, 57.333], ["M9", 294.5, 61.333], ["M9", 294.5, 93.333], ["M9", 294.5, 97.333], ["M9", 294.5, 101.333], ["M9", 294.5, 133.333], ["M9", 294.5, 137.333], ["M9", 294.5, 141.333], ["M9", 294.5, 173.333], ["M9", 294.5, 177.333], ["M9", 294.5, 181.333], ["M9", 294.5, 213.333], ["M9", 294.5, 217.333], ["M9", 294.5, 221.333], ["M9", 294.5, 253.333], ["M9", 294.5, 257.333], ["M9", 294.5, 261.333], ["M9", 314.5, 33.333], ["M9", 314.5, 37.333], ["M9", 314.5, 41.333], ["M9", 314.5, 73.333], ["M9", 314.5, 77.333], ["M9", 314.5, 81.333], ["M9", 314.5, 113.333], ["M9", 314.5, 117.333], ["M9", 314.5, 121.333], ["M9", 314.5, 153.333], ["M9", 314.5, 157.333], ["M9", 314.5, 161.333], ["M9", 314.5, 193.333], ["M9", 314.5, 197.333], ["M9", 314.5, 201.333], ["M9", 314.5, 233.333], ["M9", 314.5, 237.333], ["M9", 314.5, 241.333], ["M9", 334.5, 13.333], ["M9", 334.5, 17.333], ["M9", 334.5, 21.333], ["M9", 334.5, 53.333], ["M9", 334.5, 57.333], ["M9", 334.5, 61.333], ["M9", 334.5, 93.333], ["M9", 334.5, 97.333], ["M9", 334.5, 101.333], ["M9", 334.5, 133.333], ["M9", 334.5, 137.333], ["M9", 334.5, 141.333], ["M9", 334.5, 173.333], ["M9", 334.5, 177.333], ["M9", 334.5, 181.333], ["M9", 334.5, 213.333], ["M9", 334.5, 217.333], ["M9", 334.5, 221.333], ["M9", 334.5, 253.333], ["M9", 334.5, 257.333], ["M9", 334.5, 261.333], ["M9", 354.5, 33.333], ["M9", 354.5, 37.333], ["M9", 354.5, 41.333], ["M9", 354.5, 73.333], ["M9", 354.5, 77.333], ["M9", 354.5, 81.333], ["M9", 354.5, 113.333], ["M9", 354.5, 117.333], ["M9", 354.5, 121.333], ["M9", 354.5, 153.333], ["M9", 354.5, 157.333], ["M9", 354.5, 161.333], ["M9", 354.5, 193.333], ["M9", 354.5, 197.333], ["M9", 354.5, 201.333], ["M9", 354.5, 233.333], ["M9", 354.5, 237.333], ["M9", 354.5, 241.333], ["M9", 374.5, 13.333], ["M9", 374.5, 17.333], ["M9", 374.5, 21.333], ["M9", 374.5, 53.333], ["M9", 374.5, 57.333], ["M9", 374.5, 61.333], ["M9", 374.5, 93.333], ["M9", 374.5, 97.333], ["M9", 374.5, 101.333], ["M9", 374.5, 133.333], ["M9", 374.5, 137.333], ["M9", 374.5, 141.333], ["M9", 374.5, 173.333], ["M9", 374.5, 177.333], ["M9", 374.5, 181.333], ["M9", 374.5, 213.333], ["M9", 374.5, 217.333], ["M9", 374.5, 221.333], ["M9", 374.5, 253.333], ["M9", 374.5, 257.333], ["M9", 374.5, 261.333], ["M9", 394.5, 33.333], ["M9", 394.5, 37.333], ["M9", 394.5, 41.333], ["M9", 394.5, 73.333], ["M9", 394.5, 77.333], ["M9", 394.5, 81.333], ["M9", 394.5, 113.333], ["M9", 394.5, 117.333], ["M9", 394.5, 121.333], ["M9", 394.5, 153.333], ["M9", 394.5, 157.333], ["M9", 394.5, 161.333], ["M9", 394.5, 193.333], ["M9", 394.5, 197.333], ["M9", 394.5, 201.333], ["M9", 394.5, 233.333], ["M9", 394.5, 237.333], ["M9", 394.5, 241.333]]
sources.VSS = [["M9", 17.5, 33.333], ["M9", 17.5, 37.333], ["M9", 17.5, 41.333], ["M9", 17.5, 73.333], ["M9", 17.5, 77.333], ["M9", 17.5, 81.333], ["M9", 17.5, 113.333], ["M9", 17.5, 117.333], ["M9", 17.5, 121.333], ["M9", 17.5, 153.333], ["M9", 17.5, 157.333], ["M9", 17.5, 161.333], ["M9", 17.5, 193.333], ["M9", 17.5, 197.333], ["M9", 17.5, 201.333], ["M9", 17.5, 233.333], ["M9", 17.5, 237.333], ["M9", 17.5, 241.333], ["M9", 37.5, 13.333], ["M9", 37.5, 17.333], ["M9", 37.5, 21.333], ["M9", 37.5, 53.333], ["M9", 37.5, 57.333], ["M9", 37.5, 61.333], ["M9", 37.5, 93.333], ["M9", 37.5, 97.333], ["M9", 37.5, 101.333], ["M9", 37.5, 133.333], ["M9", 37.5, 137.333], ["M9", 37.5, 141.333], ["M9", 37.5, 173.333], ["M9", 37.5, 177.333], ["M9", 37.5, 181.333], ["M9", 37.5, 213.333], ["M9", 37.5, 217.333], ["M9", 37.5, 221.333], ["M9", 37.5, 253.333], ["M9", 37.5, 257.333], ["M9", 37.5, 261.333], ["M9", 57.5, 33.333], ["M9", 57.5, 37.333], ["M9", 57.5, 41.333], ["M9", 57.5, 73.333], ["M9", 57.5, 77.333], ["M9", 57.5, 81.333], ["M9", 57.5, 113.333], ["M9", 57.5, 117.333], ["M9", 57.5, 121.333], ["M9", 57.5, 153.333], ["M9", 57.5, 157.333], ["M9", 57.5, 161.333], ["M9", 57.5, 193.333], ["M9", 57.5, 197.333], ["M9", 57.5, 201.333], ["M9", 57.5, 233.333], ["M9", 57.5, 237.333], ["M9", 57.5, 241.333], ["M9", 77.5, 13.333], ["M9", 77.5, 17.333], ["M9", 77.5, 21.333], ["M9", 77.5, 53.333], ["M9", 77.5, 57.333], ["M9", 77.5, 61.333], ["M9", 77.5, 93.333], ["M9", 77.5, 97.333], ["M9", 77.5, 101.333], ["M9", 77.5, 133.333], ["M9", 77.5, 137.333], ["M9", 77.5, 141.333], ["M9", 77.5, 173.333], ["M9", 77.5, 177.333], ["M9", 77.5, 181.333], ["M9", 77.5, 213.333], ["M9", 77.5, 217.333], ["M9", 77.5, 221.333], ["M9", 77.5, 253.333], ["M9", 77.5, 257.333], ["M9", 77.5, 261.333], ["M9", 97.5, 33.333], ["M9", 97.5, 37.333], ["M9", 97.5, 41.333], ["M9", 97.5, 73.333], ["M9", 97.5, 77.333], ["M9", 97.5, 81.333], ["M9", 97.5, 113.333], ["M9", 97.5, 117.333], ["M9", 97.5, 121.333], ["M9", 97.5, 153.333], ["M9", 97.5, 157.333], ["M9", 97.5, 161.333], ["M9", 97.5, 193.333], ["M9", 97.5, 197.333], ["M9", 97.5, 201.333], ["M9", 97.5, 233.333], ["M9", 97.5, 237.333], ["M9", 97.5, 241.333], ["M9", 117.5, 13.333], ["M9", 117.5, 17.333], ["M9", 117.5, 21.333], ["M9", 117.5, 53.333], ["M9", 117.5, 57.333], ["M9", 117.5, 61.333], ["M9", 117.5, 93.333], ["M9", 117.5, 97.333], ["M9", 117.5, 101.333], ["M9", 117.5, 133.333], ["M9", 117.5, 137.333], ["M9", 117.5, 141.333], ["M9", 117.5, 173.333], ["M9", 117.5, 177.333], ["M9", 117.5, 181.333], ["M9", 117.5, 213.333], ["M9", 117.5, 217.333], ["M9", 117.5, 221.333], ["M9", 117.5, 253.333], ["M9", 117.5, 257.333], ["M9", 117.5, 261.333], ["M9", 137.5, 33.333], ["M9", 137.5, 37.333], ["M9", 137.5, 41.333], ["M9", 137.5, 73.333], ["M9", 137.5, 77.333], ["M9", 137.5, 81.333], ["M9", 137.5, 113.333], ["M9", 137.5, 117.333], ["M9", 137.5, 121.333], ["M9", 137.5, 153.333], ["M9", 137.5, 157.333], ["M9", 137.5, 161.333], ["M9", 137.5, 193.333], ["M9", 137.5, 197.333], ["M9", 137.5, 201.333], ["M9", 137.5, 233.333], ["M9", 137.5, 237.333], ["M9", 137.5, 241.333], ["M9", 157.5, 13.333], ["M9", 157.5, 17.333], ["M9", 157.5, 21.333], ["M9", 157.5, 53.333], ["M9", 157.5, 57.333], ["M9", 157.5, 61.333], ["M9", 157.5, 93.333], ["M9", 157.5, 97.333], ["M9", 157.5, 101.333], ["M9", 157.5, 133.333], ["M9", 157.5, 137.333], ["M9", 157.5, 141.333], ["M9", 157.5, 173.333], ["M9", 157.5, 177.333], ["M9", 157.5, 181.333], ["M9", 157.5, 213.333], ["M9", 157.5, 217.333], ["M9", 157.5, 221.333], ["M9", 157.5, 253.333], ["M9", 157.5, 257.333], ["M9", 157.5, 261.333], ["M9", 177.5, 33.333], ["M9", 177.5, 37.333], ["M9", 177.5, 41.333], ["M9", 177.5, 73.333], ["M9", 177.5, 77.333], ["M9", 177.5, 81.333], ["M9", 177.5, 113.333], ["M9", 177.5, 117.333], ["M9", 177.5, 121.333], ["M9", 177.5, 153.333], ["M9", 177.5, 157.333], ["M9", 177.5, 161.333], ["M9", 177.5, 193.333], ["M9", 177.5, 197.333], ["M9", 177.5, 201.333], ["M9", 177.5, 233.333], ["M9", 177.5, 237.333], ["M9", 177.5, 241.333], ["M9", 197.5, 13.333], ["M9", 197.5, 17.333], ["M9", 197.5, 21.333], ["M9", 197.5, 53.333], ["M9", 197.5, 57.333], ["M9", 197.5, 61.333], ["M9", 197.5, 93.333], ["M9", 197.5, 97.333], ["M9", 197.5, 101.333], ["M9", 197.5, 133.333], ["M9", 197.5, 137.333], ["M9", 197.5, 141.333], ["M9", 197.5, 173.333], ["M9", 197.5, 177.333], ["M9", 197.5, 181.333], ["M9", 197.5, 213.333], ["M9", 197.5, 217.333], ["M9", 197.5, 221.333], ["M9", 197.5, 253.333], ["M9", 197.5, 257.333], ["M9", 197.5, 261.333], ["M9", 217.5, 33.333], ["M9", 217.5, 37.333], ["M9", 217.5, 41.333], ["M9", 217.5, 73.333], ["M9", 217.5, 77.333], ["M9", 217.5, 81.333], ["M9", 217.5, 113.333], ["M9", 217.5, 117.333], ["M9", 217.5, 121.333], ["M9", 217.5, 153.333], ["M9", 217.5, 157.333], ["M9", 217.5, 161.333], ["M9", 217.5, 193.333], ["M9", 217.5, 197.333], ["M9", 217.5, 201.333], ["M9", 217.5, 233.333], ["M9", 217.5, 237.333], ["M9", 217.5, 241.333], ["M9", 237.5, 13.333], ["M9", 237.5, 17.333], ["M9", 237.5, 21.333], ["M9", 237.5, 53.333], ["M9", 237.5, 57.333], ["M9", 237.5, 61.333], ["M9", 237.5, 93.333], ["M9", 237.5, 97.333], ["M9", 237.5, 101.333], ["M9", 237.5, 133.333], ["M9", 237.5, 137.333], ["M9", 237.5, 141.333], ["M9", 237.5, 173.333], ["M9", 237.5, 177.333], ["M9", 237.5, 181.333], ["M9", 237.5, 213.333], ["M9", 237.5, 217.333], ["M9", 237.5, 221.333], ["M9", 237.5, 253.333], ["M9", 237.5, 257.333], ["M9", 237.5, 261.333], ["M9", 257.5, 33.333], ["M9", 257.5, 37.333], ["M9", 257.5, 41.333], ["M9", 257.5, 73.333], ["M9", 257.5, 77.333], ["M9", 257.5, 81.333], ["M9", 257.5, 113.333], ["M9", 257.5, 117.333], ["M9", 257.5, 121.333], ["M9", 257.5, 153.333], ["M9", 257.5, 157.333], ["M9", 257.5, 161.333], ["M9", 257.5, 193.333], ["M9", 257.5, 197.333], ["M9", 257.5, 201.333], ["M9", 257.5, 233.333], ["M9", 257.5, 237.333], ["M9", 257.5, 241.333], ["M9", 277.5, 13.333], ["M9", 277.5, 17.333], ["M9", 277.5, 21.333], ["M9", 277.5, 53.333], ["M9", 277.5, 57.333], ["M9", 277.5, 61.333], ["M9", 277.5, 93.333], ["M9", 277.5, 97.333], ["M9", 277.5, 101.333], ["M9", 277.5, 133.333], ["M9", 277.5, 137.333], ["M9", 277.5, 141.333], ["M9", 277.5, 173.333], ["M9", 277.5, 177.333], ["M9", 277.5, 181.333], ["M9", 277.5, 213.333], ["M9", 277.5, 217.333], ["M9", 277.5, 221.333], ["M9", 277.5, 253.333], ["M9", 277.5, 257.333], ["M9", 277.5, 261.333], ["M9", 297.5, 33.333], ["M9", 297.5, 37.333], ["M9", 297.5, 41.333], ["M9", 297.5, 73.333], ["M9", 297.5, 77.333], ["M9", 297.5, 81.333], ["M9", 297.5, 113.333], ["M9", 297.5, 117.333], ["M9", 297.5, 121.333], ["M9", 297.5, 153.333], ["M9", 297.5, 157.333], ["M9", 297.5, 161.333], ["M9", 297.5, 193.333], ["M9", 297.5, 197.333], ["M9", 297.5, 201.333], ["M9", 297.5, 233.333], ["M9", 297.5, 237.333], ["M9", 297.5, 241.333], ["M9", 317.5, 13.333], ["M9", 317.5, 17.333], ["M9", 317.5, 21.333], ["M9", 317.5, 53.333], ["M9", 317.5, 57.333], ["M9", 317.5, 61.333], ["M9", 317.5, 93.333], ["M9", 317.5, 97.333], ["M9", 317.5, 101.333], ["M9", 317.5, 133.333], ["M9", 317.5, 137.333], ["M9", 317.5, 141.333], ["M9", 317.5, 173.333], ["M9", 317.5, 177.333], ["M9", 317.5, 181.333], ["M9", 317.5, 213.333], ["M9", 317.5, 217.333], ["M9", 317.5, 221.333], ["M9", 317.5, 253.333], ["M9", 317.5, 257.333], ["M9", 317.5, 261.333], ["M9", 337.5, 33.333], ["M9", 337.5, 37.333], ["M9", 337.5, 41.333], ["M9", 337.5, 73.333], ["M9", 337.5, 77.333], ["M9", 337.5, 81.333], ["M9", 337.5, 113.333], ["M9", 337.5, 117.333], ["M9", 337.5, 121.333], ["M9", 337.5, 153.333], ["M9", 337.5, 157.333], ["M9", 337.5, 161.333], ["M9", 337.5, 193.333], ["M9", 337.5, 197.333], ["M9", 337.5, 201.333], ["M9", 337.5, 233.333], ["M9", 337.5, 237.333], ["M9", 337.5, 241.333], ["M9", 357.5, 13.333], ["M9", 357.5, 17.333], ["M9", 357.5, 21.333], ["M9", 357.5, 53.333], ["M9", 357.5, 57.333], ["M9", 357.5, 61.333], ["M9", 357.5, 93.333], ["M9", 357.5, 97.333], ["M9", 357.5, 101.333], ["M9", 357.5, 133.333], ["M9", 357.5, 137.333], ["M9", 357.5, 141.333], ["M9", 357.5, 173.333], ["M9", 357.5, 177.333], ["M9", 357.5, 181.333], ["M9", 357.5, 213.333], ["M9", 357.5, 217.333], ["M9", 357.5, 221.333], ["M9", 357.5, 253.333], ["M9", 357.5, 257.333], ["M9", 357.5, 261.333], ["M9", 377.5, 33.333], ["M9", 377.5, 37.333], ["M9", 377.5, 41.333], ["M9", 377.5, 73.333], ["M9", 377.5, 77.333], ["M9", 377.5, 81.333], ["M9", 377.5, 113.333], ["M9", 377.5, 117.333], ["M9", 377.5, 121.333], ["M9", 377.5, 153.333], ["M9", 377.5, 157.333], ["M9", 377.5, 161.333], ["M9", 377.5, 193.333], ["M9", 377.5, 197.333], ["M9", 377.5, 201.333], ["M9", 377.5, 233.333], ["M9", 377.5, 237.333], ["M9", 377.5, 241.333], ["M9", 397.5, 13.333], ["M9", 397.5, 17.333], ["M9", 397.5, 21.333], ["M9", 397.5, 53.333], ["M9", 397.5, 57.333], ["M9", 397.5, 61.333], ["M9", 397.5, 93.333], ["M9", 397.5, 97.333], ["M9", 397.5, 101.333], ["M9", 397.5, 133.333], ["M9", 397.5, 137.333], ["M9", 397.5, 141.333], ["M9", 397.5, 173.333], ["M9", 397.5, 177.333], ["M9", 397.5, 181.333], ["M9", 397.5, 213.333], ["M9", 397.5, 217.333], ["M9", 397.5, 221.333], ["M9", 397.5, 253.333], ["M9", 397.5, 257.333], ["M9", 397.5, 261.333]]
