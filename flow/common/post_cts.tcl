# ============================================================================
# post_cts.tcl : macro clocks, port budgets on the tree, timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro taken off its clock net in pre_cts.tcl gets a buffer of its own,
# fed from the register tree above the leaf buffer nearest its clock pins.
# MACRO_CLOCK_LIFT counts the tree levels above that leaf: 1 puts the macro
# beside its registers, and each further level clocks it one buffer earlier.
# The early clock is useful skew: the macro inputs have 50 ps of hold, while
# their setup paths are short.
set lift [expr {[info exists ::env(MACRO_CLOCK_LIFT)] ? $::env(MACRO_CLOCK_LIFT) : 1}]

# Hardened partitions named in MACRO_CLOCK_ROOT tap the tree's first buffered
# net instead, because their own insertion delay already makes them late.
set root_masters [expr {[info exists ::env(MACRO_CLOCK_ROOT)] ? $::env(MACRO_CLOCK_ROOT) : {}}]
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macros [list $inst_name $net_name] $pin_name
}

set added 0
dict for {key pin_names} $macros {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]

  # Tree below the original net: parent net and driver of each buffered net
  set parent [dict create]
  set leaves {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        set leaf 1
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq "" || ![get_property $cell is_buffer]} continue
      set below "NULL"
      foreach term [$load getITerms] {
        if {[$term isOutputSignal]} {
          set below [$term getNet]
        }
      }
      if {$below eq "NULL"} continue
      dict set parent [$below getName] [list [$net getName] $load]
      lappend queue $below
    }
    if {$leaf && [dict exists $parent [$net getName]]} {
      lappend leaves [$net getName]
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 932 "Macro clock: no register tree below $net_name for $inst_name."
  }

  # Nearest leaf buffer to the macro's clock pins
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [[lindex [dict get $parent $leaf] 1] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]

  # Tap net, MACRO_CLOCK_LIFT levels above the leaf. The buffer stands at the
  # macro's clock pins: placed beside the tree buffer below the tap instead,
  # it drove up to 40 um of wire and spread the macros' arrivals over 60 ps.
  set tap $leaf
  set master [[lindex [dict get $parent $leaf] 1] getMaster]
  if {[[$inst getMaster] getName] in $root_masters} {
    # Up to the net below the clock port's, so that the port drives no long wire
    set level 0
    while {[dict exists $parent $tap] && [dict exists $parent [lindex [dict get $parent $tap] 0]]} {
      set tap [lindex [dict get $parent $tap] 0]
      incr level
    }
  } else {
    for {set level 0} {$level < $lift && [dict exists $parent $tap]} {incr level} {
      set tap [lindex [dict get $parent $tap] 0]
    }
  }

  # A partition tapped at the root is far from the tap's driver: one buffer
  # at its pins, fed by a wire of up to 200 um from the root, took 0.49 ns
  # of slew at SS (top route 1). Repeaters then stand along the line from
  # the driver to the pins, at most MACRO_CLOCK_SPAN um apart, the first
  # beside the driver.
  set points [list [list $pin_x $pin_y]]
  if {[[$inst getMaster] getName] in $root_masters} {
    set driver_x $pin_x
    set driver_y $pin_y
    foreach term [[$block findNet $tap] getITerms] {
      if {[$term isOutputSignal]} {
        lassign [[$term getInst] getLocation] driver_x driver_y
      }
    }
    set span [expr {([info exists ::env(MACRO_CLOCK_SPAN)] ? $::env(MACRO_CLOCK_SPAN) : 100) * [$block getDbUnitsPerMicron]}]
    set length [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    set steps [expr {max(1, int(ceil($length / double($span))))}]
    set points {}
    for {set step 0} {$step <= $steps} {incr step} {
      lappend points [list [expr {int($driver_x + ($pin_x - $driver_x) * $step / double($steps))}] \
                           [expr {int($driver_y + ($pin_y - $driver_y) * $step / double($steps))}]]
    }
  }
  set input [$block findNet $tap]
  foreach point $points index [lsearch -all [lrepeat [llength $points] x] x] {
    set name [expr {$index == [llength $points] - 1 ? "macro_clkbuf_$added" : "macro_clkbuf_${added}_$index"}]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block [expr {$index == [llength $points] - 1 ? "macro_clk_$added" : "macro_clk_${added}_$index"}]]
    $output setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        $term connect $input
      } elseif {[$term isOutputSignal]} {
        $term connect $output
      }
    }
    lassign $point x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $output
  }
  set microns [format %.1f [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
  utl::info FLW 933 "Macro clock: $inst_name on $name from $tap, $level levels above $leaf ($microns um away), [llength $points] buffer(s)."
  incr added
}
# global_connect skips dont_touch cells, which left the spare cells without
# supplies, so they are freed for it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

if {$::env(CTS_SNAPSHOTS)} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_macro_clocks.odb
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The flow has unset SDC_FILE by now, so the constraints come back under the
# project's own name. With the tree marked built, at_mean_arrival gives each
# port delay a reference register near the mean clock arrival.
set ::clock_tree_built 1
source $::env(PAMBICHE_SDC)

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Hold repair may use the delay cells named in HOLD_DELAY_CELLS, which the
# platform's list of barred cells otherwise holds back. Each gives about
# 35 ps at FF for the area of a BUFx3.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing_helper
detailed_placement

# Setup after legalisation
# Legalising the hold cells displaced their neighbours and cost the accum
# partition 25 ps of setup. A second pass only resizes, so the legalisation
# that follows it moves few cells.
if {[info exists ::env(POST_LEGAL_SETUP_SIZING)] && $::env(POST_LEGAL_SETUP_SIZING)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -skip_buffering -skip_gate_cloning -verbose
  detailed_placement
}
check_placement -verbose
