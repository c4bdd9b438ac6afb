// Turquoise-VSC volume scan converter, top level.
// The west strip registers the input stream, checks its framing, routes each
// brick to one of eight lanes in four partitions and queues the lane's header.
// The east strip collects each partition's voxel beats onto its own output
// stream. The register port sits on reg_clk and reaches the clk domain
// through a handshake crossing.
module vsc_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,

  output logic [63:0]   m0_axis_tdata,
  output logic          m0_axis_tid,
  output logic          m0_axis_tvalid,
  output logic          m0_axis_tlast,
  input  logic          m0_axis_tready,

  output logic [63:0]   m1_axis_tdata,
  output logic          m1_axis_tid,
  output logic          m1_axis_tvalid,
  output logic          m1_axis_tlast,
  input  logic          m1_axis_tready,

  output logic [63:0]   m2_axis_tdata,
  output logic          m2_axis_tid,
  output logic          m2_axis_tvalid,
  output logic          m2_axis_tlast,
  input  logic          m2_axis_tready,

  output logic [63:0]   m3_axis_tdata,
  output logic          m3_axis_tid,
  output logic          m3_axis_tvalid,
  output logic          m3_axis_tlast,
  input  logic          m3_axis_tready,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  output logic          reg_ack,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  localparam int PARTITIONS = 4;
  localparam int LANES = 2 * PARTITIONS;

  logic                        core_sync_n;
  logic                        east_sync_n;
  logic                        reset_stage_n;
  logic                        reset_east_stage_n;
  logic                        reset_west_n;
  logic                        reset_east_n;
  logic [PARTITIONS-1:0]       reset_slice_n;
  logic                        reg_sync_n;

  logic                        lanes_ready;
  logic                        frame_open;
  logic                        beat_valid;
  logic [127:0]                beat_data;
  logic [8:0]                  beat_count;
  logic                        beat_ready;
  logic                        short_frame;
  logic                        long_frame;

  logic [LANES-1:0]            lane_enable;
  logic [LANES-1:0]            lane_free;
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0]            lane_free_q;
  logic [LANES-1:0]            lane_busy_q;
  logic                        brick_in;
  logic [LANES-1:0]            write_valid;
  logic [31:0]                 write_data;
  logic [LANES-1:0]            drain_armed;
  logic [LANES-1:0]            read_busy;
  logic [128*PARTITIONS-1:0]   smp_data;
  logic [LANES-1:0]            smp_valid;
  logic [PARTITIONS-1:0]       smp_last;
  logic [32*LANES-1:0]         hdr_data;
  logic [LANES-1:0]            hdr_valid;
  logic [LANES-1:0]            hdr_credit;

  logic [64*PARTITIONS-1:0]    vox_data;
  logic [PARTITIONS-1:0]       vox_id;
  logic [PARTITIONS-1:0]       vox_valid;
  logic [PARTITIONS-1:0]       vox_last;
  logic [PARTITIONS-1:0]       vox_single;
  logic [PARTITIONS-1:0]       vox_credit;
  logic [64*PARTITIONS-1:0]    m_axis_tdata;
  logic [PARTITIONS-1:0]       m_axis_tid;
  logic [PARTITIONS-1:0]       m_axis_tvalid;
  logic [PARTITIONS-1:0]       m_axis_tlast;
  logic [PARTITIONS-1:0]       m_axis_tready;
  logic [PARTITIONS-1:0]       brick_done;
  logic [2*PARTITIONS-1:0]     voxel_count;

  // Resets
  vsc_sync_reset u_core_reset (
    .clk    (clk),
    .rst_n  (rst_n),
    .sync_n (core_sync_n)
  );

  vsc_sync_reset u_reg_reset (
    .clk    (reg_clk),
    .rst_n  (reg_rst_n),
    .sync_n (reg_sync_n)
  );

  // The east strip has its own synchronizer, so that its output sits beside
  // the output ports that it gates.
  vsc_sync_reset u_east_reset (
    .clk    (clk),
    .rst_n  (rst_n),
    .sync_n (east_sync_n)
  );

  // Core reset distribution, one second-stage copy for each strip and partition
  always_ff @(posedge clk) begin
    reset_stage_n <= core_sync_n;
    reset_west_n <= reset_stage_n;
    reset_slice_n <= {PARTITIONS{reset_stage_n}};
    reset_east_stage_n <= east_sync_n;
    reset_east_n <= reset_east_stage_n;
  end

  // West strip
  vsc_deframer u_deframer (
    .clk           (clk),
    .rst_n         (reset_west_n),
    .reset_sync_n  (core_sync_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .lanes_ready   (lanes_ready),
    .frame_open    (frame_open),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_ready    (beat_ready),
    .short_frame   (short_frame),
    .long_frame    (long_frame)
  );

  vsc_router #(
    .PARTITIONS (PARTITIONS)
  ) u_router (
    .clk         (clk),
    .rst_n       (reset_west_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_count  (beat_count),
    .beat_ready  (beat_ready),
    .frame_open  (frame_open),
    .lane_enable (lane_enable),
    .lane_free   (lane_free),
    .lane_busy   (lane_busy),
    .lane_free_q (lane_free_q),
    .lane_busy_q (lane_busy_q),
    .lanes_ready (lanes_ready),
    .brick_in    (brick_in),
    .write_valid (write_valid),
    .write_data  (write_data),
    .drain_armed (drain_armed),
    .read_busy   (read_busy),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_last    (smp_last)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hdrq
    vsc_hdrq u_hdrq (
      .clk         (clk),
      .rst_n       (reset_west_n),
      .scan_en     (scan_en),
      .write_valid (write_valid[lane]),
      .write_data  (write_data),
      .drain_armed (drain_armed[lane]),
      .read_busy   (read_busy[lane]),
      .hdr_credit  (hdr_credit[lane]),
      .hdr_data    (hdr_data[32*lane +: 32]),
      .hdr_valid   (hdr_valid[lane])
    );
  end

  assign m_axis_tready = {m3_axis_tready, m2_axis_tready, m1_axis_tready, m0_axis_tready};

  // Partitions, north to south
  vsc_slice u_slice0 (
    .clk        (clk),
    .rst_n      (reset_slice_n[0]),
    .smp_data   (smp_data[127:0]),
    .smp_valid  (smp_valid[1:0]),
    .smp_last   (smp_last[0]),
    .hdr_data   (hdr_data[63:0]),
    .hdr_valid  (hdr_valid[1:0]),
    .hdr_credit (hdr_credit[1:0]),
    .lane_free  (lane_free[1:0]),
    .lane_busy  (lane_busy[1:0]),
    .vox_data   (vox_data[63:0]),
    .vox_id     (vox_id[0]),
    .vox_valid  (vox_valid[0]),
    .vox_last   (vox_last[0]),
    .vox_single (vox_single[0]),
    .vox_credit (vox_credit[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  vsc_slice u_slice1 (
    .clk        (clk),
    .rst_n      (reset_slice_n[1]),
    .smp_data   (smp_data[255:128]),
    .smp_valid  (smp_valid[3:2]),
    .smp_last   (smp_last[1]),
    .hdr_data   (hdr_data[127:64]),
    .hdr_valid  (hdr_valid[3:2]),
    .hdr_credit (hdr_credit[3:2]),
    .lane_free  (lane_free[3:2]),
    .lane_busy  (lane_busy[3:2]),
    .vox_data   (vox_data[127:64]),
    .vox_id     (vox_id[1]),
    .vox_valid  (vox_valid[1]),
    .vox_last   (vox_last[1]),
    .vox_single (vox_single[1]),
    .vox_credit (vox_credit[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  vsc_slice u_slice2 (
    .clk        (clk),
    .rst_n      (reset_slice_n[2]),
    .smp_data   (smp_data[383:256]),
    .smp_valid  (smp_valid[5:4]),
    .smp_last   (smp_last[2]),
    .hdr_data   (hdr_data[191:128]),
    .hdr_valid  (hdr_valid[5:4]),
    .hdr_credit (hdr_credit[5:4]),
    .lane_free  (lane_free[5:4]),
    .lane_busy  (lane_busy[5:4]),
    .vox_data   (vox_data[191:128]),
    .vox_id     (vox_id[2]),
    .vox_valid  (vox_valid[2]),
    .vox_last   (vox_last[2]),
    .vox_single (vox_single[2]),
    .vox_credit (vox_credit[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  vsc_slice u_slice3 (
    .clk        (clk),
    .rst_n      (reset_slice_n[3]),
    .smp_data   (smp_data[511:384]),
    .smp_valid  (smp_valid[7:6]),
    .smp_last   (smp_last[3]),
    .hdr_data   (hdr_data[255:192]),
    .hdr_valid  (hdr_valid[7:6]),
    .hdr_credit (hdr_credit[7:6]),
    .lane_free  (lane_free[7:6]),
    .lane_busy  (lane_busy[7:6]),
    .vox_data   (vox_data[255:192]),
    .vox_id     (vox_id[3]),
    .vox_valid  (vox_valid[3]),
    .vox_last   (vox_last[3]),
    .vox_single (vox_single[3]),
    .vox_credit (vox_credit[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // East strip
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    vsc_collector u_collector (
      .clk           (clk),
      .rst_n         (reset_east_n),
      .reset_sync_n  (east_sync_n),
      .scan_en       (scan_en),
      .vox_data      (vox_data[64*part +: 64]),
      .vox_id        (vox_id[part]),
      .vox_valid     (vox_valid[part]),
      .vox_last      (vox_last[part]),
      .vox_single    (vox_single[part]),
      .vox_credit    (vox_credit[part]),
      .m_axis_tdata  (m_axis_tdata[64*part +: 64]),
      .m_axis_tid    (m_axis_tid[part]),
      .m_axis_tvalid (m_axis_tvalid[part]),
      .m_axis_tlast  (m_axis_tlast[part]),
      .m_axis_tready (m_axis_tready[part]),
      .brick_done    (brick_done[part]),
      .voxel_count   (voxel_count[2*part +: 2])
    );
  end

  assign m0_axis_tdata = m_axis_tdata[63:0];
  assign m0_axis_tid = m_axis_tid[0];
  assign m0_axis_tvalid = m_axis_tvalid[0];
  assign m0_axis_tlast = m_axis_tlast[0];
  assign m1_axis_tdata = m_axis_tdata[127:64];
  assign m1_axis_tid = m_axis_tid[1];
  assign m1_axis_tvalid = m_axis_tvalid[1];
  assign m1_axis_tlast = m_axis_tlast[1];
  assign m2_axis_tdata = m_axis_tdata[191:128];
  assign m2_axis_tid = m_axis_tid[2];
  assign m2_axis_tvalid = m_axis_tvalid[2];
  assign m2_axis_tlast = m_axis_tlast[2];
  assign m3_axis_tdata = m_axis_tdata[255:192];
  assign m3_axis_tid = m_axis_tid[3];
  assign m3_axis_tvalid = m_axis_tvalid[3];
  assign m3_axis_tlast = m_axis_tlast[3];

  // Register port
  vsc_regs #(
    .PARTITIONS (PARTITIONS)
  ) u_regs (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_sync_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_ack           (reg_ack),
    .clk               (clk),
    .rst_n             (reset_west_n),
    .reset_sync_n      (core_sync_n),
    .lane_enable       (lane_enable),
    .lane_busy         (lane_busy_q),
    .lane_free         (lane_free_q),
    .short_frame       (short_frame),
    .long_frame        (long_frame),
    .brick_in          (brick_in),
    .brick_done        (brick_done),
    .voxel_count       (voxel_count)
  );

  // The top's own scan chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;

endmodule
