# ============================================================================
# abstract.tcl : block LEF and one-corner timing view
# ============================================================================

# One corner per OpenROAD run: with several loaded, every view would take the slow
# clock-to-output and hide hold misses at the top.
set partition $::env(PARTITION)
set corner    $::env(VIEW_CORNER)
set out       $::env(VIEWS)
set scratch   [expr {[info exists ::env(VIEW_SCRATCH)] ? $::env(VIEW_SCRATCH) : $out}]

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The same files as the flow's corner lists. A glob would also take the
# second SIMPLE_RVT_FF release, whose cells would replace the first.
set platform $::env(PLATFORM_DIR)
set tag      [dict get {slow SS typical TT fast FF} $corner]
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {L R SL} {
  dict for {group release} $releases {
    set name asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib
    if {$group ne "SEQ"} {
      append name .gz
    }
    read_liberty $platform/lib/NLDM/$name
  }
}
foreach view $::env(VIEW_LIBS) {
  read_liberty $view
}

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

read_db $::env(PARTITION_ODB)

# The clock port's driving cell would be counted into every arc, so the
# partition's SDC is read without set_driving_cell.
set stream [open $::env(PARTITION_SDC)]
set text [read $stream]
close $stream
regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text
set copy $scratch/${partition}_${corner}.sdc
set stream [open $copy w]
puts $stream $text
close $stream
# A partition read after its clock tree stage has its clock propagated, and
# the view's clock tree path then carries its insertion delay. A routed one
# comes with its extracted parasitics, or is extracted here for a hand-off.
set spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
set ::clock_tree_built [expr {$::env(PARTITION_STAGE) ni {3_place}}]
source $copy

if {[info exists ::env(VIEW_SPEF)]} {
  # The kit has one set of extraction rules, which serves every corner.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
  file delete [[ord::get_db_block] getName].totCap
  read_spef $::env(VIEW_SPEF)
} elseif {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The top's drop analysis takes a block's supply current at the centre of each
# of its supply pin shapes. Written as whole straps across the block, a lane's
# 138 mA all entered along its middle row, where the top's grid read 21.6 mV
# (3.09%; top route 1, and an OpenROAD run outside the flow on the top's floorplan with
# the partitions' power from that sign-off). The straps are therefore written
# as pieces of at most PIECE um that overlap by OVERLAP um: the same metal, with
# a feed point every few microns along each strap, where the partition draws
# its current. The same run read 3.8 mV (0.54%) with the pieces. A partition's
# own drop, from its rails to these pins, is its own sign-off's.
proc split_supply_pins {lef {piece 5.0} {overlap 1.0}} {
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set result {}
  set supply 0
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set supply 0
      set pin $name
    }
    if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set supply 1
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && [info exists pin] && $name eq $pin} {
      set supply 0
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
      set upright [expr {$y2 - $y1 > $x2 - $x1}]
      lassign [expr {$upright ? [list $y1 $y2] : [list $x1 $x2]}] low high
      set count [expr {max(1, int(ceil(($high - $low - $overlap) / ($piece - $overlap))))}]
      set step [expr {($high - $low - $overlap) / double($count)}]
      for {set index 0} {$index < $count} {incr index} {
        set start [expr {$low + $index * $step}]
        set end [expr {$index == $count - 1 ? $high : $start + $step + $overlap}]
        if {$upright} {
          lappend result [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $start $x2 $end]
        } else {
          lappend result [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $start $y1 $end $y2]
        }
        incr pieces
      }
      continue
    }
    lappend result $line
  }
  if {!$pieces} {
    error "split_supply_pins: no supply pin shape in $lef"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $result "\n"]
  close $stream
  puts "Supply pins of $lef written as $pieces pieces."
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$partition.lef
  split_supply_pins $out/$partition.lef
}
write_timing_model -library_name ${partition}_$corner -cell_name $partition $out/${partition}_$corner.lib
