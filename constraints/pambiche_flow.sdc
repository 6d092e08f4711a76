# ============================================================================
# pambiche_flow.sdc : top-level constraints for the flow
# ============================================================================

source $::env(PAMBICHE_ROOT)/constraints/pambiche_func.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan enable and test mode are left free, so that placement, buffering and
# hold repair also see the shift paths and the reset bypass that the sign-off
# modes split off.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set test_in [get_ports {scan_en test_mode}]

# Both reach registers on pclk as well, where the clk to pclk bound applies.
set_input_delay {*}$core_edge -max 200 $test_in
set_input_delay {*}$core_edge -min 0   $test_in

# Both switch only at the shift clock, a tenth of clk, so their setup check
# spans ten cycles and the hold check stays at the launch edge.
set_multicycle_path 10 -setup -from $test_in
set_multicycle_path 9  -hold  -from $test_in

# On the way to pclk registers the clk to pclk bound overrides the multicycle
# path, and the input delay carries the clk tree's mean latency, which the
# bound does not ignore: the first top clock tree read -742 ps there. The
# tester switches both ports at the shift clock, which gives a pclk register
# a whole pclk period, so their setup to pclk is left out of the flow. Both
# are constant in each sign-off mode; hold repair still sees the paths.
set_false_path -setup -from $test_in -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Slew at the partitions' pins
# ----------------------------------------------------------------------------

# The partitions' timing views give their input pins no transition limit, so
# repair let the nets into them run long: on route 2 a BUFx6f drove the window
# bus into lane 1 over 265 ps of wire at FF, and the lane's first buffer saw
# 937 ps of slew at SS in flat timing. The flow holds every pin to the cells'
# limit of 320 ps.
set_max_transition 320 [current_design]
