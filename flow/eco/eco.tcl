# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# Runs in the flow's environment of the eco variant (make LEVEL-eco). The
# routed database and its parasitics are read, timing is repaired with the
# tree and the pins untouched, and only the nets whose pins changed or moved
# are routed again. The result is the variant's 5_route.odb, from which the
# flow's own final stage writes the reports, netlist, SPEF and GDS.
#
# Options, each off unless set (the lane's ECO uses none of them):
#   ECO_SDC      constraints read again once the parasitics are in, with the
#                tree marked built, so that each port budget takes a new
#                reference register at the final tree's mean clock arrival,
#                as sign-off's reading of the same constraints does;
#   ECO_REPAIR   "hold" repairs hold alone: no slew splits, no repair_design
#                and no setup repair;
#   ECO_REROUTE  "changed" routes again only the nets whose pins changed or
#                moved, and keeps every other wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set eco_repair  [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "all"}]
set eco_reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$eco_repair ni {all hold} || $eco_reroute ni {all changed}} {
  utl::error FLW 969 "ECO: ECO_REPAIR is all or hold, ECO_REROUTE all or changed."
}

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/6_0_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Top route 6: the reference registers that the flow chose after the tree
# ended 30 ps after the final tree's mean arrival at SS (the port balance
# moved leaves later), so sign-off, which reads the constraints again,
# found hold misses on the scan inputs that the flow's final report had not
# (-36.7 ps against -6.7 ps).
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  utl::info FLW 970 "ECO: constraints read again from $::env(ECO_SDC)."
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
# Slew splits on the extracted parasitics
# ----------------------------------------------------------------------------

# Sign-off's extraction reads slews a few percent above the flow's, and the
# resizer below sees neither, because it works on its own estimate. The nets
# of the pins that sign-off listed (ECO_SLEW_PINS), or else of the loads within
# ECO_SLEW_MARGIN of their limit on the routed parasitics, are therefore split
# here: each gets a buffer for each half of its loads, placed at their centre,
# or one buffer half way to a single load.
# The kit's default_max_transition, in ps
set slew_limit  320.0
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set slew_bound  [expr {$slew_limit * (100 - $slew_margin) / 100.0}]
set split_nets [dict create]
if {[info exists ::env(ECO_SLEW_PINS)] && $::env(ECO_SLEW_PINS) ne ""} {
  # Pins that sign-off found over the limit, one a line
  set stream [open $::env(ECO_SLEW_PINS)]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    # The database keeps bus brackets in names escaped
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $line]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 965 "ECO: slew pin $line is not in the design."
    }
    dict set split_nets [[$iterm getNet] getName] 1
  }
  close $stream
} elseif {$eco_repair eq "hold"} {
  utl::info FLW 971 "ECO: hold repair alone; no slew splits beyond listed pins."
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      if {[get_property $pin slew_max] > $slew_bound} {
        dict set split_nets [$net getName] 1
        break
      }
    }
  }
}
if {[info exists ::env(ECO_SLEW_PINS)] && $::env(ECO_SLEW_PINS) ne ""} {
  utl::info FLW 962 "ECO: [dict size $split_nets] nets hold the pins of $::env(ECO_SLEW_PINS)."
} elseif {$eco_repair ne "hold"} {
  utl::info FLW 962 "ECO: [dict size $split_nets] nets with loads above [format %.0f $slew_bound] ps on the routed parasitics."
}

set scale [$block getDbUnitsPerMicron]
set split_buffer [expr {[info exists ::env(ECO_SPLIT_BUFFER)] ? $::env(ECO_SPLIT_BUFFER) : "BUFx4f_ASAP7_75t_R"}]
set split 0
foreach name [dict keys $split_nets] {
  set net [$block findNet $name]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getName] $x $y]
    } elseif {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    }
  }
  # A net driven by an input port counts from the port's pin
  foreach bterm [$net getBTerms] {
    if {$driver eq "" && [$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    utl::warn FLW 963 "ECO: $name has no cell driver or no loads and is left as it is."
    continue
  }
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] pin x y
    set groups [list [list [list $pin $x $y]]]
    set places [list [list [expr {([lindex $driver 0] + $x) / 2}] [expr {([lindex $driver 1] + $y) / 2}]]]
  } else {
    # Halves along the longer side of the loads' box
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    set places {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      lappend places [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  foreach group $groups place $places {
    set pins [lmap load $group {get_pins [lindex $load 0]}]
    lassign $place x y
    insert_buffer -buffer_cell $split_buffer -net [get_nets $name] -load_pins $pins \
      -location [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]] \
      -buffer_name eco_split_$split -net_name eco_split_net_$split
    incr split
  }
  utl::info FLW 964 "ECO: $name split over [llength $groups] buffer(s), [llength $loads] loads."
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
if {$eco_repair eq "all"} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Only new and resized cells move: the rest are locked around legalisation.
# The moving cells keep a site clear on each side, because a split buffer
# placed against a flip-flop left its scan enable pin without an access
# point in the router (accumulation ECO, DRT-1231).
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend moving $name
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[llength $moving]} {
  set_placement_padding -instances [get_cells $moving] -left 1 -right 1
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

# With the other nets' wires in place, the router's pin access found no
# access point for pins of unchanged nets far from any change, and stopped
# when a violation made it route such a net again (DRT-1231: on the
# accumulation partition the scan enable of a flip-flop 10 um from the only
# new buffer; on the lane a data input). Destroying the wires of the nets
# beside the moved cells did not help. Every signal and clock wire is
# therefore destroyed, and the router routes the whole block again along
# the kept guides, with its pin access on an empty block as in the flow.
if {$eco_reroute eq "all"} {
  set cleared 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getGuides]]} {
      incr guided
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 966 "ECO: wires of all $cleared routed nets destroyed; $guided nets keep their guides."
} else {
  utl::info FLW 972 "ECO: only the $changed changed nets are routed again."
}

global_route -end_incremental

# Lane ECO 2 routed clean and then failed the routed check below: the block
# had one net more than nets with guides (63,985 routed nets before, three
# new ones, 63,987 with guides), and the router routes only along guides.
# Nets of two or more pins without guides are named here, and then the whole
# block is routed globally again, which gives every net its guides; the wires
# are all gone already, so nothing routed is lost.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  utl::warn FLW 967 "ECO: [llength $unguided] nets without guides: [lrange $unguided 0 19]"
  global_route -congestion_iterations 30 -verbose
}
utl::info FLW 968 "ECO: [llength $unguided] nets were without guides."
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
# The routed database is kept before the check, so that a failed check can
# be read: lane ECO 2 routed clean in 90 minutes and then stopped here
# without naming the unrouted nets.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
if {![design_is_routed -verbose]} {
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
