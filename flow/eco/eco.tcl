# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# Runs in the flow's environment of the eco variant (make LEVEL-eco). The
# routed database and its parasitics are read, timing is repaired with the
# tree and the pins untouched, and only the nets whose pins changed or moved
# are routed again. The result is the variant's 5_route.odb, from which the
# flow's own final stage writes the reports, netlist, SPEF and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/6_0_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

puts "ECO before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Pins of every net before the repair
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Slew and load limits first, then setup with a small margin, then hold with
# a smaller one than the flow's, so that the fast corner's 15 ps do not undo
# what setup gained.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
# Sign-off's extraction read the scan enable of the spare flip-flops 4%
# over the slew limit where the flow's own read it within, so the slew
# limits get a margin here.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Only new and resized cells move: the rest are locked around legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 960 "ECO: $changed nets to route again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 961 "ECO: the design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "ECO after (global route parasitics on the changed nets)"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
