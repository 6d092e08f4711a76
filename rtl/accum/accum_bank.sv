// ============================================================================
// accum_bank.sv : ping-pong accumulation bank
// ============================================================================

module accum_bank
  import pambiche_pkg::*;
#(
  parameter int ADDR_W = 7,
  parameter int WORD_W = 2 * ACC_W + COUNT_W
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ctb_valid,
  input  logic                 ctb_parity,
  input  logic [ADDR_W-1:0]    ctb_addr,
  input  logic [CTB_W-1:0]     ctb_i,
  input  logic [CTB_W-1:0]     ctb_q,
  input  logic                 ctb_hit,

  input  logic                 drain_read_ping,
  input  logic                 drain_read_pong,
  input  logic [ADDR_W-1:0]    drain_read_addr,
  input  logic                 zero_write_ping,
  input  logic                 zero_write_pong,
  input  logic [ADDR_W-1:0]    zero_write_addr,

  output logic [WORD_W-1:0]    ping_word,
  output logic [WORD_W-1:0]    pong_word,
  output logic                 fwd
);

  localparam int MACRO_W = 64;

  logic                  ping_read;
  logic                  pong_read;
  logic [ADDR_W-1:0]     ping_read_addr;
  logic [ADDR_W-1:0]     pong_read_addr;
  logic [MACRO_W-1:0]    ping_read_data;
  logic [MACRO_W-1:0]    pong_read_data;
  logic                  ping_write;
  logic                  pong_write;
  logic [ADDR_W-1:0]     ping_write_addr;
  logic [ADDR_W-1:0]     pong_write_addr;
  logic [MACRO_W-1:0]    ping_write_data;
  logic [MACRO_W-1:0]    pong_write_data;

  logic                  sum_match;
  logic                  write_back_match;
  logic                  macro_source;

  logic                  read_valid;
  logic                  read_parity;
  logic [ADDR_W-1:0]     read_addr;
  logic [CTB_W-1:0]      read_i;
  logic [CTB_W-1:0]      read_q;
  logic                  read_hit;
  logic                  select_ping;
  logic                  select_pong;
  logic                  select_write_back;
  logic                  select_sum;

  logic [WORD_W-1:0]     sum_source;
  logic [WORD_W-1:0]     old_word;
  logic signed [ACC_W-1:0] old_i;
  logic signed [ACC_W-1:0] old_q;
  logic [COUNT_W-1:0]    old_count;
  logic signed [ACC_W-1:0] total_i;
  logic signed [ACC_W-1:0] total_q;
  logic [COUNT_W-1:0]    total_count;

  logic                  sum_valid;
  logic                  sum_parity;
  logic [ADDR_W-1:0]     sum_addr;
  logic [ACC_W-1:0]      sum_i;
  logic [ACC_W-1:0]      sum_q;
  logic [COUNT_W-1:0]    sum_count;
  logic [WORD_W-1:0]     sum_word;
  logic [WORD_W-1:0]     write_back_word;

  // Macro read ports
  assign ping_read      = (ctb_valid & ~ctb_parity) | drain_read_ping;
  assign pong_read      = (ctb_valid & ctb_parity) | drain_read_pong;
  assign ping_read_addr = drain_read_ping ? drain_read_addr : ctb_addr;
  assign pong_read_addr = drain_read_pong ? drain_read_addr : ctb_addr;

  // Forwarding compare, one cycle ahead of the add
  assign write_back_match = sum_valid && (sum_parity == ctb_parity) && (sum_addr == ctb_addr);

  // A repeat one cycle apart needs the sum register. With eight banks the lane
  // schedule keeps repeats an even number of cycles apart, so that compare is left out.
  if (ACCUM_BANKS < 8) begin : gen_sum_forward
    assign sum_match = read_valid && (read_parity == ctb_parity) && (read_addr == ctb_addr);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_sum <= 1'b0;
      end else begin
        select_sum <= ctb_valid & sum_match;
      end
    end

    assign sum_source = {WORD_W{select_sum}} & sum_word;
  end else begin : gen_no_sum_forward
    assign sum_match  = 1'b0;
    assign select_sum = 1'b0;
    assign sum_source = '0;
  end

  assign macro_source = ~sum_match & ~write_back_match;

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid        <= 1'b0;
      select_ping       <= 1'b0;
      select_pong       <= 1'b0;
      select_write_back <= 1'b0;
    end else begin
      read_valid        <= ctb_valid;
      select_ping       <= ctb_valid & ~ctb_parity & macro_source;
      select_pong       <= ctb_valid & ctb_parity & macro_source;
      select_write_back <= ctb_valid & write_back_match & ~sum_match;
    end
  end

  always_ff @(posedge clk) begin
    read_parity <= ctb_parity;
    read_addr   <= ctb_addr;
    read_i      <= ctb_i;
    read_q      <= ctb_q;
    read_hit    <= ctb_hit;
  end

  // Old word, newest source first
  assign old_word = ({WORD_W{select_ping}} & ping_read_data[WORD_W-1:0])
                  | ({WORD_W{select_pong}} & pong_read_data[WORD_W-1:0])
                  | ({WORD_W{select_write_back}} & write_back_word)
                  | sum_source;

  assign old_i     = old_word[ACC_W-1:0];
  assign old_q     = old_word[2*ACC_W-1:ACC_W];
  assign old_count = old_word[WORD_W-1:2*ACC_W];

  // Exact add
  assign total_i     = old_i + ACC_W'(signed'(read_i));
  assign total_q     = old_q + ACC_W'(signed'(read_q));
  assign total_count = old_count + COUNT_W'(read_hit);

  // Sum register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      fwd       <= 1'b0;
    end else begin
      sum_valid <= read_valid;
      fwd       <= select_write_back | select_sum;
    end
  end

  always_ff @(posedge clk) begin
    sum_parity <= read_parity;
    sum_addr   <= read_addr;
    sum_i      <= total_i;
    sum_q      <= total_q;
    sum_count  <= total_count;
  end

  assign sum_word = {sum_count, sum_q, sum_i};

  // Write-back register
  always_ff @(posedge clk) begin
    write_back_word <= sum_word;
  end

  // Macro write ports
  assign ping_write      = (sum_valid & ~sum_parity) | zero_write_ping;
  assign pong_write      = (sum_valid & sum_parity) | zero_write_pong;
  assign ping_write_addr = zero_write_ping ? zero_write_addr : sum_addr;
  assign pong_write_addr = zero_write_pong ? zero_write_addr : sum_addr;
  assign ping_write_data = MACRO_W'(sum_word & {WORD_W{~zero_write_ping}});
  assign pong_write_data = MACRO_W'(sum_word & {WORD_W{~zero_write_pong}});

  // Macros
  fakeregfile_128x64 u_ping (
    .rclk      (clk),
    .ren_in    (ping_read),
    .raddr_in  (ping_read_addr),
    .rdata_out (ping_read_data),
    .wclk      (clk),
    .wen_in    (ping_write),
    .waddr_in  (ping_write_addr),
    .wdata_in  (ping_write_data),
    .wmask_in  ({MACRO_W{1'b1}})
  );

  fakeregfile_128x64 u_pong (
    .rclk      (clk),
    .ren_in    (pong_read),
    .raddr_in  (pong_read_addr),
    .rdata_out (pong_read_data),
    .wclk      (clk),
    .wen_in    (pong_write),
    .waddr_in  (pong_write_addr),
    .wdata_in  (pong_write_data),
    .wmask_in  ({MACRO_W{1'b1}})
  );

  assign ping_word = ping_read_data[WORD_W-1:0];
  assign pong_word = pong_read_data[WORD_W-1:0];

  // Port conflicts
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_read_ping && ctb_valid && !ctb_parity));
      assert (!(drain_read_pong && ctb_valid && ctb_parity));
      assert (!(zero_write_ping && sum_valid && !sum_parity));
      assert (!(zero_write_pong && sum_valid && sum_parity));
    end
  end

endmodule
