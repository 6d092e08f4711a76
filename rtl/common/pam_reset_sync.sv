// ============================================================================
// pam_reset_sync.sv : reset synchroniser with test bypass
// ============================================================================

module pam_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [2:0] stages;
  logic [1:0] held;

  // Asynchronous assert, synchronised release
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // The asynchronous assertion is retimed here, so that no data input of a
  // synchronously reset register sees it in the middle of a cycle.
  always_ff @(posedge clk) begin
    held <= {held[0], stages[2]};
  end

  assign rst_sync_n = test_mode ? rst_async_n : held[1];

endmodule
