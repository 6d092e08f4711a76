# ============================================================================
# pre_cts.tcl : clock wire estimate, root gates and macro clock pins
# ============================================================================

# ORFS sources this hook inside a procedure, so whatever post_cts.tcl reads
# later is kept in the global namespace.
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

# The tree is routed on M4 to M6. The platform's clock estimate of 51 ohm/um
# is well above those layers, so the tree is sized against M5 (19 ohm/um).
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# Each gate on a clock port's net was placed beside the clock pin, and drives
# the trunk to the centre of its registers. The wrapper's ICGx1 drove that
# trunk with 250 ps of slew at SS, which made the gated half of the tree
# 110 ps later than the rest, so the gate is resized to CTS_ROOT_GATE. It is
# then made firm, so that later legalisation and repair keep it at the root.
set ::root_gates {}
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    lappend clock_nets [$bterm getNet]
  }
}
foreach net [lsort -unique $clock_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend ::root_gates $inst
    }
  }
}
if {[info exists ::env(CTS_ROOT_GATE)] && [llength $::root_gates]} {
  foreach inst $::root_gates {
    replace_cell [$inst getName] $::env(CTS_ROOT_GATE)
  }
  detailed_placement
}
foreach inst $::root_gates {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  set scale [$block getDbUnitsPerMicron]
  utl::info FLW 930 "Root clock gate [$inst getName] ([[$inst getMaster] getName]) held at ([expr {$x / double($scale)}], [expr {$y / double($scale)}])."
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macro clock pins a tree of their own, which is not
# balanced against the registers that drive the macros. Their pins are taken
# off the clock net here and joined to the register tree in post_cts.tcl.
# Hardened partitions named in MACRO_CLOCK_SKIP stay on the tree builder's
# macro tree, which reads their insertion delay from the timing views.
set skip [expr {[info exists ::env(MACRO_CLOCK_SKIP)] ? $::env(MACRO_CLOCK_SKIP) : {}}]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] in $skip} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [get_property $pin lib_pin_name] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "Macro clock pins taken off the clock nets: [llength $::macro_clock_pins]."
