// ============================================================================
// pam_vox_out.sv : voxel buffer and output stream
// ============================================================================

module pam_vox_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        volume_start,

  // From the accumulation partition
  input  logic        vox_valid,
  input  logic [23:0] vox_i,
  input  logic [23:0] vox_q,
  input  logic [4:0]  vox_count,
  input  logic        vox_last,
  output logic        vox_ready,

  // Voxel stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,

  // Tile events
  output logic        tile_arrived,
  output logic        tile_sent
);

  localparam int DEPTH = 16;

  logic [54:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill;
  logic [4:0]  fill_next;
  logic        load;
  logic [54:0] head;
  logic [53:0] beat;
  logic        volume_first;

  assign head         = entry[read_pointer];
  assign load         = (fill != 5'd0) & (!m_axis_tvalid | m_axis_tready);
  assign fill_next    = fill + {4'd0, vox_valid} - {4'd0, load};
  assign tile_arrived = vox_valid & vox_last;

  // Volume-start flag
  // A volume starts only after the previous one has left m_axis, so the next
  // voxel from the partition is voxel 0 of its tile 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      volume_first <= 1'b0;
    end else if (volume_start) begin
      volume_first <= 1'b1;
    end else if (vox_valid) begin
      volume_first <= 1'b0;
    end
  end

  // Buffer entries
  always_ff @(posedge clk) begin
    if (vox_valid) begin
      entry[write_pointer] <= {vox_last, volume_first, vox_count, vox_q, vox_i};
    end
  end

  // Pointers and room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fill          <= 5'd0;
      vox_ready     <= 1'b1;
    end else begin
      if (vox_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill      <= fill_next;
      vox_ready <= (fill_next <= 5'd8);
    end
  end

  // The tile sequencer sits across the die from m_axis_tready, so it counts
  // sent tiles from a register one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_sent <= 1'b0;
    end else begin
      tile_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast  <= head[54];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat <= head[53:0];
    end
  end

  assign m_axis_tdata = {10'd0, beat};

endmodule
