// ============================================================================
// accum_drain.sv : tile completion, voxel drain and macro clear
// ============================================================================

module accum_drain
  import pambiche_pkg::*;
#(
  parameter int LANES  = 4,
  parameter int ADDR_W = 7,
  parameter int WORD_W = 2 * ACC_W + COUNT_W
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [LANES-1:0]                     lane_valid,
  input  logic [LANES-1:0]                     lane_parity,
  input  logic [LANES-1:0]                     lane_last,
  input  logic                                 vox_ready,

  input  logic [ACCUM_BANKS-1:0][WORD_W-1:0]   ping_word,
  input  logic [ACCUM_BANKS-1:0][WORD_W-1:0]   pong_word,

  output logic [ACCUM_BANKS-1:0]               read_ping,
  output logic [ACCUM_BANKS-1:0]               read_pong,
  output logic [ADDR_W-1:0]                    read_addr,
  output logic [ACCUM_BANKS-1:0]               zero_ping,
  output logic [ACCUM_BANKS-1:0]               zero_pong,
  output logic [ADDR_W-1:0]                    zero_addr,
  output logic                                 clearing,

  output logic                                 vox_valid,
  output logic [WORD_W-1:0]                    vox_word,
  output logic                                 vox_last
);

  localparam int BANK_W     = $clog2(ACCUM_BANKS);
  localparam int VOXEL_W    = BANK_W + ADDR_W;
  localparam int LAST_DELAY = 3;

  logic [LAST_DELAY-1:0][LANES-1:0]  last_valid;
  logic [LAST_DELAY-1:0][LANES-1:0]  last_parity;
  logic [LANES-1:0]                  written_ping;
  logic [LANES-1:0]                  written_pong;
  logic [1:0][LANES-1:0]             tile_mask;
  logic                              tile_complete;

  logic                              active;
  logic                              parity;
  logic [VOXEL_W-1:0]                voxel;
  logic                              start;
  logic                              issue;
  logic                              final_voxel;
  logic [ACCUM_BANKS-1:0]            bank_select;
  logic                              read_valid;
  logic                              read_last;
  logic                              zero_valid;
  logic                              zero_last;
  logic [WORD_W-1:0]                 drained_word;

  logic [ADDR_W:0]                   clear_count;
  logic                              clear_load;

  // Last contributions, delayed to their macro write
  // The delay spans the crossbar, read and sum stages of the banks, so a lane
  // counts as written only once its last sum has reached the macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
    end else begin
      last_valid[0] <= lane_valid & lane_last;
      for (int k = 1; k < LAST_DELAY; k++) begin
        last_valid[k] <= last_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    last_parity[0] <= lane_parity;
    for (int k = 1; k < LAST_DELAY; k++) begin
      last_parity[k] <= last_parity[k-1];
    end
  end

  assign written_ping = last_valid[LAST_DELAY-1] & ~last_parity[LAST_DELAY-1];
  assign written_pong = last_valid[LAST_DELAY-1] & last_parity[LAST_DELAY-1];

  // Tile completion per parity
  assign tile_complete = &tile_mask[parity];
  assign start         = ~active & tile_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_mask <= '0;
    end else begin
      tile_mask[0] <= (tile_mask[0] & ~{LANES{start & ~parity}}) | written_ping;
      tile_mask[1] <= (tile_mask[1] & ~{LANES{start & parity}}) | written_pong;
    end
  end

  // Drain sequence, tiles alternate parity
  assign issue       = active & vox_ready;
  assign final_voxel = &voxel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      parity <= 1'b0;
      voxel  <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (issue && final_voxel) begin
        active <= 1'b0;
        parity <= ~parity;
      end
      if (issue) begin
        voxel <= voxel + 1'b1;
      end
    end
  end

  // Read request
  always_comb begin
    for (int b = 0; b < ACCUM_BANKS; b++) begin
      bank_select[b] = issue && (voxel[BANK_W-1:0] == BANK_W'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ping  <= '0;
      read_pong  <= '0;
      read_valid <= 1'b0;
    end else begin
      read_ping  <= bank_select & {ACCUM_BANKS{~parity}};
      read_pong  <= bank_select & {ACCUM_BANKS{parity}};
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= voxel[VOXEL_W-1:BANK_W];
    read_last <= final_voxel;
  end

  // Clear sweep after reset
  // The clear writes go through the zero-write register, so clearing stays high
  // one cycle past the last load to keep the clock running for that write.
  assign clear_load = ~clear_count[ADDR_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      clearing    <= 1'b1;
    end else begin
      if (clear_load) begin
        clear_count <= clear_count + 1'b1;
      end
      clearing <= clear_load;
    end
  end

  // Zero write behind the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_ping  <= '0;
      zero_pong  <= '0;
      zero_valid <= 1'b0;
    end else if (clear_load) begin
      zero_ping  <= '1;
      zero_pong  <= '1;
      zero_valid <= 1'b0;
    end else begin
      zero_ping  <= read_ping;
      zero_pong  <= read_pong;
      zero_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    zero_addr <= clear_load ? clear_count[ADDR_W-1:0] : read_addr;
    zero_last <= read_last;
  end

  // Read data select
  always_comb begin
    drained_word = '0;
    for (int b = 0; b < ACCUM_BANKS; b++) begin
      drained_word = drained_word
                   | ({WORD_W{zero_ping[b]}} & ping_word[b])
                   | ({WORD_W{zero_pong[b]}} & pong_word[b]);
    end
  end

  // Voxel register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vox_valid <= 1'b0;
    end else begin
      vox_valid <= zero_valid;
    end
  end

  always_ff @(posedge clk) begin
    vox_word <= drained_word;
    vox_last <= zero_last;
  end

  // Drain checks
  // A last write of the parity being drained means that tile was incomplete.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(active && (parity ? |written_pong : |written_ping)));
      assert (!(active && clearing));
    end
  end

endmodule
