# ============================================================================
# grt_trial.tcl : global route trial and congestion picture
# ============================================================================

set root    $::env(PAMBICHE_ROOT)
set level   $::env(LEVEL)
set top     [dict get {lane M5 accum M6} $level]
set results $root/build/$level/results/asap7/$level/base
read_db $results/$::env(STAGE).odb

# ----------------------------------------------------------------------------
# Layers as in the flow
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-$top 0.25
set_routing_layers -signal M2-$top -clock M4-$top
source $root/flow/common/pre_grt.tcl

# ----------------------------------------------------------------------------
# Route and picture
# ----------------------------------------------------------------------------

# Three rip-up rounds show whether the overflow clears, where a failing flow
# run spends thirty at half a minute each.
global_route -allow_congestion -congestion_iterations 3 -verbose \
  -congestion_report_file $root/build/$level/grt_trial_$::env(STAGE).rpt

save_image -resolution 0.1 \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $root/build/$level/grt_trial_$::env(STAGE).png
