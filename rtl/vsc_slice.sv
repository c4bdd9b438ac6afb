// Partition shell: boundary registers, lane clock gates and the voxel stream.
// Every data and handshake port is registered at the boundary, and the reset
// is registered at the input and again for each lane. Lanes past the first
// sit in the east half, so their sample and header inputs get one more
// register for the crossing. Each lane runs on its own gated clock, opened
// while the lane has work, receives a sample or header word, or is in reset.
// That register loads its data only on a beat or word for its lane, while its
// valid and last flags load every cycle.
module vsc_slice #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [127:0]          smp_data,
  input  logic [LANES-1:0]      smp_valid,
  input  logic                  smp_last,

  input  logic [32*LANES-1:0]   hdr_data,
  input  logic [LANES-1:0]      hdr_valid,
  output logic [LANES-1:0]      hdr_credit,

  output logic [LANES-1:0]      lane_free,
  output logic [LANES-1:0]      lane_busy,

  output logic [63:0]           vox_data,
  output logic                  vox_id,
  output logic                  vox_valid,
  output logic                  vox_last,
  output logic                  vox_single,
  input  logic                  vox_credit,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  logic                  reset_q;
  logic [127:0]          smp_data_q;
  logic [LANES-1:0]      smp_valid_q;
  logic                  smp_last_q;
  logic [32*LANES-1:0]   hdr_data_q;
  logic [LANES-1:0]      hdr_valid_q;
  logic                  vox_credit_q;

  logic [LANES-1:0]      lane_reset_n;
  logic [LANES-1:0]      lane_idle;
  logic [LANES-1:0]      lane_hdr_credit;
  logic [LANES-1:0]      lane_free_out;
  logic [LANES-1:0]      lane_busy_out;
  logic [LANES-1:0]      lane_out_valid;
  logic [16*LANES-1:0]   lane_out_voxel;
  logic [16*LANES-1:0]   lane_out_tag;
  logic [LANES-1:0]      lane_out_last;
  logic [LANES-1:0]      lane_out_ready;
  logic                  test_enable;

  assign test_enable = scan_en || test_mode;

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // Input registers
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      smp_valid_q <= '0;
      hdr_valid_q <= '0;
      vox_credit_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      hdr_valid_q <= hdr_valid;
      vox_credit_q <= vox_credit;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    smp_last_q <= smp_last;
    hdr_data_q <= hdr_data;
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [127:0] lane_smp_data;
    logic         lane_smp_valid;
    logic         lane_smp_last;
    logic [31:0]  lane_hdr_data;
    logic         lane_hdr_valid;
    logic         lane_clk;

    always_ff @(posedge clk) begin
      lane_reset_n[lane] <= reset_q;
    end

    if (lane == 0) begin : g_near
      assign lane_smp_data = smp_data_q;
      assign lane_smp_valid = smp_valid_q[lane];
      assign lane_smp_last = smp_last_q;
      assign lane_hdr_data = hdr_data_q[32*lane +: 32];
      assign lane_hdr_valid = hdr_valid_q[lane];
    end else begin : g_far
      always_ff @(posedge clk) begin
        if (!reset_q) begin
          lane_smp_valid <= 1'b0;
          lane_hdr_valid <= 1'b0;
        end else begin
          lane_smp_valid <= smp_valid_q[lane];
          lane_hdr_valid <= hdr_valid_q[lane];
        end
      end

      logic smp_clk;
      logic hdr_clk;

      vsc_clkgate u_smp_gate (
        .clk       (clk),
        .enable    (smp_valid_q[lane]),
        .scan_en   (test_enable),
        .gated_clk (smp_clk)
      );

      vsc_clkgate u_hdr_gate (
        .clk       (clk),
        .enable    (hdr_valid_q[lane]),
        .scan_en   (test_enable),
        .gated_clk (hdr_clk)
      );

      always_ff @(posedge clk) begin
        lane_smp_last <= smp_last_q;
      end

      always_ff @(posedge smp_clk) begin
        lane_smp_data <= smp_data_q;
      end

      always_ff @(posedge hdr_clk) begin
        lane_hdr_data <= hdr_data_q[32*lane +: 32];
      end
    end

    // The gate also stays open for a pending credit pulse, so that the pulse
    // clears before the clock stops, and while an idle lane still shows
    // lane_free low, which happens only in the first cycles after reset.
    vsc_clkgate u_clkgate (
      .clk       (clk),
      .enable    (!lane_idle[lane] || lane_smp_valid || lane_hdr_valid || lane_hdr_credit[lane] || !lane_free_out[lane] || !lane_reset_n[lane]),
      .scan_en   (test_enable),
      .gated_clk (lane_clk)
    );

    vsc_lane u_lane (
      .clk         (lane_clk),
      .rst_n       (lane_reset_n[lane]),
      .test_enable (test_enable),
      .smp_data    (lane_smp_data),
      .smp_valid   (lane_smp_valid),
      .smp_last    (lane_smp_last),
      .hdr_data    (lane_hdr_data),
      .hdr_valid   (lane_hdr_valid),
      .hdr_credit  (lane_hdr_credit[lane]),
      .lane_free   (lane_free_out[lane]),
      .lane_busy   (lane_busy_out[lane]),
      .idle        (lane_idle[lane]),
      .out_valid   (lane_out_valid[lane]),
      .out_voxel   (lane_out_voxel[16*lane +: 16]),
      .out_tag     (lane_out_tag[16*lane +: 16]),
      .out_last    (lane_out_last[lane]),
      .out_ready   (lane_out_ready[lane])
    );
  end

  // Lane status and header credits
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      hdr_credit <= '0;
      lane_free <= '0;
      lane_busy <= '0;
    end else begin
      hdr_credit <= lane_hdr_credit;
      lane_free <= lane_free_out;
      lane_busy <= lane_busy_out;
    end
  end

  // Voxel stream
  vsc_outpack #(
    .LANES (LANES)
  ) u_outpack (
    .clk        (clk),
    .rst_n      (reset_q),
    .out_valid  (lane_out_valid),
    .out_voxel  (lane_out_voxel),
    .out_tag    (lane_out_tag),
    .out_last   (lane_out_last),
    .out_ready  (lane_out_ready),
    .vox_credit (vox_credit_q),
    .vox_data   (vox_data),
    .vox_id     (vox_id),
    .vox_valid  (vox_valid),
    .vox_last   (vox_last),
    .vox_single (vox_single)
  );

endmodule
