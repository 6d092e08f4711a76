# ============================================================================
# channels.tcl : soft placement blockages around the bank rows
# ============================================================================

# The banks block M2 to M4, so a net can cross a bank row only beside it or
# through the corridor that the floorplan leaves between the row and the core
# edge. The global placer filled each channel between a facing pair with
# logic whose loads lay beyond the outer bank, 12 um away across the macro
# but 60 um around it, and global routing overflowed over the banks (524
# overflows on the first clock tree database). Soft blockages keep the global
# placer out of the channels and the corridors, which then carry the banks'
# pin wires and the crossing nets; legalisation may still put repair and
# hold buffers there.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set widest    [expr {20 * $scale}]
set narrowest [expr {1 * $scale}]

proc soft_blockage {block x_min y_min x_max y_max kind} {
  set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
  $blockage setSoft
  set scale [$block getDbUnitsPerMicron]
  utl::info FLW 940 [format "%s blockage %.2f to %.2f um, %.2f to %.2f um." $kind \
    [expr {$x_min / double($scale)}] [expr {$x_max / double($scale)}] \
    [expr {$y_min / double($scale)}] [expr {$y_max / double($scale)}]]
}

# Bank rows by their vertical span
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}

dict for {span edges} $rows {
  lassign $span y_min y_max
  set edges [lsort -integer -index 0 $edges]

  # Channels between neighbours
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set left  [lindex $edges [expr {$index - 1}] 1]
    set right [lindex $edges $index 0]
    set gap [expr {$right - $left}]
    if {$gap >= $narrowest && $gap <= $widest} {
      soft_blockage $block $left $y_min $right $y_max Channel
    }
  }

  # Corridor to the nearer core edge
  set x_min [lindex $edges 0 0]
  set x_max [lindex $edges end 1]
  set below [expr {$y_min - [$core yMin]}]
  set above [expr {[$core yMax] - $y_max}]
  if {$below >= $narrowest && $below <= $widest} {
    soft_blockage $block $x_min [$core yMin] $x_max $y_min Corridor
  }
  if {$above >= $narrowest && $above <= $widest} {
    soft_blockage $block $x_min $y_max $x_max [$core yMax] Corridor
  }
}
