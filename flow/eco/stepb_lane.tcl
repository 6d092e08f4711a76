# ============================================================================
# stepb_lane.tcl : stepping-B wait gating of the lane clock
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source [file dirname [file normalize [info script]]]/spares.tcl
eco_snapshot

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set icg_enable  [[eco_register u_clock_gate.u_icg] findITerm ENA]
set base_enable [$icg_enable getNet]
set wait_n      [eco_register_n u_ctrl.window_wait]
set next_half_n [eco_register_n u_ctrl.next_half]
set ready_0_n   [eco_register_n {u_ctrl.ready[0]}]
set ready_1_n   [eco_register_n {u_ctrl.ready[1]}]

# ----------------------------------------------------------------------------
# Enable
# ----------------------------------------------------------------------------

# enable = (run or reset) and (not window_wait or ready[next_half])
set next_half     [eco_gate INVx1 stepb_next_half [dict create A $next_half_n]]
set next_ready    [eco_gate AOI22x1 stepb_next_ready \
                     [dict create A1 $next_half A2 $ready_1_n B1 $next_half_n B2 $ready_0_n]]
set wait_closed   [eco_gate NOR2x1 stepb_wait_closed [dict create A $wait_n B $next_ready]]
set base_enable_n [eco_gate INVx1 stepb_gate_enable_n [dict create A $base_enable] [list $icg_enable]]
set enable        [eco_gate NOR2x1 stepb_gate_enable [dict create A $base_enable_n B $wait_closed] [list $icg_enable]]
eco_connect $icg_enable $enable
eco_retie

eco_save 30
