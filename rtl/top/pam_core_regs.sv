// ============================================================================
// pam_core_regs.sv : core-domain control and status registers
// ============================================================================

module pam_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Bridge from the APB side
  input  logic        request,
  input  logic [8:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Parameter table reads
  output logic        table_read_enable,
  output logic [5:0]  table_read_address,
  input  logic [63:0] table_read_data,

  // Control
  output logic        arm,
  output logic [9:0]  tiles,
  output logic        armed,
  output logic        irq_level,

  // Status sources
  input  logic        busy,
  input  logic        ctb_ready,
  input  logic        volume_done,
  input  logic        window_error,
  input  logic        collision,
  input  logic [31:0] volume_cycles,
  input  logic [31:0] lane_wait,
  input  logic [31:0] volume_count,
  input  logic [31:0] forwards,
  input  logic [31:0] overflow_count
);

  localparam logic [3:0] CTRL       = 4'd0;
  localparam logic [3:0] STATUS     = 4'd1;
  localparam logic [3:0] TILES      = 4'd2;
  localparam logic [3:0] VOL_CYCLES = 4'd3;
  localparam logic [3:0] LANE_WAIT  = 4'd4;
  localparam logic [3:0] VOL_COUNT  = 4'd5;
  localparam logic [3:0] ID         = 4'd6;
  localparam logic [3:0] FORWARDS   = 4'd7;
  localparam logic [3:0] OVF_COUNT  = 4'd8;

  localparam logic [31:0] ID_VALUE  = 32'h5053_0001;

  logic        access_start;
  logic        register_space;
  logic        table_upper;

  logic        ctrl_select;
  logic        status_select;
  logic        tiles_select;
  logic        volume_cycles_select;
  logic        lane_wait_select;
  logic        volume_count_select;
  logic        id_select;
  logic        forwards_select;
  logic        overflow_count_select;
  logic        table_select;
  logic        ctrl_write;
  logic        status_write;
  logic        tiles_write;

  logic        irq_enable;
  logic        done;
  logic        window_error_flag;
  logic        collision_flag;
  logic        collision_seen;
  logic        ctb_ready_seen;
  logic        arm_next;
  logic        irq_enable_next;
  logic        done_next;
  logic [31:0] status_value;

  pam_bridge_core u_bridge_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request),
    .access_start (access_start),
    .acknowledge  (acknowledge)
  );

  // Table reads use the macro's core-side port
  assign register_space     = !address[8] & (address[7:4] == 4'd0);
  assign table_read_enable  = access_start & address[8] & !write;
  assign table_read_address = address[6:1];

  // Registered selects and write strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_select           <= 1'b0;
      status_select         <= 1'b0;
      tiles_select          <= 1'b0;
      volume_cycles_select  <= 1'b0;
      lane_wait_select      <= 1'b0;
      volume_count_select   <= 1'b0;
      id_select             <= 1'b0;
      forwards_select       <= 1'b0;
      overflow_count_select <= 1'b0;
      table_select          <= 1'b0;
      ctrl_write            <= 1'b0;
      status_write          <= 1'b0;
      tiles_write           <= 1'b0;
    end else begin
      ctrl_select           <= access_start & register_space & (address[3:0] == CTRL);
      status_select         <= access_start & register_space & (address[3:0] == STATUS);
      tiles_select          <= access_start & register_space & (address[3:0] == TILES);
      volume_cycles_select  <= access_start & register_space & (address[3:0] == VOL_CYCLES);
      lane_wait_select      <= access_start & register_space & (address[3:0] == LANE_WAIT);
      volume_count_select   <= access_start & register_space & (address[3:0] == VOL_COUNT);
      id_select             <= access_start & register_space & (address[3:0] == ID);
      forwards_select       <= access_start & register_space & (address[3:0] == FORWARDS);
      overflow_count_select <= access_start & register_space & (address[3:0] == OVF_COUNT);
      table_select          <= table_read_enable;
      ctrl_write            <= access_start & write & register_space & (address[3:0] == CTRL);
      status_write          <= access_start & write & register_space & (address[3:0] == STATUS);
      tiles_write           <= access_start & write & register_space & (address[3:0] == TILES);
    end
  end

  // The table word half is taken with the access, like the selects, so that
  // the APB bridge's held address reaches the core domain only through a
  // register enabled by the synchronised request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_upper <= 1'b0;
    end else if (access_start) begin
      table_upper <= address[0];
    end
  end

  // Control
  assign arm_next        = ctrl_write ? write_data[0] : arm;
  assign irq_enable_next = ctrl_write ? write_data[1] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm        <= 1'b0;
      irq_enable <= 1'b0;
      tiles      <= 10'd512;
    end else begin
      arm        <= arm_next;
      irq_enable <= irq_enable_next;
      if (tiles_write) begin
        tiles <= write_data[9:0];
      end
    end
  end

  // Status flags; a hardware set wins over a clear in the same cycle
  assign done_next = volume_done | (done & !(status_write & write_data[3]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision_seen    <= 1'b0;
      ctb_ready_seen    <= 1'b0;
      done              <= 1'b0;
      window_error_flag <= 1'b0;
      collision_flag    <= 1'b0;
    end else begin
      collision_seen    <= collision;
      ctb_ready_seen    <= ctb_ready;
      done              <= done_next;
      window_error_flag <= window_error | (window_error_flag & !(status_write & write_data[4]));
      collision_flag    <= collision_seen | (collision_flag & !(status_write & write_data[6]));
    end
  end

  // Levels for the APB side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      armed     <= arm_next | busy;
      irq_level <= done_next & irq_enable_next;
    end
  end

  // Read data, held for the APB side until the next access. It has no reset,
  // so a core reset cannot change data that the APB side is about to take.
  assign status_value = {25'd0,
                         collision_flag,
                         1'b0,
                         window_error_flag,
                         done,
                         !ctb_ready_seen,
                         busy,
                         armed};

  always_ff @(posedge clk) begin
    if (table_select || ctrl_select || status_select || tiles_select
        || volume_cycles_select || lane_wait_select || volume_count_select
        || id_select || forwards_select || overflow_count_select) begin
      read_data <= ({32{ctrl_select}}           & {30'd0, irq_enable, arm})
                 | ({32{status_select}}         & status_value)
                 | ({32{tiles_select}}          & {22'd0, tiles})
                 | ({32{volume_cycles_select}}  & volume_cycles)
                 | ({32{lane_wait_select}}      & lane_wait)
                 | ({32{volume_count_select}}   & volume_count)
                 | ({32{id_select}}             & ID_VALUE)
                 | ({32{forwards_select}}       & forwards)
                 | ({32{overflow_count_select}} & overflow_count)
                 | ({32{table_select}}          & (table_upper ? table_read_data[63:32] : table_read_data[31:0]));
    end
  end

endmodule
