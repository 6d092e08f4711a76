// ============================================================================
// accum.sv : Pambiche-SC accumulation partition
// ============================================================================

module accum
  import pambiche_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [ACCUM_CHAINS-1:0]  scan_in,
  output logic [ACCUM_CHAINS-1:0]  scan_out,

  input  logic                     ctb0_valid,
  input  logic                     ctb0_parity,
  input  logic [INDEX_W-1:0]       ctb0_index,
  input  logic [CTB_W-1:0]         ctb0_i,
  input  logic [CTB_W-1:0]         ctb0_q,
  input  logic                     ctb0_hit,
  input  logic                     ctb0_last,

  input  logic                     ctb1_valid,
  input  logic                     ctb1_parity,
  input  logic [INDEX_W-1:0]       ctb1_index,
  input  logic [CTB_W-1:0]         ctb1_i,
  input  logic [CTB_W-1:0]         ctb1_q,
  input  logic                     ctb1_hit,
  input  logic                     ctb1_last,

  input  logic                     ctb2_valid,
  input  logic                     ctb2_parity,
  input  logic [INDEX_W-1:0]       ctb2_index,
  input  logic [CTB_W-1:0]         ctb2_i,
  input  logic [CTB_W-1:0]         ctb2_q,
  input  logic                     ctb2_hit,
  input  logic                     ctb2_last,

  input  logic                     ctb3_valid,
  input  logic                     ctb3_parity,
  input  logic [INDEX_W-1:0]       ctb3_index,
  input  logic [CTB_W-1:0]         ctb3_i,
  input  logic [CTB_W-1:0]         ctb3_q,
  input  logic                     ctb3_hit,
  input  logic                     ctb3_last,

  output logic                     vox_valid,
  input  logic                     vox_ready,
  output logic [SUM_W-1:0]         vox_i,
  output logic [SUM_W-1:0]         vox_q,
  output logic [COUNT_W-1:0]       vox_count,
  output logic                     vox_last,

  output logic                     ctb_ready,
  output logic                     ovf,
  output logic                     ctb_collision,
  output logic                     fwd
);

  localparam int LANES  = 4;
  localparam int ADDR_W = 7;
  localparam int WORD_W = 2 * ACC_W + COUNT_W;

  logic                                  rst_q;
  logic                                  run_q;
  logic                                  ready_q;
  logic [LANES-1:0]                      lane_valid;
  logic [LANES-1:0]                      lane_parity;
  logic [LANES-1:0][INDEX_W-1:0]         lane_index;
  logic [LANES-1:0][CTB_W-1:0]           lane_i;
  logic [LANES-1:0][CTB_W-1:0]           lane_q;
  logic [LANES-1:0]                      lane_hit;
  logic [LANES-1:0]                      lane_last;

  logic                                  gate_enable;
  logic                                  accum_clk;

  logic [ACCUM_BANKS-1:0]                bank_valid;
  logic [ACCUM_BANKS-1:0]                bank_parity;
  logic [ACCUM_BANKS-1:0][ADDR_W-1:0]    bank_addr;
  logic [ACCUM_BANKS-1:0][CTB_W-1:0]     bank_i;
  logic [ACCUM_BANKS-1:0][CTB_W-1:0]     bank_q;
  logic [ACCUM_BANKS-1:0]                bank_hit;
  logic                                  collision;

  logic [ACCUM_BANKS-1:0][WORD_W-1:0]    ping_word;
  logic [ACCUM_BANKS-1:0][WORD_W-1:0]    pong_word;
  logic [ACCUM_BANKS-1:0]                bank_fwd;

  logic [ACCUM_BANKS-1:0]                read_ping;
  logic [ACCUM_BANKS-1:0]                read_pong;
  logic [ADDR_W-1:0]                     read_addr;
  logic [ACCUM_BANKS-1:0]                zero_ping;
  logic [ACCUM_BANKS-1:0]                zero_pong;
  logic [ADDR_W-1:0]                     zero_addr;
  logic                                  clearing;
  logic                                  drain_valid;
  logic [WORD_W-1:0]                     drain_word;
  logic                                  drain_last;
  logic signed [ACC_W-1:0]               drain_i;
  logic signed [ACC_W-1:0]               drain_q;
  logic                                  saturate_i;
  logic                                  saturate_q;
  logic [SUM_W-1:0]                      limited_i;
  logic [SUM_W-1:0]                      limited_q;

  assign scan_out = '0;

  // ==========================================================================
  // Input pin registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      run_q      <= 1'b0;
      ready_q    <= 1'b0;
      lane_valid <= '0;
    end else begin
      run_q      <= run;
      ready_q    <= vox_ready;
      lane_valid <= {ctb3_valid, ctb2_valid, ctb1_valid, ctb0_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane_parity <= {ctb3_parity, ctb2_parity, ctb1_parity, ctb0_parity};
    lane_index  <= {ctb3_index, ctb2_index, ctb1_index, ctb0_index};
    lane_i      <= {ctb3_i, ctb2_i, ctb1_i, ctb0_i};
    lane_q      <= {ctb3_q, ctb2_q, ctb1_q, ctb0_q};
    lane_hit    <= {ctb3_hit, ctb2_hit, ctb1_hit, ctb0_hit};
    lane_last   <= {ctb3_last, ctb2_last, ctb1_last, ctb0_last};
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign gate_enable = run_q | ~rst_q | clearing;

  pam_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (accum_clk)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  accum_xbar #(
    .LANES  (LANES),
    .ADDR_W (ADDR_W)
  ) u_xbar (
    .clk         (accum_clk),
    .rst_n       (rst_q),
    .lane_valid  (lane_valid),
    .lane_parity (lane_parity),
    .lane_index  (lane_index),
    .lane_i      (lane_i),
    .lane_q      (lane_q),
    .lane_hit    (lane_hit),
    .bank_valid  (bank_valid),
    .bank_parity (bank_parity),
    .bank_addr   (bank_addr),
    .bank_i      (bank_i),
    .bank_q      (bank_q),
    .bank_hit    (bank_hit),
    .collision   (collision)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < ACCUM_BANKS; b++) begin : gen_bank
    accum_bank #(
      .ADDR_W (ADDR_W),
      .WORD_W (WORD_W)
    ) u_bank (
      .clk             (accum_clk),
      .rst_n           (rst_q),
      .ctb_valid       (bank_valid[b]),
      .ctb_parity      (bank_parity[b]),
      .ctb_addr        (bank_addr[b]),
      .ctb_i           (bank_i[b]),
      .ctb_q           (bank_q[b]),
      .ctb_hit         (bank_hit[b]),
      .drain_read_ping (read_ping[b]),
      .drain_read_pong (read_pong[b]),
      .drain_read_addr (read_addr),
      .zero_write_ping (zero_ping[b]),
      .zero_write_pong (zero_pong[b]),
      .zero_write_addr (zero_addr),
      .ping_word       (ping_word[b]),
      .pong_word       (pong_word[b]),
      .fwd             (bank_fwd[b])
    );
  end

  // ==========================================================================
  // Drain and clear
  // ==========================================================================

  accum_drain #(
    .LANES  (LANES),
    .ADDR_W (ADDR_W),
    .WORD_W (WORD_W)
  ) u_drain (
    .clk         (accum_clk),
    .rst_n       (rst_q),
    .lane_valid  (lane_valid),
    .lane_parity (lane_parity),
    .lane_last   (lane_last),
    .vox_ready   (ready_q),
    .ping_word   (ping_word),
    .pong_word   (pong_word),
    .read_ping   (read_ping),
    .read_pong   (read_pong),
    .read_addr   (read_addr),
    .zero_ping   (zero_ping),
    .zero_pong   (zero_pong),
    .zero_addr   (zero_addr),
    .clearing    (clearing),
    .vox_valid   (drain_valid),
    .vox_word    (drain_word),
    .vox_last    (drain_last)
  );

  // ==========================================================================
  // Output saturation
  // ==========================================================================

  assign drain_i    = drain_word[ACC_W-1:0];
  assign drain_q    = drain_word[2*ACC_W-1:ACC_W];
  assign saturate_i = drain_i[ACC_W-1] ^ drain_i[SUM_W-1];
  assign saturate_q = drain_q[ACC_W-1] ^ drain_q[SUM_W-1];
  assign limited_i  = saturate_i ? {drain_i[ACC_W-1], {(SUM_W-1){~drain_i[ACC_W-1]}}} : drain_i[SUM_W-1:0];
  assign limited_q  = saturate_q ? {drain_q[ACC_W-1], {(SUM_W-1){~drain_q[ACC_W-1]}}} : drain_q[SUM_W-1:0];

  // ==========================================================================
  // Output pin registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      vox_valid     <= 1'b0;
      ctb_ready     <= 1'b0;
      ovf           <= 1'b0;
      ctb_collision <= 1'b0;
      fwd           <= 1'b0;
    end else begin
      vox_valid     <= drain_valid;
      ctb_ready     <= ~clearing;
      ovf           <= drain_valid & (saturate_i | saturate_q);
      ctb_collision <= collision;
      fwd           <= |bank_fwd;
    end
  end

  always_ff @(posedge clk) begin
    vox_i     <= limited_i;
    vox_q     <= limited_q;
    vox_count <= drain_word[WORD_W-1:2*ACC_W];
    vox_last  <= drain_last;
  end

  // No accumulation during the clear
  always @(posedge clk) begin
    if (rst_q) begin
      assert (!(clearing && |lane_valid));
    end
  end

endmodule
