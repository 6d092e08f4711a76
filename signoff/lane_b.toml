# ============================================================================
# lane_b.toml : stepping-B lane partition sign-off configuration
# ============================================================================

include = "signoff/lane.limits.toml"
design  = "designs/lane_b.json"

# The ECO script on the lane's final stepping-A database writes this variant.
[vars]
run   = "build/lane/results/asap7/lane/stepb"
start = "build/lane/results/asap7/lane/vt"

# Equivalence compares the final netlist with a synthesis of the patched RTL.
[files]
synth = "$run/1_2_yosys.v"
odb   = "$run/6_final.odb"
gds   = "$run/6_final.gds"

# A metal-only change on spare cells: every stepping-A cell, fill and tap
# stays in its place, and the partition keeps its ports, pin shapes and
# order, outline and clock tree.
[frozen]
start = "$start/6_final.odb"
keep  = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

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
