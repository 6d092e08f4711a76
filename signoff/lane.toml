# ============================================================================
# lane.toml : lane partition sign-off configuration
# ============================================================================

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

[vars]
# The final database is the Vt swap on the slew ECO (flow/final.txt).
run = "build/lane/results/asap7/lane/vt"

[files]
# An ECO variant starts from the base run's routed database, so the
# synthesised netlist is always the base run's.
synth = "build/lane/results/asap7/lane/base/1_2_yosys.v"
odb   = "$run/6_final.odb"
gds   = "$run/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# Every port is registered at its pin, and the top keeps 70% of the cycle for
# its own register and wire.
[[timing.port]]
name       = "*"
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4
against    = "mean"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The parameter table of the top's bench
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The kit's view stands at every corner, with its internal power taken out in
# a run-time copy (make lane-macro-views), because power adds the
# specification's 2.5 mW a macro in its place. Its timing tables are the kit's.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib   = "build/lane/views/fakeregfile_128x64.lib"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The partitions share one test interface. This one takes its reset already
# synchronised from the top, so it has no synchroniser for test_mode to
# bypass, and its clock gates take scan_en alone.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no reset synchroniser in this partition; the port keeps the partitions' test interface alike"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains stitched after global placement"
