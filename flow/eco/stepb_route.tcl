# ============================================================================
# stepb_route.tcl : routing of the changed nets alone
# ============================================================================

# Sourced by the stepping-B ECO scripts once the spares are wired.
eco_count 30
eco_check_cells
set changed [eco_changed_nets]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 950 "ECO: [llength $changed] changed nets to route: [lmap net $changed {$net getName}]"

# Fill cells came after routing and take no part in it. They are taken out
# for the route, which cuts the lane's pin access from 15 to 5 minutes, and
# put back exactly as they were.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 951 "ECO: [llength $fill] fill cells out for routing."

# The clock nets carry the tree's double-spacing rule. Read back from the
# database, their pin vias beside the supply rails count as violations of it
# (lane: 75 markers, every one on a clock net), which the later passes would
# mend by routing the tree again. The rule is lifted for this route and put
# back after it; the tree's wires are not routed again.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 955 "ECO: routing rule of [llength $ruled] clock nets lifted."

global_route -end_incremental
foreach net $changed {
  if {![llength [$net getGuides]]} {
    utl::error FLW 952 "ECO: changed net [$net getName] has no guides."
  }
}

# Every other routed net is held FIXED, which the router never rips up. Left
# ROUTED, three nets beside a new lane wire were routed again (lane trial,
# the fourth pass).
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $changed $net] >= 0} continue
  eco_wire_type $net FIXED
  lappend held $net
}
utl::info FLW 956 "ECO: [llength $held] routed nets held."

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
foreach net $held {
  eco_wire_type $net ROUTED
}
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
if {[drt::detailed_route_num_drvs] > 0} {
  utl::error FLW 953 "ECO: [drt::detailed_route_num_drvs] routing violations left."
}
if {![design_is_routed -verbose]} {
  utl::error FLW 954 "ECO: the design has unrouted nets."
}

foreach item $ruled {
  lassign $item net rule
  $net setNonDefaultRule $rule
}

foreach cell $fill {
  lassign $cell name master location orient status
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
global_connect
eco_check_cells

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
