# ============================================================================
# test_place.tcl : spare cells and scan chains after global placement
# ============================================================================

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The hook runs inside a procedure, so the procedures below share nothing
# with it and look up what they need.
proc master {name} {
  regexp {_([A-Z]+)$} $::env(TAP_CELL_NAME) -> flavour
  return [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
}

proc add_buffer {name from to x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [master BUFx2] $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# Clusters sit on a grid of at most 28 um, fine enough that the spares make
# about 3% of the synthesised cell area. A grid point on a macro moves to the
# nearest free side of it.
set kinds   {INVx1 NAND2x1 NOR2x1 AOI22x1 SDFHx1}
set cluster 0.0
foreach kind $kinds {
  set cell [master $kind]
  set cluster [expr {$cluster + [$cell getWidth] * [$cell getHeight] / double($scale * $scale)}]
}
set wanted [expr {int(ceil(0.03 * $::env(PAMBICHE_SYNTH_AREA) / $cluster))}]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {int(1.08 * $scale)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc free_point {x y blocked core} {
  if {![inside $x $y $blocked]} {
    return [list $x $y]
  }
  set best {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      if {$cx <= [$core xMin] || $cx >= [$core xMax] || $cy <= [$core yMin] || $cy >= [$core yMax]} continue
      if {[inside $cx $cy $blocked]} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  return [lrange $best 1 2]
}

# The grid starts at 16 um, so that with a cluster's own width and its move
# to a free point every core point stays within 20 um of each kind. At 18 um
# a core corner of the top was 20.0 um from the nearest spare flip-flop, the
# last cell of its cluster (top route 1). The partitions need finer grids for
# their share and never reached 16 um.
set pitch 16.0
while 1 {
  set columns [expr {int(ceil([$core dx] / ($pitch * $scale)))}]
  set rows    [expr {int(ceil([$core dy] / ($pitch * $scale)))}]
  if {$columns * $rows >= $wanted} break
  set pitch [expr {$pitch - 0.5}]
}

set tie_master  [master TIELOx1]
set clock_net   [[$block findBTerm clk] getNet]
set enable_net  ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm SE] getNet]
    break
  }
}

proc add_cluster {prefix x y kinds tie_master clock_net enable_net} {
  set block [ord::get_db_block]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]

  foreach kind $kinds {
    set cell [odb::dbInst_create $block [master $kind] ${prefix}_[string tolower [regsub {x1$} $kind {}]]]
    foreach iterm [$cell getITerms] {
      set term [$iterm getMTerm]
      if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getIoType] ne "INPUT"} continue
      switch [$term getName] {
        CLK     { $iterm connect $clock_net }
        SE      { $iterm connect $enable_net }
        SI      { }
        default { $iterm connect $tie_net }
      }
    }
    lappend cells $cell
  }

  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {![string match SDFH* [[$cell getMaster] getName]]} {
      $cell setDoNotTouch 1
    }
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
}

set spares 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
    lassign [free_point $x $y $blocked $core] x y
    add_cluster spare_${column}_$row $x $y $kinds $tie_master $clock_net $enable_net
    incr spares
  }
}
utl::info FLW 920 "Spares: $spares clusters on a [format %.1f $pitch] um grid ($wanted wanted)."

# Clusters for a planned metal-only change, beside the logic that it taps
if {[info exists ::env(PAMBICHE_SPARE_NEAR)]} {
  lassign $::env(PAMBICHE_SPARE_NEAR) anchor count
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $anchor.* [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    utl::error FLW 924 "Spares: no placed cell of $anchor."
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  lassign [free_point $x $y $blocked $core] x y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set index 0} {$index < $count} {incr index} {
    add_cluster spare_[regsub {^u_} $anchor {}]_$index $x [expr {$y + $index * $row_height}] \
      $kinds $tie_master $clock_net $enable_net
    incr spares
  }
  utl::info FLW 925 "Spares: $count clusters beside $anchor at ([expr {$x / double($scale)}], [expr {$y / double($scale)}])."
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock port of a flip-flop, through buffers, inverters and clock gates
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
}

# Each chain's clock port, in scan_in order. Without a list every scan_in bit
# starts a chain on clk. Chain bits beyond the list stay as they are.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {[info exists ::env(PAMBICHE_SCAN_CLOCKS)]} {
  set chain_clocks $::env(PAMBICHE_SCAN_CLOCKS)
} else {
  set chain_clocks [lrepeat $chains clk]
}

set domains [dict create]
foreach clock $chain_clocks {
  dict set domains $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 921 "Scan: [$inst getName] is clocked from '$root', which has no chain."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# Each chain of a domain takes a vertical strip with an equal share of its
# flip-flops. It runs north in the strip's west half and back south in its
# east half, so that both of its ends lie near the scan pins on the south edge.
set limit 1600
set orders [dict create]
dict for {clock flops} $domains {
  set members [lsearch -all -exact $chain_clocks $clock]
  set length [expr {int(ceil([llength $flops] / double([llength $members])))}]
  if {$length > $limit} {
    utl::error FLW 922 "Scan: [llength $flops] flip-flops on $clock do not fit [llength $members] chains of $limit."
  }
  set flops [lsort -integer -index 0 $flops]
  set part 0
  foreach chain $members {
    set strip [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    dict set orders $chain [lmap entry [concat $north $south] {lindex $entry 2}]
    incr part
  }
}

for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set order [dict get $orders $chain]
  if {![llength $order]} {
    utl::error FLW 926 "Scan: chain $chain on [lindex $chain_clocks $chain] has no flip-flop."
  }

  # A chain must not end on a synchroniser's first stage: the last flip-flop
  # that is not one moves to the end.
  set last [llength $order]
  while {$last > 0 && [regexp {\.meta($|\$|_)} [[lindex $order [expr {$last - 1}]] getName]]} {
    incr last -1
  }
  if {$last == 0} {
    utl::error FLW 927 "Scan: chain $chain holds synchroniser first stages only."
  }
  if {$last < [llength $order]} {
    set moved [lindex $order [expr {$last - 1}]]
    set order [lreplace $order [expr {$last - 1}] [expr {$last - 1}]]
    lappend order $moved
  }

  # Scan input, through its port buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_$chain]
    $in_port connect $in_net
  }
  set source  ""
  foreach iterm [$in_net getITerms] {
    set cell [$iterm getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} {
      set source [[$cell findITerm Y] getNet]
    }
  }
  if {$source eq ""} {
    set source [odb::dbNet_create $block scan_in_${chain}_buffered]
    add_buffer scan_in_${chain}_buffer $in_net $source {*}[pin_center $in_port]
  }

  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $source
    }
  }

  # Scan output: the tie that held the port low gives way to the chain
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out_$chain]
    $out_port connect $out_net
  }
  set buffer   ""
  foreach iterm [$out_net getITerms] {
    set cell [$iterm getInst]
    set name [[$cell getMaster] getName]
    if {[string match TIE* $name]} {
      odb::dbInst_destroy $cell
    } elseif {[string match BUF* $name]} {
      set buffer $cell
    }
  }
  if {$buffer ne ""} {
    set held [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    foreach iterm [$held getITerms] {
      set cell [$iterm getInst]
      if {[string match TIE* [[$cell getMaster] getName]] && [llength [$held getITerms]] == 1} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$held getITerms]] == 0} {
      odb::dbNet_destroy $held
    }
  } else {
    add_buffer scan_out_${chain}_buffer $source $out_net {*}[pin_center $out_port]
  }
  utl::info FLW 923 "Scan chain $chain: [llength $order] flip-flops, [[lindex $order 0] getName] to [[lindex $order end] getName]."
}
