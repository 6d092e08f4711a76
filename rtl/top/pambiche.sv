// ============================================================================
// pambiche.sv : Pambiche-SC compounding volume converter top level
// ============================================================================

module pambiche
  import pambiche_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // Sample stream
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic [127:0]           s_axis_tdata,
  input  logic [28:0]            s_axis_tuser,
  input  logic                   s_axis_tlast,

  // Voxel stream
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tlast,

  // APB3
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  output logic                   irq,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_SCAN_BASE  = TOP_CHAINS;
  localparam int ACCUM_SCAN_BASE = TOP_CHAINS + 4 * LANE_CHAINS;

  // ==========================================================================
  // Resets and stream clock
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic partition_rst_n;
  logic stream_clk;
  logic stream_enable;

  pam_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  pam_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      partition_rst_n <= 1'b0;
    end else begin
      partition_rst_n <= 1'b1;
    end
  end

  logic head_valid;
  logic busy;

  assign stream_enable = busy | !core_rst_n | head_valid;

  pam_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  // ==========================================================================
  // Partition status registers
  // ==========================================================================

  logic [3:0] win_ready;
  logic [3:0] win_wait;
  logic [3:0] lane_ready;
  logic       ctb_ready;
  logic       ctb_ready_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_ready     <= 4'd0;
      ctb_ready_seen <= 1'b0;
    end else begin
      lane_ready     <= win_ready;
      ctb_ready_seen <= ctb_ready;
    end
  end

  // ==========================================================================
  // Sample stream and window fill
  // ==========================================================================

  logic [127:0] head_data;
  logic [28:0]  head_user;
  logic         head_last;
  logic         head_pop;
  logic         arm;
  logic         stream_open;

  logic [9:0]   tiles;
  logic [1:0]   tile_sequence;
  logic         params_ready;
  logic [255:0] params;
  logic [3:0]   params_origin;
  logic         params_taken;
  logic         volume_start;
  logic         tile_end;
  logic         volume_close;
  logic         window_error;

  logic [3:0]   win_we;
  logic         win_hdr;
  logic [7:0]   win_addr;
  logic [127:0] win_data;
  logic         win_last;
  logic [1:0]   win_gen;

  assign stream_open = ctb_ready_seen & (arm | busy);

  pam_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .open          (stream_open),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_user     (head_user),
    .head_last     (head_last),
    .head_pop      (head_pop)
  );

  pam_window_fill u_window_fill (
    .clk           (stream_clk),
    .rst_n         (core_rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_user     (head_user),
    .head_last     (head_last),
    .head_pop      (head_pop),
    .arm           (arm),
    .busy          (busy),
    .ctb_ready     (ctb_ready_seen),
    .tiles         (tiles),
    .tile_sequence (tile_sequence),
    .params_ready  (params_ready),
    .params        (params),
    .params_origin (params_origin),
    .params_taken  (params_taken),
    .volume_start  (volume_start),
    .tile_end      (tile_end),
    .volume_close  (volume_close),
    .window_error  (window_error),
    .lane_ready    (lane_ready),
    .win_we        (win_we),
    .win_hdr       (win_hdr),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .win_last      (win_last)
  );

  // ==========================================================================
  // Tile sequencer and parameter table
  // ==========================================================================

  logic        sequencer_read_enable;
  logic [5:0]  sequencer_read_address;
  logic        sequencer_read_grant;
  logic        bridge_read_enable;
  logic [5:0]  bridge_read_address;
  logic [63:0] table_read_data;
  logic        table_write_enable;
  logic [5:0]  table_write_address;
  logic        table_write_upper;
  logic [31:0] table_write_data;

  logic        tile_arrived;
  logic        tile_sent;
  logic        accum_fwd;
  logic        accum_ovf;
  logic        accum_collision;
  logic        volume_done;
  logic [31:0] volume_cycles;
  logic [31:0] lane_wait;
  logic [31:0] volume_count;
  logic [31:0] forwards;
  logic [31:0] overflow_count;

  pam_tile_seq u_tile_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .arm                (arm),
    .volume_start       (volume_start),
    .tile_end           (tile_end),
    .volume_close       (volume_close),
    .params_origin      (params_origin),
    .params_taken       (params_taken),
    .params_ready       (params_ready),
    .params             (params),
    .tile_sequence      (tile_sequence),
    .table_read_enable  (sequencer_read_enable),
    .table_read_address (sequencer_read_address),
    .table_read_grant   (sequencer_read_grant),
    .table_read_data    (table_read_data),
    .tile_arrived       (tile_arrived),
    .tile_sent          (tile_sent),
    .win_wait           (win_wait),
    .forward            (accum_fwd),
    .overflow           (accum_ovf),
    .win_gen            (win_gen),
    .busy               (busy),
    .volume_done        (volume_done),
    .volume_cycles      (volume_cycles),
    .lane_wait          (lane_wait),
    .volume_count       (volume_count),
    .forwards           (forwards),
    .overflow_count     (overflow_count)
  );

  pam_param_table u_param_table (
    .pclk                   (pclk),
    .write_enable           (table_write_enable),
    .write_address          (table_write_address),
    .write_upper            (table_write_upper),
    .write_data             (table_write_data),
    .clk                    (clk),
    .bridge_read_enable     (bridge_read_enable),
    .bridge_read_address    (bridge_read_address),
    .sequencer_read_enable  (sequencer_read_enable),
    .sequencer_read_address (sequencer_read_address),
    .sequencer_read_grant   (sequencer_read_grant),
    .read_data              (table_read_data)
  );

  // ==========================================================================
  // APB slave, bridge and core registers
  // ==========================================================================

  logic        bridge_request;
  logic        bridge_acknowledge;
  logic [8:0]  bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_write_data;
  logic [31:0] bridge_read_data;
  logic        armed;
  logic        irq_level;

  pam_apb u_apb (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .irq                 (irq),
    .armed               (armed),
    .core_in_reset       (!core_rst_n),
    .irq_level           (irq_level),
    .request             (bridge_request),
    .held_address        (bridge_address),
    .held_write          (bridge_write),
    .held_write_data     (bridge_write_data),
    .acknowledge         (bridge_acknowledge),
    .core_read_data      (bridge_read_data),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_upper   (table_write_upper),
    .table_write_data    (table_write_data)
  );

  pam_core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (bridge_request),
    .address            (bridge_address),
    .write              (bridge_write),
    .write_data         (bridge_write_data),
    .acknowledge        (bridge_acknowledge),
    .read_data          (bridge_read_data),
    .table_read_enable  (bridge_read_enable),
    .table_read_address (bridge_read_address),
    .table_read_data    (table_read_data),
    .arm                (arm),
    .tiles              (tiles),
    .armed              (armed),
    .irq_level          (irq_level),
    .busy               (busy),
    .ctb_ready          (ctb_ready_seen),
    .volume_done        (volume_done),
    .window_error       (window_error),
    .collision          (accum_collision),
    .volume_cycles      (volume_cycles),
    .lane_wait          (lane_wait),
    .volume_count       (volume_count),
    .forwards           (forwards),
    .overflow_count     (overflow_count)
  );

  // ==========================================================================
  // Voxel output
  // ==========================================================================

  logic        vox_valid;
  logic        vox_ready;
  logic [23:0] vox_i;
  logic [23:0] vox_q;
  logic [4:0]  vox_count;
  logic        vox_last;

  pam_vox_out u_vox_out (
    .clk           (stream_clk),
    .rst_n         (core_rst_n),
    .volume_start  (volume_start),
    .vox_valid     (vox_valid),
    .vox_i         (vox_i),
    .vox_q         (vox_q),
    .vox_count     (vox_count),
    .vox_last      (vox_last),
    .vox_ready     (vox_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .tile_arrived  (tile_arrived),
    .tile_sent     (tile_sent)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic        ctb_valid  [4];
  logic        ctb_parity [4];
  logic [9:0]  ctb_index  [4];
  logic [20:0] ctb_i      [4];
  logic [20:0] ctb_q      [4];
  logic        ctb_hit    [4];
  logic        ctb_last   [4];

  lane u_lane0 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .run        (busy),
    .lane_id    (2'd0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[LANE_SCAN_BASE + 0 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[LANE_SCAN_BASE + 0 * LANE_CHAINS +: LANE_CHAINS]),
    .win_we     (win_we[0]),
    .win_hdr    (win_hdr),
    .win_addr   (win_addr),
    .win_data   (win_data),
    .win_last   (win_last),
    .win_gen    (win_gen),
    .win_ready  (win_ready[0]),
    .win_wait   (win_wait[0]),
    .ctb_valid  (ctb_valid[0]),
    .ctb_parity (ctb_parity[0]),
    .ctb_index  (ctb_index[0]),
    .ctb_i      (ctb_i[0]),
    .ctb_q      (ctb_q[0]),
    .ctb_hit    (ctb_hit[0]),
    .ctb_last   (ctb_last[0])
  );

  lane u_lane1 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .run        (busy),
    .lane_id    (2'd1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[LANE_SCAN_BASE + 1 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[LANE_SCAN_BASE + 1 * LANE_CHAINS +: LANE_CHAINS]),
    .win_we     (win_we[1]),
    .win_hdr    (win_hdr),
    .win_addr   (win_addr),
    .win_data   (win_data),
    .win_last   (win_last),
    .win_gen    (win_gen),
    .win_ready  (win_ready[1]),
    .win_wait   (win_wait[1]),
    .ctb_valid  (ctb_valid[1]),
    .ctb_parity (ctb_parity[1]),
    .ctb_index  (ctb_index[1]),
    .ctb_i      (ctb_i[1]),
    .ctb_q      (ctb_q[1]),
    .ctb_hit    (ctb_hit[1]),
    .ctb_last   (ctb_last[1])
  );

  lane u_lane2 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .run        (busy),
    .lane_id    (2'd2),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[LANE_SCAN_BASE + 2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[LANE_SCAN_BASE + 2 * LANE_CHAINS +: LANE_CHAINS]),
    .win_we     (win_we[2]),
    .win_hdr    (win_hdr),
    .win_addr   (win_addr),
    .win_data   (win_data),
    .win_last   (win_last),
    .win_gen    (win_gen),
    .win_ready  (win_ready[2]),
    .win_wait   (win_wait[2]),
    .ctb_valid  (ctb_valid[2]),
    .ctb_parity (ctb_parity[2]),
    .ctb_index  (ctb_index[2]),
    .ctb_i      (ctb_i[2]),
    .ctb_q      (ctb_q[2]),
    .ctb_hit    (ctb_hit[2]),
    .ctb_last   (ctb_last[2])
  );

  lane u_lane3 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .run        (busy),
    .lane_id    (2'd3),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[LANE_SCAN_BASE + 3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[LANE_SCAN_BASE + 3 * LANE_CHAINS +: LANE_CHAINS]),
    .win_we     (win_we[3]),
    .win_hdr    (win_hdr),
    .win_addr   (win_addr),
    .win_data   (win_data),
    .win_last   (win_last),
    .win_gen    (win_gen),
    .win_ready  (win_ready[3]),
    .win_wait   (win_wait[3]),
    .ctb_valid  (ctb_valid[3]),
    .ctb_parity (ctb_parity[3]),
    .ctb_index  (ctb_index[3]),
    .ctb_i      (ctb_i[3]),
    .ctb_q      (ctb_q[3]),
    .ctb_hit    (ctb_hit[3]),
    .ctb_last   (ctb_last[3])
  );

  // ==========================================================================
  // Accumulation partition
  // ==========================================================================

  accum u_accum (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .run           (busy),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[ACCUM_SCAN_BASE +: ACCUM_CHAINS]),
    .scan_out      (scan_out[ACCUM_SCAN_BASE +: ACCUM_CHAINS]),
    .ctb0_valid    (ctb_valid[0]),
    .ctb0_parity   (ctb_parity[0]),
    .ctb0_index    (ctb_index[0]),
    .ctb0_i        (ctb_i[0]),
    .ctb0_q        (ctb_q[0]),
    .ctb0_hit      (ctb_hit[0]),
    .ctb0_last     (ctb_last[0]),
    .ctb1_valid    (ctb_valid[1]),
    .ctb1_parity   (ctb_parity[1]),
    .ctb1_index    (ctb_index[1]),
    .ctb1_i        (ctb_i[1]),
    .ctb1_q        (ctb_q[1]),
    .ctb1_hit      (ctb_hit[1]),
    .ctb1_last     (ctb_last[1]),
    .ctb2_valid    (ctb_valid[2]),
    .ctb2_parity   (ctb_parity[2]),
    .ctb2_index    (ctb_index[2]),
    .ctb2_i        (ctb_i[2]),
    .ctb2_q        (ctb_q[2]),
    .ctb2_hit      (ctb_hit[2]),
    .ctb2_last     (ctb_last[2]),
    .ctb3_valid    (ctb_valid[3]),
    .ctb3_parity   (ctb_parity[3]),
    .ctb3_index    (ctb_index[3]),
    .ctb3_i        (ctb_i[3]),
    .ctb3_q        (ctb_q[3]),
    .ctb3_hit      (ctb_hit[3]),
    .ctb3_last     (ctb_last[3]),
    .vox_valid     (vox_valid),
    .vox_ready     (vox_ready),
    .vox_i         (vox_i),
    .vox_q         (vox_q),
    .vox_count     (vox_count),
    .vox_last      (vox_last),
    .ctb_ready     (ctb_ready),
    .ovf           (accum_ovf),
    .ctb_collision (accum_collision),
    .fwd           (accum_fwd)
  );

  // Own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
