# ============================================================================
# stepb_top.tcl : stepping-B sticky overflow bit in STATUS
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source [file dirname [file normalize [info script]]]/spares.tcl
set block [ord::get_db_block]
eco_snapshot

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set select_n     [eco_register_n u_core_regs.status_select]
set write_n      [eco_register_n u_core_regs.status_write]
set data_n       [eco_register_n {u_apb.u_bridge_apb.held_write_data[5]}]
set overflow_n   [eco_register_n u_tile_seq.overflow_seen]
set read_bit     [[eco_register {u_core_regs.read_data[5]}] findITerm D]
set read_next    [$read_bit getNet]

# The core reset reaches partition_rst_n's D through buffers alone, so the
# tree of buffers above that pin carries it
set reset_copies {}
set net [[[eco_register partition_rst_n] findITerm D] getNet]
while 1 {
  set driver [eco_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
  set net [[[$driver getInst] findITerm A] getNet]
}
set pending [list $net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend reset_copies $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Flag
# ----------------------------------------------------------------------------

lassign [eco_center [$read_bit getInst]] x y
set flag [eco_take SDFHx1 $x $y]
set flag_n [[$flag findITerm QN] getNet]
lassign [eco_center $flag] x y

# A tapped net keeps its wire and only gains a branch, so the copy with a pin
# nearest the flag is taken, whatever its fanout
set scale [$block getDbUnitsPerMicron]
set best ""
foreach net $reset_copies {
  foreach iterm [$net getITerms] {
    lassign [eco_center [$iterm getInst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
}
set reset_copy [lindex $best 1]
utl::info FLW 978 [format "ECO: core reset taken from %s (%d pins, one %.1f um from the flag), one of %d buffered copies." \
  [$reset_copy getName] [llength [$reset_copy getITerms]] [expr {[lindex $best 0] / double($scale)}] [llength $reset_copies]]

# flag = reset released and (overflow or (flag and not cleared)); a set
# in the cycle of a clear leaves the flag set
set clear        [eco_gate NOR2x1 stepb_ovf_clear [dict create A $write_n B $data_n]]
set keep         [eco_gate NOR2x1 stepb_ovf_keep [dict create A $flag_n B $clear]]
set keep_n       [eco_gate INVx1 stepb_ovf_keep_n [dict create A $keep]]
set reset        [eco_gate INVx1 stepb_ovf_reset [dict create A $reset_copy] [list [$flag findITerm D]]]

# The flag's flop is clocked about 65 ps after overflow_seen at FF, and
# through the AOI22 alone the path kept +0.005 ps of hold (run 4's
# sign-off). Two spare inverters delay the overflow input.
set overflow_delayed [eco_gate INVx1 stepb_ovf_delayed [dict create A $overflow_n]]
set overflow_late_n  [eco_gate INVx1 stepb_ovf_late_n [dict create A $overflow_delayed] [list [$flag findITerm D]]]
set flag_next    [eco_gate AOI22x1 stepb_ovf_next \
                    [dict create A1 $reset A2 $reset B1 $overflow_late_n B2 $keep_n] [list [$flag findITerm D]]]
eco_connect [$flag findITerm D] $flag_next

# ----------------------------------------------------------------------------
# Read data bit 5
# ----------------------------------------------------------------------------

# Bit 5 reads 0 from every register in stepping A, so the status term is
# ORed into the register's next value, which holds when no select is set.
set shown        [eco_gate NOR2x1 stepb_ovf_shown [dict create A $select_n B $flag_n] [list $read_bit]]
set read_n       [eco_gate NOR2x1 stepb_read_5_n [dict create A $read_next B $shown] [list $read_bit]]
set read_5       [eco_gate INVx1 stepb_read_5 [dict create A $read_n] [list $read_bit]]
eco_connect $read_bit $read_5
eco_retie

eco_save 30
