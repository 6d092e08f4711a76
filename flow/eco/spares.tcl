# ============================================================================
# spares.tcl : spare cell lookup and rewiring for metal ECOs
# ============================================================================

# Spares are the clusters of flow/common/test_place.tcl, each cell named
# spare_*. A logic spare is free while its inputs sit on a tie net and its
# output drives nothing; a spare flip-flop is free while its D input is tied.

set ::eco_used     {}
set ::eco_tie      [dict create]
set ::eco_new_nets {}

proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_is_tie {net} {
  set driver [eco_driver $net]
  return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_spare_free {inst} {
  set flop [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set term [$iterm getMTerm]
    if {[$term getSigType] ni {SIGNAL}} continue
    set net [$iterm getNet]
    if {[$term getIoType] eq "OUTPUT"} {
      if {!$flop && $net ne "NULL"} {
        return 0
      }
    } elseif {!$flop || [$term getName] eq "D"} {
      if {$net eq "NULL" || ![eco_is_tie $net]} {
        return 0
      }
    }
  }
  return 1
}

# Clock port of a flip-flop through buffers and inverters; empty behind a
# clock gate or any other cell
proc eco_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A flip-flop is in a chain when its SI is driven and its QN reaches another
# SI or a port, through the chain's buffers and hold cells
proc eco_in_chain {inst} {
  set scan_in [[$inst findITerm SI] getNet]
  set net     [[$inst findITerm QN] getNet]
  if {$scan_in eq "NULL" || $net eq "NULL" || [eco_driver $scan_in] eq ""} {
    return 0
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}

# Nearest free spare of a kind (INVx1, NOR2x1, SDFHx1, ...) to a point
proc eco_take {kind x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![string match ${kind}_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $::eco_used $inst] >= 0 || ![eco_spare_free $inst]} continue
    if {$kind eq "SDFHx1" && ([eco_clock_port $inst] ne "clk" || ![eco_in_chain $inst])} continue
    lassign [eco_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    utl::error FLW 990 "ECO: no free $kind spare is left."
  }
  set inst [lindex $best 1]
  lappend ::eco_used $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [eco_is_tie [$iterm getNet]]} {
      dict set ::eco_tie [$inst getName] [$iterm getNet]
      break
    }
  }
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 991 [format "ECO: %s %s at (%.2f, %.2f) um, %.1f um from its target." \
    $kind [$inst getName] {*}[lmap value [eco_center $inst] {expr {$value / double($scale)}}] \
    [expr {[lindex $best 0] / double($scale)}]]
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 992 "ECO: net $name exists already."
  }
  set net [odb::dbNet_create $block $name]
  lappend ::eco_new_nets $name
  return $net
}

proc eco_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A spare gate on the given input nets, placed nearest to the drivers of its
# inputs and the loads named by toward; returns its new output net
proc eco_gate {kind output inputs {toward {}}} {
  set points {}
  dict for {pin net} $inputs {
    set driver [eco_driver $net]
    if {$driver ne ""} {
      lappend points [eco_center [$driver getInst]]
    }
  }
  foreach iterm $toward {
    lappend points [eco_center [$iterm getInst]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set inst [eco_take $kind $x $y]

  # Spares are dont_touch against the repairs of the flow, and stay so
  $inst setDoNotTouch 0
  dict for {pin net} $inputs {
    eco_connect [$inst findITerm $pin] $net
  }
  set net [eco_net $output]
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  return $net
}

# Flip-flop of a register by its RTL name, as synthesis suffixed it
proc eco_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq [eco_escape $name] || [string first "[eco_escape $name]\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 993 "ECO: register $name matches [llength $found] cells."
  }
  return [lindex $found 0]
}

# Inverted output of a register; every flip-flop of the kit has QN alone
proc eco_register_n {name} {
  set net [[[eco_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 994 "ECO: register $name has no QN net."
  }
  return $net
}

# ----------------------------------------------------------------------------
# Checks around the edit
# ----------------------------------------------------------------------------

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_pins   [dict create]
  set ::eco_places [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_pins [$net getName] [eco_net_pins $net]
  }
  foreach inst [$block getInsts] {
    dict set ::eco_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Inputs of the used spares that the edit left open go back on their tie
proc eco_retie {} {
  foreach inst $::eco_used {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        $iterm connect [dict get $::eco_tie [$inst getName]]
      }
    }
  }
}

# Spare cells used, against the change's budget
proc eco_count {limit} {
  set kinds [dict create]
  foreach inst $::eco_used {
    dict incr kinds [regsub {_ASAP7.*$} [[$inst getMaster] getName] {}]
  }
  utl::info FLW 995 "ECO: [llength $::eco_used] spare cells used ([join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }])."
  if {[llength $::eco_used] > $limit} {
    utl::error FLW 996 "ECO: [llength $::eco_used] spare cells, more than $limit."
  }
}

# Every cell of the start, fill and taps too, in its place and no other
proc eco_check_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::eco_places $name] || [dict get $::eco_places $name] ne $place} {
      utl::error FLW 997 "ECO: cell $name was added, moved or changed."
    }
  }
  if {[llength [$block getInsts]] != [dict size $::eco_places]} {
    utl::error FLW 998 "ECO: cells were removed."
  }
}

# Nets whose pins changed; neither a clock net nor a port may be among them
proc eco_changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq [eco_net_pins $net]} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      utl::error FLW 999 "ECO: $name is a clock net or holds a port, and must not change."
    }
    lappend changed $net
  }
  return $changed
}

# The edited database and its changed nets, for the route of those nets alone
proc eco_save {limit} {
  eco_count $limit
  eco_check_cells
  set changed [eco_changed_nets]
  set stream [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
  foreach net $changed {
    puts $stream [$net getName]
  }
  close $stream
  utl::info FLW 950 "ECO: [llength $changed] changed nets: [lmap net $changed {$net getName}]"
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_edit.odb
}
