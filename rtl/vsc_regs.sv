// Register port and the control and status registers.
// The port is a four-phase handshake on reg_clk. The register side holds the
// request, raises a request level that crosses into the clk domain, and
// acknowledges once the answering level comes back, with the read data held
// by the core side. The registers themselves live in the clk domain.
module vsc_regs #(
  parameter int PARTITIONS = 4,
  localparam int LANES = 2 * PARTITIONS
) (
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic [31:0]               reg_rdata,
  output logic                      reg_ack,

  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reset_sync_n,
  output logic [LANES-1:0]          lane_enable,
  input  logic [LANES-1:0]          lane_busy,
  input  logic [LANES-1:0]          lane_free,
  input  logic                      short_frame,
  input  logic                      long_frame,
  input  logic                      brick_in,
  input  logic [PARTITIONS-1:0]     brick_done,
  input  logic [2*PARTITIONS-1:0]   voxel_count
);

  localparam logic [31:0] BLOCK_ID = 32'h5653_4302;

  localparam int SEL_ID = 0;
  localparam int SEL_CTRL = 1;
  localparam int SEL_STATUS = 2;
  localparam int SEL_BRICKS_IN = 3;
  localparam int SEL_BRICKS_DONE = 4;
  localparam int SEL_VOXELS_OUT = 5;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    REPLY
  } core_state_t;

  // Register side
  logic        request;
  logic        request_level;
  logic        ack_q;
  logic        ack_sync;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [7:0]  hold_wdata;

  // Core side
  logic             request_sync;
  logic             reply;
  logic             reply_level;
  core_state_t      state;
  logic [5:0]       select;
  logic             write;
  logic [7:0]       write_data;
  logic [31:0]      read_data;
  logic             short_seen;
  logic             long_seen;
  logic [31:0]      bricks_in;
  logic [31:0]      bricks_done;
  logic [31:0]      voxels_out;
  logic [PARTITIONS-1:0]   done_q;
  logic [2*PARTITIONS-1:0] voxels_q;
  logic [2:0]       done_sum;
  logic [3:0]       voxel_sum;
  logic [2:0]       done_add;
  logic [3:0]       voxel_add;
  logic [5:0]       address_select;
  logic [31:0]      register_value [6];
  logic             clear_access;

  // Register side handshake
  assign reg_ack = ack_q && reg_rst_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      ack_q <= 1'b0;
    end else if (!request && !ack_q) begin
      request <= reg_req && !ack_sync;
    end else if (request) begin
      request <= !ack_sync;
      ack_q <= ack_sync;
    end else begin
      ack_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!request && !ack_q && reg_req) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata[7:0];
    end
    if (request && ack_sync)
      reg_rdata <= read_data;
  end

  // Each level crosses masked by its own side's reset synchronizer, which
  // clears at once as the port reset asserts. A side whose clock is stopped
  // under its reset then shows no access, whatever its flops hold.
  assign request_level = request && reg_rst_n;

  vsc_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (reply_level),
    .data_out (ack_sync)
  );

  // Core side handshake
  vsc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  assign reply_level = reply && reset_sync_n;

  for (genvar index = 0; index < 6; index++) begin : g_decode
    assign address_select[index] = hold_addr == 16'(4 * index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reply <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync)
            state <= ACCESS;
        end
        ACCESS: begin
          state <= REPLY;
          reply <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            reply <= 1'b0;
          end
        end
      endcase
    end
  end

  // The held request is stable from before request_sync rises until reply falls
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      select <= address_select;
      write <= hold_we;
      write_data <= hold_wdata;
    end
  end

  // Registers
  assign register_value[SEL_ID] = BLOCK_ID;
  assign register_value[SEL_CTRL] = 32'(lane_enable);
  assign register_value[SEL_STATUS] = {8'd0, 8'(lane_free), 8'(lane_busy), 6'd0, long_seen, short_seen};
  assign register_value[SEL_BRICKS_IN] = bricks_in;
  assign register_value[SEL_BRICKS_DONE] = bricks_done;
  assign register_value[SEL_VOXELS_OUT] = voxels_out;

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      read_data <= '0;
      for (int index = 0; index < 6; index++) begin
        if (select[index])
          read_data <= register_value[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '1;
      short_seen <= 1'b0;
      long_seen <= 1'b0;
    end else begin
      if (state == ACCESS && write && select[SEL_CTRL])
        lane_enable <= write_data[LANES-1:0];
      if (short_frame)
        short_seen <= 1'b1;
      else if (state == ACCESS && write && select[SEL_STATUS] && write_data[0])
        short_seen <= 1'b0;
      if (long_frame)
        long_seen <= 1'b1;
      else if (state == ACCESS && write && select[SEL_STATUS] && write_data[1])
        long_seen <= 1'b0;
    end
  end

  // Counters
  always_comb begin
    done_add = 3'd0;
    voxel_add = 4'd0;
    for (int part = 0; part < PARTITIONS; part++) begin
      done_add = done_add + 3'(done_q[part]);
      voxel_add = voxel_add + 4'(voxels_q[2*part +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      voxels_q <= '0;
      done_sum <= 3'd0;
      voxel_sum <= 4'd0;
    end else begin
      done_q <= brick_done;
      voxels_q <= voxel_count;
      done_sum <= done_add;
      voxel_sum <= voxel_add;
    end
  end

  // A write clears a counter. The count of that same cycle is kept, so that
  // no event is lost or counted twice across the clear.
  assign clear_access = state == ACCESS && write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bricks_in <= 32'd0;
      bricks_done <= 32'd0;
      voxels_out <= 32'd0;
    end else begin
      bricks_in <= (clear_access && select[SEL_BRICKS_IN] ? 32'd0 : bricks_in) + 32'(brick_in);
      bricks_done <= (clear_access && select[SEL_BRICKS_DONE] ? 32'd0 : bricks_done) + 32'(done_sum);
      voxels_out <= (clear_access && select[SEL_VOXELS_OUT] ? 32'd0 : voxels_out) + 32'(voxel_sum);
    end
  end

endmodule
