# ============================================================================
# pre_cts.tcl : top-level root gates beside the clock pin
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. common pre_cts.tcl]

# The top's gated registers span the die from the sample pins to the voxel
# pins. The placer left the gate at the west edge, 200 um from the clock pin,
# and the ungated tree was padded with delay buffers to match its branch at SS
# only, so that the two trees stood 366 ps apart at FF. Each root gate
# therefore moves beside the clock pin, and both trees start there.
foreach inst $::root_gates {
  set input [[$inst findITerm CLK] getNet]
  if {$input eq "NULL" || ![llength [$input getBTerms]]} continue
  set box [[lindex [$input getBTerms] 0] getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [$box xMin] [$box yMin]
}
detailed_placement
foreach inst $::root_gates {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  set scale [$block getDbUnitsPerMicron]
  utl::info FLW 934 "Root clock gate [$inst getName] moved to ([expr {$x / double($scale)}], [expr {$y / double($scale)}])."
}
