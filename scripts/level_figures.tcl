# ============================================================================
# level_figures.tcl : utilization, SLVT share and clock tree figures
# ============================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)
set sdc      $::env(SDC)
set spef     $::env(SPEF)
set synth    $::env(SYNTH_DATABASE)
set views    $::env(VIEWS)
set lib      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set slvt_limit 35.0

set inputs [list $database $sdc $synth]
if {$spef ne "none"} {
  lappend inputs $spef
}
foreach path $inputs {
  if {![file readable $path]} {
    utl::error FLW 950 "Figures: can't read $path."
  }
}

# ----------------------------------------------------------------------------
# Cell figures
# ----------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Fillers, decaps and taps are physical only and count in no figure below.
proc physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]] \
    || [string match FILLER* [$master getName]]}]
}

proc cell_area {block} {
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $scale / $scale}]
  }
  return $area
}

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth
set synth_area [cell_area [[$synth_db getChip] getBlock]]
odb::dbDatabase_destroy $synth_db
set placed_area [cell_area $block]

set core [$block getCoreArea]
set macro_area 0.0
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / $scale / $scale}]
    if {[$master getName] ni $macro_masters} {
      lappend macro_masters [$master getName]
    }
  }
}
set free_area [expr {[$core dx] * [$core dy] / $scale / $scale - $macro_area}]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  utl::error FLW 951 "Figures: $database holds no standard cells."
}
set slvt_share [expr {100.0 * $slvt / $cells}]

puts "\nCell figures of $level ($database)"
puts [format "  %-38s %10.1f um2" "core less macro footprints" $free_area]
puts [format "  %-38s %10.1f um2  %5.1f%%" "synthesised cell area, utilization" $synth_area \
  [expr {100.0 * $synth_area / $free_area}]]
puts [format "  %-38s %10.1f um2  %5.1f%%" "placed cell area, utilization" $placed_area \
  [expr {100.0 * $placed_area / $free_area}]]
puts [format "  %-38s %10d of %d  %5.1f%% (limit %.0f%%)" "SLVT cells" $slvt $cells $slvt_share $slvt_limit]

proc has_loads {name} {
  set block [ord::get_db_block]
  if {[get_ports -quiet $name] ne ""} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Timing views at SS and FF
# ----------------------------------------------------------------------------

# Each corner reads its own files, so no cell of one corner replaces the
# other's. The files are named as in the platform's lists, because the kit's
# 211120 SIMPLE_RVT_FF file links to its 250407 release and a wider glob
# would read that library twice. Partition views come from the top's view
# folder.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach flavour {LVT RVT SLVT} {
      set file [glob -nocomplain $lib/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_$release.lib*]
      if {[llength $file] != 1} {
        utl::error FLW 956 "Figures: no single $family $flavour $tag Liberty in $lib."
      }
      read_liberty -corner $corner $file
    }
  }
  foreach macro $macro_masters {
    set file $lib/$macro.lib
    if {![file readable $file]} {
      set file $views/${macro}_$corner.lib
    }
    if {![file readable $file]} {
      utl::error FLW 952 "Figures: no $corner Liberty for $macro in $lib or $views."
    }
    read_liberty -corner $corner $file
  }
}

set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} continue
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend missing [$master getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 953 "Figures: no Liberty cell for [lsort -unique $missing]."
}

source /opt/signoff/sdc.tcl
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef eq "none"} {
  puts "\nParasitics: estimated from placement, no SPEF read"
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "\nParasitics: $spef"

  # A SPEF of another database reads with warnings alone, so every driver
  # with a load must come out annotated. Dangling outputs, such as the
  # tree's dummy loads, carry no parasitics in any SPEF.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set kind ""
  set unannotated [dict create]
  foreach line $annotation {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} continue
    set name [string trim $line]
    if {$name eq "" || $kind eq "" || [dict exists $unannotated $name] || ![has_loads $name]} continue
    dict set unannotated $name $kind
  }
  puts "  [dict size $unannotated] drivers with loads lack parasitics"
  foreach name [lrange [dict keys $unannotated] 0 9] {
    puts "    $name ([dict get $unannotated $name])"
  }
  if {[llength $annotation] < 2} {
    utl::error FLW 957 "Figures: no annotation report for $spef."
  }
}
foreach clock [sta::all_clocks] {
  if {![$clock is_virtual]} {
    sta::set_propagated_clock $clock
  }
}

set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  puts "Clock tree: no clkbuf_ instance, so the latencies below are those of unbuffered clock nets"
} else {
  puts "Clock tree: $tree_buffers clkbuf_ instances"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Macro write clocks launch nothing, so the macros' clock pins are taken
# from their Liberty rather than from the register search.
set groups [dict create]
dict for {clock pins} [::clock_arrival::latencies $macro_masters] {
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend groups [list $clock $corner register] [expr {1e12 * $seconds}]
    }
  }
}

set unclocked {}
foreach macro $macro_masters {
  foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} continue
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict size $arrivals]} {
        lappend unclocked [get_full_name $pin]
      }
      dict for {clock corners} $arrivals {
        dict for {corner seconds} $corners {
          dict lappend groups [list $clock $corner macro] [expr {1e12 * $seconds}]
        }
      }
    }
  }
}
if {![dict size $groups]} {
  utl::error FLW 955 "Figures: no clock reaches a register of $level."
}

puts "\nClock latency at the sinks (ps)"
puts [format "  %-8s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sink pins min mean max spread]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock corner kind
  set values [lsort -real [dict get $groups $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "  %-8s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

foreach corner {slow fast} {
  puts "\nClock skew at $corner"
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
if {$spef ne "none" && [dict size $unannotated]} {
  puts "FAIL $spef leaves [dict size $unannotated] drivers with loads without parasitics"
  set failed 1
}
if {[llength $unclocked]} {
  puts "FAIL [llength $unclocked] macro clock pins see no clock, first [lindex [lsort $unclocked] 0]"
  set failed 1
}
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL SLVT share %.1f%% is over %.0f%%" $slvt_share $slvt_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS level figures read, every macro clock pin clocked, SLVT share within limit"
