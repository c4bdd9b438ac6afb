// Voxel lane: pyramid builder, coordinate unit, parity banks, interpolator and output FIFO.
// A lane holds at most two bricks, one converting from one buffer of every level while
// the next loads into the other. A voxel issues only when its brick is loaded and the
// output FIFO has room for it and every voxel ahead of it in the interpolator, so the
// interpolator never stalls and back-pressure only holds the coordinate pipeline.
module vsc_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Sample beats
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_last,

  // Next header
  input  logic [31:0]  hdr_data,
  input  logic         hdr_valid,
  output logic         hdr_credit,

  // Status
  output logic         lane_free,
  output logic         lane_busy,
  output logic         idle,

  // Voxels
  output logic         out_valid,
  output logic [15:0]  out_voxel,
  output logic [15:0]  out_tag,
  output logic         out_last,
  input  logic         out_ready
);

  // Issue to FIFO write is 14 cycles and a popped entry frees its credit one cycle
  // later, so 16 entries keep one voxel a cycle and we add four for pop gaps.
  localparam int FIFO_DEPTH = 20;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  // Pyramid builder
  logic         load_active;
  logic         load_buffer;
  logic         brick_start;
  logic         brick_loaded;
  logic         loaded_buffer;
  logic [5:0]   read_address;
  logic         read_enable;
  logic         read_buffer;
  logic [383:0] read_data;
  logic         l0_write;
  logic         l0_buffer;
  logic [1:0]   l0_beam;
  logic [5:0]   l0_address;
  logic [63:0]  l0_data_even;
  logic [63:0]  l0_data_odd;
  logic         l1_write;
  logic         l1_buffer;
  logic [1:0]   l1_beam;
  logic [3:0]   l1_address;
  logic [31:0]  l1_data_even;
  logic [31:0]  l1_data_odd;
  logic         l2_write;
  logic         l2_buffer;
  logic         l2_x;
  logic         l2_y;
  logic [1:0]   l2_pair;
  logic [31:0]  l2_data;

  vsc_pyramid u_pyramid (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_last      (smp_last),
    .load_active   (load_active),
    .load_buffer   (load_buffer),
    .brick_start   (brick_start),
    .brick_loaded  (brick_loaded),
    .loaded_buffer (loaded_buffer),
    .read_address  (read_address),
    .read_enable   (read_enable),
    .read_buffer   (read_buffer),
    .read_data     (read_data),
    .l0_write      (l0_write),
    .l0_buffer     (l0_buffer),
    .l0_beam       (l0_beam),
    .l0_address    (l0_address),
    .l0_data_even  (l0_data_even),
    .l0_data_odd   (l0_data_odd),
    .l1_write      (l1_write),
    .l1_buffer     (l1_buffer),
    .l1_beam       (l1_beam),
    .l1_address    (l1_address),
    .l1_data_even  (l1_data_even),
    .l1_data_odd   (l1_data_odd),
    .l2_write      (l2_write),
    .l2_buffer     (l2_buffer),
    .l2_x          (l2_x),
    .l2_y          (l2_y),
    .l2_pair       (l2_pair),
    .l2_data       (l2_data)
  );

  // Coordinate unit
  logic [1:0]  buffer_ready;
  logic        room;
  logic        issue;
  logic        free;
  logic        free_buffer;
  logic        front_busy;
  logic        header_pending;
  logic        issue_level;
  logic        issue_buffer;
  logic        issue_last;
  logic [47:0] issue_l0_address;
  logic [3:0]  issue_l0_select;
  logic [2:0]  issue_l0_parity;
  logic [31:0] issue_l1_address;
  logic [1:0]  issue_l1_select;
  logic [2:0]  issue_l1_parity;
  logic [2:0]  issue_l2_z;
  logic [23:0] issue_fraction_low;
  logic [23:0] issue_fraction_high;
  logic [7:0]  issue_blend;
  logic [31:0] buffer_tag;

  vsc_coord u_coord (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .hdr_data            (hdr_data),
    .hdr_valid           (hdr_valid),
    .hdr_credit          (hdr_credit),
    .header_pending      (header_pending),
    .buffer_ready        (buffer_ready),
    .room                (room),
    .issue               (issue),
    .free                (free),
    .free_buffer         (free_buffer),
    .front_busy          (front_busy),
    .issue_level         (issue_level),
    .issue_buffer        (issue_buffer),
    .issue_last          (issue_last),
    .issue_l0_address    (issue_l0_address),
    .issue_l0_select     (issue_l0_select),
    .issue_l0_parity     (issue_l0_parity),
    .issue_l1_address    (issue_l1_address),
    .issue_l1_select     (issue_l1_select),
    .issue_l1_parity     (issue_l1_parity),
    .issue_l2_z          (issue_l2_z),
    .issue_fraction_low  (issue_fraction_low),
    .issue_fraction_high (issue_fraction_high),
    .issue_blend         (issue_blend),
    .buffer_tag          (buffer_tag)
  );

  // Banks
  logic [511:0] tap_l0;
  logic [255:0] tap_l1;
  logic [127:0] tap_l2;

  vsc_banks u_banks (
    .clk              (clk),
    .test_enable      (test_enable),
    .issue            (issue),
    .issue_level      (issue_level),
    .issue_buffer     (issue_buffer),
    .issue_l0_address (issue_l0_address),
    .issue_l1_address (issue_l1_address),
    .issue_l2_z       (issue_l2_z),
    .load_active      (load_active),
    .load_buffer      (load_buffer),
    .read_address     (read_address),
    .read_enable      (read_enable),
    .read_buffer      (read_buffer),
    .read_data        (read_data),
    .l0_write         (l0_write),
    .l0_buffer        (l0_buffer),
    .l0_beam          (l0_beam),
    .l0_address       (l0_address),
    .l0_data_even     (l0_data_even),
    .l0_data_odd      (l0_data_odd),
    .l1_write         (l1_write),
    .l1_buffer        (l1_buffer),
    .l1_beam          (l1_beam),
    .l1_address       (l1_address),
    .l1_data_even     (l1_data_even),
    .l1_data_odd      (l1_data_odd),
    .l2_write         (l2_write),
    .l2_buffer        (l2_buffer),
    .l2_x             (l2_x),
    .l2_y             (l2_y),
    .l2_pair          (l2_pair),
    .l2_data          (l2_data),
    .tap_l0           (tap_l0),
    .tap_l1           (tap_l1),
    .tap_l2           (tap_l2)
  );

  // Interpolator
  logic        voxel_valid;
  logic [15:0] voxel;
  logic        voxel_buffer;
  logic        voxel_last;

  vsc_interp u_interp (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue               (issue),
    .issue_level         (issue_level),
    .issue_buffer        (issue_buffer),
    .issue_last          (issue_last),
    .issue_l0_select     (issue_l0_select),
    .issue_l0_parity     (issue_l0_parity),
    .issue_l1_select     (issue_l1_select),
    .issue_l1_parity     (issue_l1_parity),
    .issue_fraction_low  (issue_fraction_low),
    .issue_fraction_high (issue_fraction_high),
    .issue_blend         (issue_blend),
    .tap_l0              (tap_l0),
    .tap_l1              (tap_l1),
    .tap_l2              (tap_l2),
    .voxel_valid         (voxel_valid),
    .voxel               (voxel),
    .voxel_buffer        (voxel_buffer),
    .voxel_last          (voxel_last)
  );

  // FIFO input register
  // The interpolator's last sum and the FIFO can sit far apart in the lane's half of the
  // partition, so the voxel is registered before the push. Credits are taken at issue, so
  // the extra stage needs no change to the credit count.
  logic        push_valid;
  logic [32:0] push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= voxel_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= {voxel_last, buffer_tag[16*voxel_buffer +: 16], voxel};
  end

  // Output FIFO
  vsc_lane_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (33)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push_valid),
    .push_data   (push_data),
    .out_valid   (out_valid),
    .out_data    ({out_last, out_tag, out_voxel}),
    .out_ready   (out_ready)
  );

  // Credits for FIFO entries not yet claimed by an issued voxel
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  assign credits_next = credits - CREDIT_BITS'(issue) + CREDIT_BITS'(out_valid && out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(FIFO_DEPTH);
      room <= 1'b0;
    end else begin
      credits <= credits_next;
      room <= credits_next != '0;
    end
  end

  // Bricks held and buffers loaded
  logic [1:0] held;
  logic [1:0] held_next;

  assign held_next = held + 2'(brick_start) - 2'(free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      buffer_ready <= '0;
    end else begin
      held <= held_next;
      for (int b = 0; b < 2; b++) begin
        if (brick_loaded && loaded_buffer == 1'(b)) begin
          buffer_ready[b] <= 1'b1;
        end else if (free && free_buffer == 1'(b)) begin
          buffer_ready[b] <= 1'b0;
        end
      end
    end
  end

  // Status
  logic in_flight;

  assign in_flight = front_busy || credits_next != CREDIT_BITS'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_free <= 1'b0;
      lane_busy <= 1'b0;
      idle <= 1'b0;
    end else begin
      lane_free <= held_next < 2'd2;
      lane_busy <= held_next != 2'd0 || in_flight;
      idle <= !(smp_valid || hdr_valid || header_pending || held_next != 2'd0 || in_flight);
    end
  end

endmodule
