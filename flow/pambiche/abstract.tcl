# ============================================================================
# abstract.tcl : block LEF and one-corner timing view
# ============================================================================

# One corner per OpenROAD run: with several loaded, every view would take the slow
# clock-to-output and hide hold misses at the top.
set partition $::env(PARTITION)
set corner    $::env(VIEW_CORNER)
set out       $::env(VIEWS)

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
set copy $out/${partition}_${corner}.sdc
set stream [open $copy w]
puts $stream $text
close $stream
# A partition read after its clock tree stage has its clock propagated, and
# the view's clock tree path then carries its insertion delay. A routed one
# comes with its extracted parasitics.
set spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
set ::clock_tree_built [expr {$::env(PARTITION_STAGE) ni {3_place}}]
source $copy

if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$partition.lef
}
write_timing_model -library_name ${partition}_$corner -cell_name $partition $out/${partition}_$corner.lib
