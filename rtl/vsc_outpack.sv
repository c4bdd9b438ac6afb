// Voxel pairing and the partition's voxel stream.
// Each lane's voxels are popped from its output FIFO and paired into 64-bit
// beats (an odd last voxel goes alone), which wait in a two-beat queue per
// lane. One beat a cycle leaves on vox_*, alternating between the lanes, and
// only while a collector credit is held (8 after reset, one back per
// vox_credit pulse). The vox_* outputs are the partition's boundary registers.
module vsc_outpack #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      out_valid,
  input  logic [16*LANES-1:0]   out_voxel,
  input  logic [16*LANES-1:0]   out_tag,
  input  logic [LANES-1:0]      out_last,
  output logic [LANES-1:0]      out_ready,

  input  logic                  vox_credit,
  output logic [63:0]           vox_data,
  output logic                  vox_id,
  output logic                  vox_valid,
  output logic                  vox_last,
  output logic                  vox_single
);

  localparam int CREDITS = 8;

  logic [LANES-1:0]       held_valid;
  logic [15:0]            held_voxel [LANES];
  logic [15:0]            beat_index [LANES];
  logic [1:0]             queue_count [LANES];
  logic [65:0]            queue_entry [LANES][2];
  logic [LANES-1:0]       queue_pop;
  logic [LANES-1:0]       beat_formed;
  logic [65:0]            beat_new [LANES];
  logic [3:0]             credit_count;
  logic                   send;
  logic                   send_lane;
  logic                   last_lane;

  // Pairing
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pair
    logic        pop;
    logic [15:0] voxel;

    assign voxel = out_voxel[16*lane +: 16];
    assign out_ready[lane] = (queue_count[lane] != 2'd2);
    assign pop = out_valid[lane] && out_ready[lane];
    assign beat_formed[lane] = pop && (held_valid[lane] || out_last[lane]);

    // Entry: last, single, then the beat
    always_comb begin
      if (held_valid[lane])
        beat_new[lane] = {out_last[lane], 1'b0, out_tag[16*lane +: 16], beat_index[lane], voxel, held_voxel[lane]};
      else
        beat_new[lane] = {1'b1, 1'b1, out_tag[16*lane +: 16], beat_index[lane], 16'd0, voxel};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[lane] <= 1'b0;
        beat_index[lane] <= 16'd0;
      end else if (pop) begin
        held_valid[lane] <= !held_valid[lane] && !out_last[lane];
        if (out_last[lane])
          beat_index[lane] <= 16'd0;
        else if (held_valid[lane])
          beat_index[lane] <= beat_index[lane] + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (pop && !held_valid[lane])
        held_voxel[lane] <= voxel;
    end

    // Two-beat queue, entry 0 at the head
    always_ff @(posedge clk) begin
      if (!rst_n)
        queue_count[lane] <= 2'd0;
      else
        queue_count[lane] <= queue_count[lane] + {1'b0, beat_formed[lane]} - {1'b0, queue_pop[lane]};
    end

    always_ff @(posedge clk) begin
      if (queue_pop[lane]) begin
        queue_entry[lane][0] <= (queue_count[lane] == 2'd2) ? queue_entry[lane][1] : beat_new[lane];
      end else if (beat_formed[lane] && queue_count[lane] == 2'd0) begin
        queue_entry[lane][0] <= beat_new[lane];
      end
      if (beat_formed[lane] && (queue_count[lane] == 2'd2 || (queue_count[lane] == 2'd1 && !queue_pop[lane])))
        queue_entry[lane][1] <= beat_new[lane];
    end
  end

  // Lane choice, alternating when both have a beat
  always_comb begin
    send = 1'b0;
    send_lane = 1'b0;
    queue_pop = '0;
    if (credit_count != 4'd0) begin
      if (LANES > 1 && queue_count[LANES-1] != 2'd0 && (last_lane == 1'b0 || queue_count[0] == 2'd0)) begin
        send = 1'b1;
        send_lane = 1'b1;
      end else if (queue_count[0] != 2'd0) begin
        send = 1'b1;
      end
    end
    queue_pop[send_lane] = send;
  end

  // Collector credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_count <= 4'(CREDITS);
    else
      credit_count <= credit_count + {3'd0, vox_credit} - {3'd0, send};
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vox_valid <= 1'b0;
      vox_last <= 1'b0;
      last_lane <= 1'b0;
    end else begin
      vox_valid <= send;
      vox_last <= send && queue_entry[send_lane][0][65];
      if (send)
        last_lane <= send_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      vox_data <= queue_entry[send_lane][0][63:0];
      vox_id <= send_lane;
      vox_single <= queue_entry[send_lane][0][64];
    end
  end

endmodule
