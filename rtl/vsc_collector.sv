// Output collector of one partition's voxel stream.
// Beats from the partition land in an input register, then in the east
// output register, or in a seven-beat buffer while the port is held. With the
// output register that holds the eight beats the partition may have in
// flight. Each beat that leaves returns one credit on vox_credit and reports
// its brick end and voxel count to the registers.
module vsc_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_sync_n,
  input  logic        scan_en,

  input  logic [63:0] vox_data,
  input  logic        vox_id,
  input  logic        vox_valid,
  input  logic        vox_last,
  input  logic        vox_single,
  output logic        vox_credit,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tid,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        brick_done,
  output logic [1:0]  voxel_count
);

  localparam int DEPTH = 7;

  logic        collector_clk;
  logic        in_valid;
  logic [66:0] in_beat;
  logic [66:0] buffer [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [66:0] head;
  logic [2:0]  count;
  logic        buffer_empty;
  logic        push;
  logic        pop;
  logic        out_valid;
  logic        out_single;
  logic        leave;
  logic        out_free;

  // Input register, on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= vox_valid;
  end

  always_ff @(posedge clk) begin
    in_beat <= {vox_single, vox_last, vox_id, vox_data};
  end

  // Clock gate for the buffer and the output register
  vsc_clkgate u_clkgate (
    .clk       (clk),
    .enable    (!rst_n || in_valid || !buffer_empty || out_valid),
    .scan_en   (scan_en),
    .gated_clk (collector_clk)
  );

  // Port handshake
  // A beat that leaves while the reset has closed the port is lost with the
  // rest of the traffic, so we keep the reset gate off the internal handshake.
  assign m_axis_tvalid = out_valid && reset_sync_n;
  assign leave = out_valid && m_axis_tready;
  assign out_free = !out_valid || leave;

  // Buffer
  assign buffer_empty = count == 3'd0;
  assign pop = !buffer_empty && out_free;
  assign push = in_valid && !(buffer_empty && out_free);

  // One-hot pointers, since the depth is not a power of two
  always_ff @(posedge collector_clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= 3'd0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // An entry loads every beat that arrives while it is next to be written. A
  // beat that goes straight to the output register then writes a free entry,
  // which is harmless, and the port's ready stays away from the entries' flops.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge collector_clk) begin
      if (in_valid && write_select[entry])
        buffer[entry] <= in_beat;
    end
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_select[entry])
        head = head | buffer[entry];
    end
  end

  // East output register
  always_ff @(posedge collector_clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= in_valid || !buffer_empty;
  end

  // The beat's control bits are reset, so that no control output is unknown
  // after reset even though tvalid is low.
  always_ff @(posedge collector_clk) begin
    if (!rst_n)
      {out_single, m_axis_tlast, m_axis_tid} <= 3'd0;
    else if (pop)
      {out_single, m_axis_tlast, m_axis_tid} <= head[66:64];
    else if (out_free && in_valid)
      {out_single, m_axis_tlast, m_axis_tid} <= in_beat[66:64];
  end

  always_ff @(posedge collector_clk) begin
    if (pop)
      m_axis_tdata <= head[63:0];
    else if (out_free && in_valid)
      m_axis_tdata <= in_beat[63:0];
  end

  // Credits and counts, on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vox_credit <= 1'b0;
      brick_done <= 1'b0;
      voxel_count <= 2'd0;
    end else begin
      vox_credit <= leave;
      brick_done <= leave && m_axis_tlast;
      voxel_count <= leave ? (out_single ? 2'd1 : 2'd2) : 2'd0;
    end
  end

endmodule
