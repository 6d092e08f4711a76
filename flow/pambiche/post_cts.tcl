# ============================================================================
# post_cts.tcl : top clock tree fixes, port budgets and repair
# ============================================================================

# The tree builder hangs a lone sink, such as a spare flip-flop in the channel
# between two rows of partitions, on the nearest branch of its tree: on top
# route 3, spare_12_11_sdfh sat 118 um from the level-4 buffer that drove it,
# and its clock pin saw 208 ps of slew at TT against the 60 ps limit (75 ps on
# route 2). Each register clock pin farther than CLOCK_SINK_REACH um from its
# driver gets a buffer of the tree's kind at the pin, so that the long wire
# ends at a buffer input (320 ps limit) instead of a clock pin. At 50 um this
# takes five spare flip-flops (58 to 76 um away) on route 2's placement and
# leaves the voxel output registers at 42 to 45 um, whose port skew a buffer
# would worsen. A register on a trunk net, one that also drives two or more
# tree buffers, sees the trunk's slew at a shorter distance: on top route 5,
# spare_8_8_sdfh hung 47.7 um from the level-4 buffer of such a net and its
# clock pin saw 95.7 ps at TT. Those take a buffer beyond CLOCK_TRUNK_REACH
# um (25 um takes that flop and spare_22_15_sdfh at 33.4 um; no other
# register hangs on a trunk net of route 5's final tree).
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_SINK_REACH) * $scale}]
set trunk_reach [expr {$::env(CLOCK_TRUNK_REACH) * $scale}]
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
if {$master eq "NULL"} {
  utl::error FLW 940 "Far clock sinks: no master [lindex $::env(CTS_BUF_LIST) 0]."
}
set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} continue
  lassign [[$driver getInst] getLocation] dx dy
  # Tree buffers among the net's loads make it a trunk net
  set buffers 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set load_master [[$term getInst] getMaster]
    if {![$load_master isSequential] && ![$load_master isBlock]} {
      incr buffers
    }
  }
  set limit [expr {$buffers >= 2 ? $trunk_reach : $reach}]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $limit} {
      lappend far [list $term $net $x $y [expr {(abs($x - $dx) + abs($y - $dy)) / double($scale)}]]
    }
  }
}
set added 0
foreach entry $far {
  lassign $entry term net x y distance
  set name "clock_reach_buf_$added"
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "clock_reach_$added"]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  $term disconnect
  $term connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 941 "Far clock sink [[$term getInst] getName] ([format %.1f $distance] um from its driver on [$net getName]) on $name."
  incr added
}
utl::info FLW 942 "Far clock sinks buffered: $added."
if {$added} {
  detailed_placement
}

set here [file dirname [file normalize [info script]]]
source [file join $here .. common post_cts.tcl]

# ----------------------------------------------------------------------------
# Port registers' clock arrivals
# ----------------------------------------------------------------------------

# After the macro clocks, whose buffers load the tree: on top route 4 the
# parameter table's clock buffer, hung on a level-4 net, made the two leaves
# below it 38 ps later. Timing is repaired again when a leaf moved.
source [file join $here port_balance.tcl]
if {$port_balance::moved} {
  source $::env(PAMBICHE_SDC)
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
}

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------

# Placement repair left a 328 um net from a repeater into
# u_vox_out.tile_sent's data input on top route 3, which the router's
# detours took to 0.68 ns of slew at sign-off. On that route's tree database,
# repair with wires of at most 150 um added 82 buffers on 86 nets and left
# setup at +23 ps (100 um: 587 buffers, -24 ps).
#
# Clock nets are held out of it, so that the tree stays as the port balance
# left it. The BUFx16f buffers on clock nets (wire4166 to wire4173 on routes
# 6 and 7) come from the tree builder's own repair of long clock nets.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
utl::info FLW 943 "Long wires: [llength $held] clock nets held."
repair_design -max_wire_length $::env(PAMBICHE_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -verbose
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the final tree
# ----------------------------------------------------------------------------

# The constraints are read again once the tree is final, so that each port
# delay counts from a register at the final tree's mean arrival, as at
# sign-off. Route 6 chose them before the port balance and the long-wire
# repair, and its sign-off then read hold 30 ps worse than the flow did.
source $::env(PAMBICHE_SDC)
estimate_parasitics -placement
report_clock_skew -setup
repair_timing_helper
detailed_placement
check_placement -verbose
