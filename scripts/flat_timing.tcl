# ============================================================================
# flat_timing.tcl : setup and hold across the whole hierarchy
# ============================================================================

# Run in sta with PAMBICHE_ROOT, FLOW_HOME, CORNER (slow, fast) and MODE
# (func, shift). Every level's final netlist and parasitics are read, so paths
# that cross a partition edge are timed on both sides' real wires and trees.
set root     $::env(PAMBICHE_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)
set mode     $::env(MODE)
set build    [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "$root/build"}]

# Variant of each level's final database
set stream [open $root/flow/final.txt]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2 && ![string match #* $line]} {
    set ::variant([lindex $line 0]) [lindex $line 1]
  }
}
close $stream

# Stepping B reads the lane and the top from their metal ECO variant
if {[info exists ::env(STEPPING)] && $::env(STEPPING) eq "B"} {
  set ::variant(lane)     stepb
  set ::variant(pambiche) stepb
}

proc final {build level suffix} {
  set path $build/$level/results/asap7/$level/$::variant($level)/6_final.$suffix
  if {![file exists $path]} {
    puts "FLAT ERROR missing $path"
    exit 1
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The flow's own files for the corner. A glob would also take the second
# SIMPLE_RVT_FF release, whose cells would replace the first.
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
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog [final $build lane v]
read_verilog [final $build accum v]
read_verilog [final $build pambiche v]
link_design pambiche

set partitions {u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_accum accum}
foreach {instance level} $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FLAT ERROR no instance $instance"
    exit 1
  }
}
read_spef [final $build pambiche spef]
foreach {instance level} $partitions {
  read_spef -path $instance [final $build $level spef]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's constraints of the mode, with the bank macros' double derate that
# the partitions' own constraints give
set ::clock_tree_built 1
source $root/constraints/pambiche_$mode.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every driver of a loaded net must be annotated: a partition whose SPEF
# found no nets would otherwise be timed on zero wire. Outputs that drive no
# net (spare cells, the tree's dummy loads, unread macro outputs) have no
# parasitics to annotate and are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
set floating 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "FLAT ERROR annotation report names $name, which is no pin"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    incr loaded
    if {$loaded <= 20} {
      puts "FLAT unannotated $name"
    }
  } else {
    incr floating
  }
}
puts "FLAT annotation $mode $corner loaded $loaded floating $floating"

# The verdict rests on paths between registers and macros. Paths from and to
# the top's ports are listed apart and not judged here: the SDC's port delays
# count from the mean register arrival, which in this flat run takes in the
# partitions' registers as well (110 ps later at SS on top route 1), while the
# top's own sign-off takes the top's registers, as the specification's port
# budgets mean.
set failed 0
foreach check {max min} {
  set slack [worst_slack -$check]
  set total [total_negative_slack -$check]
  set name [dict get {max setup min hold} $check]
  puts [format "FLAT %s %s %s worst %.1f ps total %.1f ps" $mode $corner $name $slack $total]
  set inner ""
  set port ""
  set inner_total 0.0
  foreach end [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set value [get_property $end slack]
    if {[[get_property $end startpoint] is_top_level_port] || [[get_property $end endpoint] is_top_level_port]} {
      if {$port eq "" || $value < [get_property $port slack]} {
        set port $end
      }
      continue
    }
    if {$inner eq "" || $value < [get_property $inner slack]} {
      set inner $end
    }
    if {$value < 0} {
      set inner_total [expr {$inner_total + $value}]
    }
  }
  if {$inner eq ""} {
    puts "FLAT ERROR no register-to-register $name path found"
    exit 1
  }
  # Path ends die with the next report, so their names are taken first: a
  # later look-up crashed sta.
  set inner_slack [get_property $inner slack]
  set inner_end [get_full_name [get_property $inner endpoint]]
  puts [format "FLAT %s %s %s registers worst %.1f ps total %.1f ps" $mode $corner $name $inner_slack $inner_total]
  if {$port ne ""} {
    puts [format "FLAT %s %s %s ports worst %.1f ps (%s to %s; not judged here)" $mode $corner $name \
      [get_property $port slack] [get_full_name [get_property $port startpoint]] [get_full_name [get_property $port endpoint]]]
  }
  if {$inner_slack < 0} {
    set failed 1
    report_checks -path_delay $check -group_path_count 5 -format end
    report_checks -path_delay $check -to [get_pins $inner_end] -fields {slew cap input_pins} -digits 1
  }
}

# Paths that cross a partition edge, the reason for this run
foreach {instance level} $partitions {
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -through [get_pins $instance/*] -group_path_count 1]
    if {[llength $paths]} {
      puts [format "FLAT %s %s %s edge %s worst %.1f ps" $mode $corner \
        [dict get {max setup min hold} $check] $instance [get_property [lindex $paths 0] slack]]
    }
  }
}

if {$failed} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
exit 0
