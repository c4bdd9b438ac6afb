// Input register and frame check for the west stream.
// The port feeds a two-entry skid register, so s_axis_tready comes from a
// register. The deframer counts beats of each frame (8 header, 256 sample),
// pads a frame that ends early with zero beats while holding the input,
// drops the beats of a long frame up to its tlast, and flags either case.
// A second count at the port holds a frame's first beat until a lane can
// take the frame and any padding has ended, so that the input never stops
// inside a frame that the router has to wait for.
module vsc_deframer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reset_sync_n,

  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,

  input  logic          lanes_ready,
  input  logic          frame_open,

  output logic          beat_valid,
  output logic [127:0]  beat_data,
  output logic [8:0]    beat_count,
  input  logic          beat_ready,

  output logic          short_frame,
  output logic          long_frame
);

  localparam logic [8:0] LAST_BEAT = 9'd263;

  typedef enum logic [1:0] {
    PASS,
    PAD,
    DROP
  } mode_t;

  logic          ready_q;
  logic          started;
  logic          accept;
  logic          in_valid;
  logic [127:0]  in_data;
  logic          in_last;
  logic          skid_valid;
  logic [127:0]  skid_data;
  logic          skid_last;
  logic          in_take;
  logic          skid_valid_next;
  mode_t         mode;
  logic [8:0]    count;
  logic          emit;
  logic          out_free;
  logic [8:0]    port_count;
  logic          port_drop;
  logic          port_short;
  logic [8:0]    port_count_next;
  logic          port_drop_next;
  logic          port_short_next;
  logic          pad_done;
  logic          frame_wait;

  // Input port
  assign s_axis_tready = ready_q && reset_sync_n;
  assign accept = s_axis_tvalid && s_axis_tready;

  // Skid register
  assign skid_valid_next = in_valid && !in_take && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      started <= 1'b0;
    end else begin
      if (in_take || !in_valid)
        in_valid <= skid_valid || accept;
      skid_valid <= skid_valid_next;
      if (lanes_ready)
        started <= 1'b1;
      ready_q <= (started || lanes_ready) && !skid_valid_next && !frame_wait;
    end
  end

  // Frame position at the port
  assign pad_done = emit && mode == PAD && count == LAST_BEAT;

  always_comb begin
    port_count_next = port_count;
    port_drop_next = port_drop;
    port_short_next = port_short && !pad_done;
    if (accept) begin
      if (port_drop) begin
        port_drop_next = !s_axis_tlast;
      end else if (s_axis_tlast) begin
        port_count_next = 9'd0;
        if (port_count != LAST_BEAT)
          port_short_next = 1'b1;
      end else if (port_count == LAST_BEAT) begin
        port_count_next = 9'd0;
        port_drop_next = 1'b1;
      end else begin
        port_count_next = port_count + 9'd1;
      end
    end
  end

  assign frame_wait = port_count_next == 9'd0 && !port_drop_next && (port_short_next || !frame_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_count <= 9'd0;
      port_drop <= 1'b0;
      port_short <= 1'b0;
    end else begin
      port_count <= port_count_next;
      port_drop <= port_drop_next;
      port_short <= port_short_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take || !in_valid) begin
      if (skid_valid) begin
        in_data <= skid_data;
        in_last <= skid_last;
      end else begin
        in_data <= s_axis_tdata;
        in_last <= s_axis_tlast;
      end
    end
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
    end
  end

  // Frame count
  assign out_free = !beat_valid || beat_ready;
  assign emit = out_free && (mode == PAD || (mode == PASS && in_valid));
  assign in_take = in_valid && (mode == DROP || (mode == PASS && out_free));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= PASS;
      count <= 9'd0;
      short_frame <= 1'b0;
      long_frame <= 1'b0;
    end else begin
      short_frame <= emit && mode == PASS && in_last && count != LAST_BEAT;
      long_frame <= emit && mode == PASS && !in_last && count == LAST_BEAT;
      if (emit) begin
        count <= (count == LAST_BEAT) ? 9'd0 : count + 9'd1;
        if (count == LAST_BEAT)
          mode <= (mode == PASS && !in_last) ? DROP : PASS;
        else if (mode == PASS && in_last)
          mode <= PAD;
      end else if (mode == DROP && in_valid && in_last) begin
        mode <= PASS;
      end
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (out_free)
      beat_valid <= emit;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_data <= (mode == PAD) ? 128'd0 : in_data;
      beat_count <= count;
    end
  end

endmodule
