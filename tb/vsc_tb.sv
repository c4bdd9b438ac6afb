`timescale 1ns/1ps

// Self-checking top-level testbench of vsc_top, driven by the reference model's vectors
module vsc_tb;

  // table sizes
  localparam int MaxBeats = 32768;
  localparam int MaxBricks = 1024;
  localparam int MaxVoxels = 262144;
  localparam int MaxCycles = 262144;
  localparam int MaxRoutes = 4096;
  localparam int MaxErrors = 40;

  // block
  localparam int Lanes = 8;
  localparam int Ports = 4;
  localparam int FrameBeats = 264;
  localparam int HeaderBeats = 8;
  localparam int CoreResetCycles = 16;
  localparam int RegResetCycles = 4;
  localparam int WorkloadPasses = 3;

  // registers
  localparam logic [15:0] AddrId = 16'h0000;
  localparam logic [15:0] AddrCtrl = 16'h0004;
  localparam logic [15:0] AddrStatus = 16'h0008;
  localparam logic [15:0] AddrBricksIn = 16'h000C;
  localparam logic [15:0] AddrBricksDone = 16'h0010;
  localparam logic [15:0] AddrVoxelsOut = 16'h0014;
  localparam logic [31:0] IdValue = 32'h5653_4301;
  localparam logic [31:0] StatusIdle = 32'h00FF_0000;

  // brick states
  localparam int Unsent = 0;
  localparam int Pending = 1;
  localparam int Done = 2;
  localparam int Lost = 3;

  // frame kinds
  localparam int FrameGood = 0;
  localparam int FrameShort = 1;
  localparam int FrameLong = 2;

  // east ready modes
  localparam int ReadyHigh = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyLow = 2;
  localparam int ReadyPorts = 3;

  // ---------------------------------------------------------------------------
  // Settings

  string test_name = "";
  int seed = 1;
  real clk_period_ns = 0.6896;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 3.137;
  real drive_delay_ns = 0.138;
  real reg_drive_delay_ns = 2.0;
  int watchdog_cycles = 100000;
  int unsigned random_main = 32'h1;
  int unsigned random_east = 32'h2;
  int unsigned random_west = 32'h3;

  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    x = x * 32'h2545_F491;
    x = x ^ (x >> 15);
    if (x == 0)
      x = 32'h1234_5678;
    return x;
  endfunction

  bit settings_read = 1'b0;

  function automatic void read_settings();
    if (settings_read)
      return;
    settings_read = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    drive_delay_ns = 0.2 * clk_period_ns;
    random_main = mix(seed + 101);
    random_east = mix(seed + 202);
    random_west = mix(seed + 303);
    // reset runs take a seeded reg_clk phase, the others an odd fixed one
    if (test_name.len() >= 5 && (test_name.substr(0, 4) == "reset" || test_name == "restart"))
      reg_phase_ns = 1.013 + real'(mix(seed + 404) % 8000) / 1000.0;
    else
      reg_phase_ns = 3.137;
  endfunction

  // xorshift, one state per stream so that the streams do not disturb each other
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin : core_clock
    real edge_ns;
    read_settings();
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + clk_period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
    end
  end

  initial begin : register_clock
    real edge_ns;
    read_settings();
    edge_ns = reg_phase_ns;
    forever begin
      #(edge_ns - $realtime);
      reg_clk = ~reg_clk;
      edge_ns = edge_ns + reg_period_ns / 2.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design

  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] east_data [Ports];
  wire [Ports-1:0] east_id;
  wire [Ports-1:0] east_valid;
  wire [Ports-1:0] east_last;
  logic [Ports-1:0] east_ready = '1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  wire reg_ack;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  vsc_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m0_axis_tdata (east_data[0]),
    .m0_axis_tid (east_id[0]),
    .m0_axis_tvalid (east_valid[0]),
    .m0_axis_tlast (east_last[0]),
    .m0_axis_tready (east_ready[0]),
    .m1_axis_tdata (east_data[1]),
    .m1_axis_tid (east_id[1]),
    .m1_axis_tvalid (east_valid[1]),
    .m1_axis_tlast (east_last[1]),
    .m1_axis_tready (east_ready[1]),
    .m2_axis_tdata (east_data[2]),
    .m2_axis_tid (east_id[2]),
    .m2_axis_tvalid (east_valid[2]),
    .m2_axis_tlast (east_last[2]),
    .m2_axis_tready (east_ready[2]),
    .m3_axis_tdata (east_data[3]),
    .m3_axis_tid (east_id[3]),
    .m3_axis_tvalid (east_valid[3]),
    .m3_axis_tlast (east_last[3]),
    .m3_axis_tready (east_ready[3]),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack (reg_ack),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Errors and the end of a run

  int cycle = 0;
  int error_count = 0;
  bit checks_on = 1'b0;
  bit reg_checks_on = 1'b0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MaxErrors)
      $display("BENCH ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // One of two texts; a conditional of string literals would be padded to the longer one
  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  // A stated case prints what it checked and whether it held
  int cases_passed = 0;
  int cases_failed = 0;

  function automatic void case_end(input string label, input int errors_before, input string checked);
    if (error_count == errors_before) begin
      cases_passed = cases_passed + 1;
      $display("BENCH CASE %s: passed, %s", label, checked);
    end else begin
      cases_failed = cases_failed + 1;
      $display("BENCH CASE %s: FAILED with %0d errors, %s", label, error_count - errors_before, checked);
    end
  endfunction

  task automatic finish_run();
    string counts;
    counts = "";
    for (int l = 0; l < Lanes; l++)
      counts = {counts, $sformatf(" %0d", lane_bricks[l])};
    $display("BENCH NOTE bricks converted on lanes 0 to 7:%s", counts);
    $display("BENCH NOTE %0d cycles, %0d voxels out, %0d core resets, %0d register resets", cycle, voxels_total, core_resets, reg_resets);
    if (cases_passed + cases_failed > 0)
      $display("BENCH NOTE %0d stated cases passed, %0d failed", cases_passed, cases_failed);
    if (error_count > MaxErrors)
      $display("BENCH NOTE %0d errors in all, the first %0d shown", error_count, MaxErrors);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Vectors

  logic [128:0] input_beats [MaxBeats];
  logic [31:0] meta_words [8];
  logic [31:0] brick_words [4*MaxBricks];
  logic [15:0] voxel_words [MaxVoxels];

  int case_beats = 0;
  int case_bricks = 0;
  int case_voxels = 0;
  int case_out_beats = 0;
  logic [1:0] case_status = 2'b00;
  int case_empty = 0;

  int frame_count = 0;
  int frame_start [MaxBricks];
  int frame_length [MaxBricks];
  int frame_kind [MaxBricks];
  int brick_tag [MaxBricks];
  int brick_voxels [MaxBricks];
  int brick_offset [MaxBricks];
  int brick_beats [MaxBricks];
  int tag_brick [65536];

  // A twin is a second copy of a brick of the case, sent with the same tag
  int brick_count = 0;
  int brick_twin [MaxBricks];

  // The frames as the deframer sees them, so that brick b belongs to frame b
  function automatic void split_frames();
    int position;
    int count;
    int kind;
    position = 0;
    frame_count = 0;
    while (position < case_beats && frame_count < MaxBricks) begin
      frame_start[frame_count] = position;
      count = 0;
      kind = FrameGood;
      forever begin
        count = count + 1;
        position = position + 1;
        if (input_beats[position-1][128]) begin
          if (count < FrameBeats)
            kind = FrameShort;
          break;
        end
        if (count == FrameBeats) begin
          kind = FrameLong;
          while (position < case_beats) begin
            position = position + 1;
            count = count + 1;
            if (input_beats[position-1][128])
              break;
          end
          break;
        end
        if (position >= case_beats)
          break;
      end
      frame_length[frame_count] = count;
      frame_kind[frame_count] = kind;
      frame_count = frame_count + 1;
    end
  endfunction

  task automatic load_case(input string name);
    string base;
    int total;
    logic [31:0] header_word;
    int size_product;
    base = {"tests/cases/", name};
    for (int i = 0; i < 8; i++)
      meta_words[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".meta.hex"}, meta_words, 0, 5);
    case_beats = int'(meta_words[0]);
    case_bricks = int'(meta_words[1]);
    case_voxels = int'(meta_words[2]);
    case_out_beats = int'(meta_words[3]);
    case_status = meta_words[4][1:0];
    case_empty = int'(meta_words[5]);
    if (meta_words[5] === 32'hFFFF_FFFF || case_beats <= 0 || case_bricks <= 0) begin
      fail({"cannot read the vectors of case ", name});
      finish_run();
    end
    if (case_beats > MaxBeats || case_bricks > MaxBricks || case_voxels > MaxVoxels) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
      finish_run();
    end
    $readmemh({base, ".in.hex"}, input_beats, 0, case_beats - 1);
    $readmemh({base, ".bricks.hex"}, brick_words, 0, 4 * case_bricks - 1);
    if (case_voxels > 0)
      $readmemh({base, ".vox.hex"}, voxel_words, 0, case_voxels - 1);

    // brick table
    for (int t = 0; t < 65536; t++)
      tag_brick[t] = -1;
    brick_count = case_bricks;
    total = 0;
    for (int b = 0; b < case_bricks; b++) begin
      brick_twin[b] = -1;
      brick_tag[b] = int'(brick_words[4*b][15:0]);
      brick_voxels[b] = int'(brick_words[4*b+1]);
      brick_offset[b] = int'(brick_words[4*b+2]);
      brick_beats[b] = int'(brick_words[4*b+3]);
      if (tag_brick[brick_tag[b]] >= 0)
        fail($sformatf("case %s: tag 0x%04h is not unique", name, brick_tag[b]));
      tag_brick[brick_tag[b]] = b;
      if (brick_beats[b] != (brick_voxels[b] + 1) / 2)
        fail($sformatf("case %s: brick %0d has %0d voxels in %0d beats", name, b, brick_voxels[b], brick_beats[b]));
      if (brick_offset[b] != total)
        fail($sformatf("case %s: brick %0d voxel offset %0d, expected %0d", name, b, brick_offset[b], total));
      total = total + brick_voxels[b];
    end
    if (total != case_voxels)
      fail($sformatf("case %s: bricks hold %0d voxels, meta says %0d", name, total, case_voxels));

    // frames against bricks
    split_frames();
    if (frame_count != case_bricks)
      fail($sformatf("case %s: %0d frames in the input, %0d bricks expected", name, frame_count, case_bricks));
    for (int f = 0; f < frame_count && f < case_bricks; f++) begin
      header_word = input_beats[frame_start[f]][31:0];
      if (int'(header_word[15:0]) != brick_tag[f])
        fail($sformatf("case %s: frame %0d carries tag 0x%04h, brick %0d has 0x%04h", name, f, header_word[15:0], f, brick_tag[f]));
      size_product = int'(header_word[20:16]) * int'(header_word[25:21]) * int'(header_word[30:26]);
      if (frame_length[f] >= HeaderBeats && frame_kind[f] != FrameShort && size_product != brick_voxels[f])
        fail($sformatf("case %s: frame %0d box holds %0d voxels, brick has %0d", name, f, size_product, brick_voxels[f]));
    end
    $display("BENCH NOTE case %s: %0d input beats, %0d bricks (%0d empty), %0d voxels in %0d beats",
             name, case_beats, case_bricks, case_empty, case_voxels, case_out_beats);
  endtask

  // ---------------------------------------------------------------------------
  // Scoreboard

  int brick_state [MaxBricks];
  int brick_next [MaxBricks];
  int brick_port [MaxBricks];
  int brick_tid [MaxBricks];
  int brick_route [MaxBricks];
  int brick_last_sample [MaxBricks];
  int brick_first_valid [MaxBricks];
  int brick_first_beat [MaxBricks];
  int brick_last_beat [MaxBricks];
  bit brick_at_release [MaxBricks];

  int route_count = 0;
  int route_brick [MaxRoutes];
  int route_cycle [MaxRoutes];
  int route_offer [MaxRoutes];
  int route_epoch [MaxRoutes];
  int route_lane [MaxRoutes];
  int route_end [MaxRoutes];
  logic [7:0] route_mask [MaxRoutes];
  bit route_unsure [MaxRoutes];
  logic [7:0] route_either [MaxRoutes];
  int route_steer [MaxRoutes];

  int lane_open [Lanes];
  int lane_last_route [Lanes];
  int lane_first_beat [Lanes];
  int lane_final_beat [Lanes];
  int lane_bricks [Lanes];

  // rst_n as the last clk edge saw it
  bit core_reset_at_edge = 1'b0;

  // frames whose first beat was offered in the first clk cycle after a core reset
  int release_offers = 0;
  int release_done = 0;
  int release_lost = 0;
  int release_brick = -1;
  realtime frame_end_time = 0;
  bit sending = 1'b0;

  int epoch = 0;
  int epoch_release [64];
  int pending_count = 0;
  int progress = 0;
  int frames_epoch = 0;
  int bricks_done_epoch = 0;
  int voxels_epoch = 0;
  int voxels_total = 0;
  int cumulative_voxels [MaxCycles];
  logic [7:0] lane_mask = 8'hFF;
  bit lane_mask_unsure = 1'b0;
  logic [7:0] lane_mask_either = 8'h00;
  bit check_no_stall = 1'b0;
  int stalls_seen = 0;
  int first_stall = -1;

  initial begin
    for (int b = 0; b < MaxBricks; b++) begin
      brick_state[b] = Unsent;
      brick_next[b] = 0;
      brick_route[b] = -1;
      brick_first_valid[b] = -1;
      brick_last_sample[b] = -1;
      brick_at_release[b] = 1'b0;
    end
    for (int l = 0; l < Lanes; l++) begin
      lane_open[l] = -1;
      lane_last_route[l] = -1;
      lane_first_beat[l] = -1;
      lane_final_beat[l] = -1;
      lane_bricks[l] = 0;
    end
    for (int e = 0; e < 64; e++)
      epoch_release[e] = 0;
  end

  function automatic string brick_name(input int b);
    return $sformatf("brick %0d (tag 0x%04h)", b, brick_tag[b]);
  endfunction

  // A copy of brick b under the same tag, sent from the same beats
  function automatic int make_twin(input int b);
    int n;
    n = brick_count;
    if (n >= MaxBricks) begin
      fail("no room for another copy of a brick");
      return b;
    end
    brick_count = brick_count + 1;
    brick_tag[n] = brick_tag[b];
    brick_voxels[n] = brick_voxels[b];
    brick_offset[n] = brick_offset[b];
    brick_beats[n] = brick_beats[b];
    frame_start[n] = frame_start[b];
    frame_length[n] = frame_length[b];
    frame_kind[n] = frame_kind[b];
    brick_state[n] = Unsent;
    brick_route[n] = -1;
    brick_twin[n] = brick_twin[b];
    brick_twin[b] = n;
    return n;
  endfunction

  // The brick that a beat of this tag on this lane belongs to: the one open on the lane,
  // else the copy steered to the lane, else the earliest routed copy not yet begun
  function automatic int find_brick(input int tag, input int lane);
    int b;
    int found;
    b = tag_brick[tag];
    if (b < 0 || brick_twin[b] < 0)
      return b;
    if (lane_open[lane] >= 0 && brick_tag[lane_open[lane]] == tag)
      return lane_open[lane];
    found = -1;
    for (int c = b; c >= 0; c = brick_twin[c]) begin
      if (brick_state[c] != Pending || brick_next[c] != 0)
        continue;
      if (brick_route[c] >= 0 && brick_route[c] < MaxRoutes && route_steer[brick_route[c]] == lane)
        return c;
      if (found < 0 || brick_route[c] < brick_route[found])
        found = c;
    end
    return (found >= 0) ? found : b;
  endfunction

  // Every brick in flight is lost at a core reset
  function automatic void lose_bricks();
    for (int b = 0; b < brick_count; b++) begin
      if (brick_state[b] == Pending) begin
        brick_state[b] = Lost;
        pending_count = pending_count - 1;
        if (brick_at_release[b])
          release_lost = release_lost + 1;
      end
    end
    for (int l = 0; l < Lanes; l++) begin
      lane_open[l] = -1;
      lane_last_route[l] = -1;
    end
    epoch = epoch + 1;
    frames_epoch = 0;
    bricks_done_epoch = 0;
    voxels_epoch = 0;
    lane_mask = 8'hFF;
  endfunction

  // ---------------------------------------------------------------------------
  // West port (the DMA)

  int drive_frame = -1;
  int drive_beat = 0;
  int drive_offer = 0;
  int west_accepted = 0;
  int frame_accepted = 0;
  int frames_begun = 0;
  int west_gap_percent = 0;
  int west_gap_longest = 1;
  int core_resets = 0;
  int edges_since_release = 1000;
  bit release_pending = 1'b0;
  int release_cycle = 0;

  always @(posedge clk)
    core_reset_at_edge = (rst_n !== 1'b1);

  function automatic void west_accept();
    int f;
    int k;
    int n;
    west_accepted = west_accepted + 1;
    frame_accepted = frame_accepted + 1;
    progress = progress + 1;
    f = drive_frame;
    k = drive_beat;
    if (f < 0)
      return;

    // routing at the first header beat
    if (k == 0) begin
      n = -1;
      if (route_count < MaxRoutes) begin
        n = route_count;
        route_count = route_count + 1;
        route_brick[n] = f;
        route_cycle[n] = cycle;
        route_offer[n] = drive_offer;
        route_epoch[n] = epoch;
        route_lane[n] = -1;
        route_end[n] = -1;
        route_mask[n] = lane_mask;
        route_unsure[n] = lane_mask_unsure;
        route_either[n] = lane_mask_unsure ? lane_mask_either : 8'h00;
        route_steer[n] = -1;
      end
      if (brick_state[f] == Pending)
        pending_count = pending_count - 1;
      brick_route[f] = n;
      brick_next[f] = 0;
      brick_first_valid[f] = -1;
      brick_first_beat[f] = -1;
      brick_last_beat[f] = -1;
      brick_last_sample[f] = -1;
      frames_epoch = frames_epoch + 1;
      if (brick_voxels[f] == 0) begin
        brick_state[f] = Done;
        if (brick_at_release[f])
          release_done = release_done + 1;
      end else begin
        brick_state[f] = Pending;
        pending_count = pending_count + 1;
      end
    end

    if (k == frame_length[f] - 1)
      frame_end_time = $realtime;

    // last sample beat, and the release of an empty brick
    if (k == FrameBeats - 1 || (k == frame_length[f] - 1 && frame_kind[f] == FrameShort))
      brick_last_sample[f] = cycle;
    if (k == frame_length[f] - 1 && brick_voxels[f] == 0 && brick_route[f] >= 0 && brick_route[f] < MaxRoutes)
      route_end[brick_route[f]] = cycle + (frame_kind[f] == FrameShort ? FrameBeats - k : 0);
  endfunction

  function automatic void west_stall();
    if (drive_frame < 0)
      return;
    if (first_stall < 0 && west_accepted > 0)
      first_stall = cycle;
    if (check_no_stall) begin
      stalls_seen = stalls_seen + 1;
      if (stalls_seen <= 3)
        fail($sformatf("s_axis_tready low at beat %0d of frame %0d, the stream must not stall in this run", drive_beat, drive_frame));
    end else if (drive_beat > 0 && drive_beat < FrameBeats) begin
      stalls_seen = stalls_seen + 1;
      if (stalls_seen <= 3)
        fail($sformatf("s_axis_tready low inside a frame, at beat %0d of frame %0d", drive_beat, drive_frame));
    end
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin
      if (rst_n !== 1'b1) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready high while rst_n is asserted");
      end else if ($isunknown(s_axis_tready)) begin
        fail("s_axis_tready unknown");
      end else begin
        if (edges_since_release < 2 && s_axis_tready)
          fail($sformatf("s_axis_tready high %0d cycles after the release of rst_n, inside the synchronizer", edges_since_release));
        if (release_pending && s_axis_tvalid) begin
          if (s_axis_tready || drive_offer > release_cycle + 1)
            release_pending = 1'b0;
          else if (cycle > release_cycle + 32) begin
            fail($sformatf("s_axis_tready still low %0d cycles after the release of rst_n, with a beat offered since", cycle - release_cycle + 1));
            release_pending = 1'b0;
          end
        end
        if (s_axis_tvalid && s_axis_tready)
          west_accept();
        else if (s_axis_tvalid)
          west_stall();
      end
    end
    if (rst_n === 1'b1 && edges_since_release < 1000)
      edges_since_release = edges_since_release + 1;
  end

  // Sends one frame and holds each beat until it is taken. A core reset abandons the frame.
  task automatic send_frame(input int f, output bit abandoned);
    int resets_before;
    int accepted_before;
    int gap;
    abandoned = 1'b0;

    // a tag is never twice in flight
    if (brick_state[f] == Pending)
      wait (brick_state[f] != Pending);
    if (rst_n !== 1'b1)
      wait (rst_n === 1'b1);
    resets_before = core_resets;
    frames_begun = frames_begun + 1;
    frame_accepted = 0;
    for (int k = 0; k < frame_length[f]; k++) begin
      if (west_gap_percent > 0 && chance(random_west, west_gap_percent)) begin
        s_axis_tvalid = 1'b0;
        gap = pick(random_west, 1, west_gap_longest);
        repeat (gap) begin
          @(posedge clk);
          #(drive_delay_ns);
        end
        if (core_resets != resets_before) begin
          drive_frame = -1;
          abandoned = 1'b1;
          return;
        end
      end
      drive_frame = f;
      drive_beat = k;
      drive_offer = cycle;
      // a first beat offered in the first clk cycle after a core reset ends
      if (k == 0) begin
        brick_at_release[f] = checks_on && (rst_n === 1'b1) && core_reset_at_edge;
        if (brick_at_release[f]) begin
          release_offers = release_offers + 1;
          release_brick = f;
        end
      end
      s_axis_tdata = input_beats[frame_start[f] + k][127:0];
      s_axis_tlast = input_beats[frame_start[f] + k][128];
      s_axis_tvalid = 1'b1;
      accepted_before = west_accepted;
      do begin
        @(posedge clk);
        #(drive_delay_ns);
        if (core_resets != resets_before) begin
          s_axis_tvalid = 1'b0;
          drive_frame = -1;
          abandoned = 1'b1;
          return;
        end
      end while (west_accepted == accepted_before);
    end
    s_axis_tvalid = 1'b0;
    drive_frame = -1;
  endtask

  task automatic send_frames(input int first, input int count);
    bit abandoned;
    for (int f = first; f < first + count; f++)
      send_frame(f, abandoned);
  endtask

  // ---------------------------------------------------------------------------
  // East ports

  int east_mode = ReadyHigh;
  int port_last_tid [Ports] = '{-1, -1, -1, -1};
  bit east_stepping [Ports] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int east_wait [Ports] = '{0, 0, 0, 0};
  int tid_switches = 0;
  logic [Ports-1:0] east_ports = '1;
  int east_percent [Ports];
  int east_pause [Ports];
  bit east_hold [Ports];
  logic [63:0] east_hold_data [Ports];
  logic east_hold_id [Ports];
  logic east_hold_last [Ports];

  initial begin
    for (int p = 0; p < Ports; p++) begin
      east_percent[p] = 100;
      east_pause[p] = 0;
      east_hold[p] = 1'b0;
    end
  end

  always @(posedge clk) begin
    #(drive_delay_ns);
    for (int p = 0; p < Ports; p++) begin
      if (east_stepping[p]) begin
        if (east_wait[p] > 0) begin
          east_wait[p] = east_wait[p] - 1;
          east_ready[p] = 1'b0;
        end else begin
          east_ready[p] = 1'b1;
        end
      end else if (east_mode == ReadyHigh) begin
        east_ready[p] = 1'b1;
      end else if (east_mode == ReadyLow) begin
        east_ready[p] = 1'b0;
      end else if (east_mode == ReadyRandom) begin
        if (east_pause[p] > 0) begin
          east_pause[p] = east_pause[p] - 1;
          east_ready[p] = 1'b0;
        end else if (chance(random_east, 1)) begin
          east_pause[p] = pick(random_east, 10, 150);
          east_ready[p] = 1'b0;
        end else begin
          east_ready[p] = chance(random_east, east_percent[p]);
        end
      end else begin
        east_ready[p] = east_ports[p];
      end
    end
  end

  function automatic void note_valid(input int p);
    int b;
    b = tag_brick[int'(east_data[p][63:48])];
    if (b >= 0 && brick_state[b] == Pending && brick_next[b] == 0 && brick_first_valid[b] < 0)
      brick_first_valid[b] = cycle;
  endfunction

  // Checks one east beat against the vectors and returns its voxel count
  function automatic int east_beat(input int p);
    logic [63:0] data;
    int tid;
    int lane;
    int tag;
    int index;
    int b;
    int n;
    int route;
    int voxel_index;
    logic [15:0] expected_low;
    logic [15:0] expected_high;
    bit expected_last;
    int count;
    string where;
    data = east_data[p];
    tid = int'(east_id[p]);
    lane = 2 * p + tid;
    tag = int'(data[63:48]);
    index = int'(data[47:32]);
    b = find_brick(tag, lane);
    where = $sformatf("m%0d tid %0d tag 0x%04h beat %0d", p, tid, tag, index);
    progress = progress + 1;
    if (b < 0) begin
      fail({where, ": unknown tag"});
      return 2;
    end
    if (brick_state[b] != Pending) begin
      case (brick_state[b])
        Unsent: fail({where, ": beat of a brick that was not sent"});
        Done: fail({where, ": beat after the brick was complete"});
        default: fail({where, ": beat of a brick lost at a core reset"});
      endcase
      return 2;
    end
    n = brick_next[b];
    route = brick_route[b];

    // first beat fixes the lane
    if (n == 0) begin
      if (lane_open[lane] >= 0)
        fail($sformatf("%s: %s starts on lane %0d before %s is complete", where, brick_name(b), lane, brick_name(lane_open[lane])));
      if (route < lane_last_route[lane])
        fail($sformatf("%s: %s leaves lane %0d after a brick routed later", where, brick_name(b), lane));
      brick_port[b] = p;
      brick_tid[b] = tid;
      brick_first_beat[b] = cycle;
      lane_open[lane] = b;
      lane_last_route[lane] = route;
      lane_bricks[lane] = lane_bricks[lane] + 1;
      if (lane_first_beat[lane] < 0)
        lane_first_beat[lane] = cycle;
      if (route >= 0 && route < MaxRoutes)
        route_lane[route] = lane;
    end else if (p != brick_port[b] || tid != brick_tid[b]) begin
      fail($sformatf("%s: %s began on m%0d tid %0d", where, brick_name(b), brick_port[b], brick_tid[b]));
    end

    if (index != n)
      fail($sformatf("%s: beat index %0d, expected %0d", where, index, n));
    if (port_last_tid[p] >= 0 && port_last_tid[p] != tid && lane_open[2 * p + port_last_tid[p]] >= 0)
      tid_switches = tid_switches + 1;
    port_last_tid[p] = tid;
    voxel_index = brick_offset[b] + 2 * n;
    expected_low = voxel_words[voxel_index];
    expected_high = (2 * n + 1 < brick_voxels[b]) ? voxel_words[voxel_index + 1] : 16'h0000;
    if (data[15:0] !== expected_low || data[31:16] !== expected_high)
      fail($sformatf("%s: voxels %0d and %0d are 0x%04h 0x%04h, expected 0x%04h 0x%04h",
                     where, 2 * n, 2 * n + 1, data[15:0], data[31:16], expected_low, expected_high));
    expected_last = (n == brick_beats[b] - 1);
    if (east_last[p] !== expected_last)
      fail($sformatf("%s: tlast %0b, expected %0b (brick has %0d beats)", where, east_last[p], expected_last, brick_beats[b]));
    count = (2 * n + 1 < brick_voxels[b]) ? 2 : 1;
    voxels_epoch = voxels_epoch + count;
    brick_next[b] = n + 1;

    // brick complete
    if (n + 1 == brick_beats[b]) begin
      brick_state[b] = Done;
      if (brick_at_release[b])
        release_done = release_done + 1;
      brick_last_beat[b] = cycle;
      pending_count = pending_count - 1;
      lane_open[lane] = -1;
      lane_final_beat[lane] = cycle;
      bricks_done_epoch = bricks_done_epoch + 1;
      if (route >= 0 && route < MaxRoutes)
        route_end[route] = cycle;
    end
    return count;
  endfunction

  always @(posedge clk) begin
    int voxels_now;
    voxels_now = 0;
    if (checks_on) begin
      for (int p = 0; p < Ports; p++) begin
        if (rst_n !== 1'b1) begin
          if (east_valid[p] !== 1'b0)
            fail($sformatf("m%0d_axis_tvalid high while rst_n is asserted", p));
          east_hold[p] = 1'b0;
        end else if ($isunknown(east_valid[p])) begin
          fail($sformatf("m%0d_axis_tvalid unknown", p));
        end else begin
          if (east_hold[p]) begin
            if (!east_valid[p])
              fail($sformatf("m%0d_axis_tvalid fell without a handshake", p));
            else if (east_data[p] !== east_hold_data[p] || east_id[p] !== east_hold_id[p] || east_last[p] !== east_hold_last[p])
              fail($sformatf("m%0d tdata, tid or tlast changed while tvalid was held (0x%016h to 0x%016h)", p, east_hold_data[p], east_data[p]));
          end
          if (east_valid[p]) begin
            if ($isunknown(east_data[p]) || $isunknown(east_id[p]) || $isunknown(east_last[p]))
              fail($sformatf("m%0d beat with unknown bits", p));
            note_valid(p);
            if (east_ready[p]) begin
              voxels_now = voxels_now + east_beat(p);
              if (east_stepping[p])
                east_wait[p] = pick(random_east, 16, 17);
            end
          end
          east_hold[p] = east_valid[p] && !east_ready[p];
          east_hold_data[p] = east_data[p];
          east_hold_id[p] = east_id[p];
          east_hold_last[p] = east_last[p];
        end
      end
    end
    voxels_total = voxels_total + voxels_now;
    if (cycle < MaxCycles)
      cumulative_voxels[cycle] = voxels_total;
  end

  // ---------------------------------------------------------------------------
  // Resets

  int resets_with_ready = 0;
  int resets_with_valid = 0;
  int reg_resets = 0;
  int reg_resets_with_ack = 0;

  // set where the bench releases reg_rst_n, ahead of any access that starts at the same time
  realtime reg_release_time = 0;

  always @(negedge rst_n) begin
    core_resets = core_resets + 1;
    lose_bricks();
    for (int p = 0; p < Ports; p++)
      east_hold[p] = 1'b0;
    #0.001;
    if (checks_on) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready did not fall at once when rst_n was asserted");
      for (int p = 0; p < Ports; p++)
        if (east_valid[p] !== 1'b0)
          fail($sformatf("m%0d_axis_tvalid did not fall at once when rst_n was asserted", p));
    end
  end

  always @(posedge rst_n) begin
    edges_since_release = 0;
    release_pending = checks_on;
    release_cycle = cycle;
    if (epoch < 64)
      epoch_release[epoch] = cycle;
  end

  always @(negedge reg_rst_n) begin
    reg_resets = reg_resets + 1;
    #0.001;
    if (reg_checks_on) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack did not fall at once when reg_rst_n was asserted");
    end
  end

  // Asserts rst_n between clock edges for the given number of rising edges
  task automatic core_reset(input int edges);
    real fraction;
    fraction = 0.25 + real'(pick(random_main, 0, 50)) / 100.0;
    #(fraction * clk_period_ns);
    core_reset_now(edges);
  endtask

  task automatic core_reset_now(input int edges);
    if (s_axis_tready === 1'b1)
      resets_with_ready = resets_with_ready + 1;
    if (east_valid !== '0)
      resets_with_valid = resets_with_valid + 1;
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(input int edges);
    real fraction;
    fraction = 0.1 + real'(pick(random_main, 0, 70)) / 100.0;
    #(fraction * reg_period_ns);
    register_reset_now(edges);
  endtask

  task automatic register_reset_now(input int edges);
    if (reg_ack === 1'b1)
      reg_resets_with_ack = reg_resets_with_ack + 1;
    reg_rst_n = 1'b0;
    repeat (edges) @(posedge reg_clk);
    #(reg_drive_delay_ns);
    reg_rst_n = 1'b1;
    reg_release_time = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // Register port (four-phase request and acknowledge on reg_clk)

  bit reg_ack_seen = 1'b0;
  bit forbid_ack_in_reset = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  logic reg_ack_last = 1'b0;
  logic reg_req_last = 1'b0;
  int reg_timeout = 600;
  int ack_wait_last = -1;
  realtime ack_time_last = 0;
  int port_ack_wait = -1;

  realtime reg_edge_time = 0;

  always @(posedge reg_clk)
    reg_edge_time = $realtime;

  always @(posedge reg_clk) begin
    reg_ack_seen = (reg_ack === 1'b1);
    reg_rdata_seen = reg_rdata;
    if (reg_checks_on) begin
      if (reg_rst_n !== 1'b1) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack high while reg_rst_n is asserted");
      end else if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end else begin
        if (reg_ack && !reg_ack_last && !reg_req_last)
          fail("reg_ack rose without a request");
        if (!reg_ack && reg_ack_last && reg_req_last)
          fail("reg_ack fell while reg_req was high");
        if (forbid_ack_in_reset && reg_ack && rst_n !== 1'b1)
          fail("reg_ack for an access that arrived during the core reset, before the reset ended");
      end
    end
    reg_ack_last = (reg_ack === 1'b1);
    reg_req_last = reg_req;
  end

  // One access. With at_once the request rises now rather than after the next reg_clk edge.
  // A reg_rst_n during the access abandons it (completed stays 0).
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input bit at_once, output logic [31:0] read_data, output bit completed);
    int resets_before;
    int core_resets_before;
    int waited;
    bit timed;
    realtime started;
    completed = 1'b0;
    read_data = '0;
    if (!at_once) begin
      @(posedge reg_clk);
      #(reg_drive_delay_ns);
    end
    resets_before = reg_resets;
    core_resets_before = core_resets;
    started = $realtime;
    // the limit of 8 reg_clk cycles holds with clk at its functional period
    timed = (clk_period_ns < 0.75) && (rst_n === 1'b1) && (reg_rst_n === 1'b1) && (started - reg_release_time > 5.0 * reg_period_ns);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #(reg_drive_delay_ns);
      if (reg_resets != resets_before) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack_seen) begin
        ack_wait_last = waited;
        ack_time_last = $realtime;
        break;
      end
      waited = waited + 1;
      if (waited > reg_timeout) begin
        fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    if (timed && core_resets == core_resets_before && rst_n === 1'b1 && reg_release_time < started && waited > 8)
      fail($sformatf("reg_ack rose %0d reg_clk cycles after the request for 0x%04h, the limit is 8", waited, address));
    read_data = reg_rdata_seen;
    if (!write && $isunknown(read_data))
      fail($sformatf("reg_rdata unknown for the read of 0x%04h", address));
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #(reg_drive_delay_ns);
      if (reg_resets != resets_before)
        break;
      if (!reg_ack_seen) begin
        if (timed && core_resets == core_resets_before && rst_n === 1'b1 && reg_release_time < started && waited > 8)
          fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req for 0x%04h, the limit is 8", waited, address));
        break;
      end
      waited = waited + 1;
      if (waited > reg_timeout) begin
        fail($sformatf("reg_ack stuck high after the access of 0x%04h", address));
        break;
      end
    end
    completed = 1'b1;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit completed;
    reg_access(1'b0, address, 32'h0, 1'b0, value, completed);
    if (!completed)
      fail($sformatf("the read of 0x%04h did not complete", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    if (address == AddrCtrl) begin
      lane_mask_unsure = 1'b1;
      lane_mask_either = lane_mask | value[7:0];
    end
    reg_access(1'b1, address, value, 1'b0, unused, completed);
    if (!completed)
      fail($sformatf("the write of 0x%04h did not complete", address));
    if (address == AddrCtrl) begin
      lane_mask = value[7:0];
      lane_mask_unsure = 1'b0;
      lane_mask_either = 8'h00;
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string label);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", label, address, value, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(drive_delay_ns);
  endtask

  // Waits until every brick sent is complete, failing after quiet cycles without progress
  task automatic wait_bricks(input int quiet_limit);
    int seen;
    int quiet;
    seen = progress;
    quiet = 0;
    while (pending_count > 0) begin
      @(posedge clk);
      #(drive_delay_ns);
      if (progress != seen) begin
        seen = progress;
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
      if (quiet > quiet_limit) begin
        for (int b = 0; b < brick_count; b++)
          if (brick_state[b] == Pending)
            fail($sformatf("%s never completed: %0d of %0d beats seen", brick_name(b), brick_next[b], brick_beats[b]));
        break;
      end
    end
    // extra beats after the last brick are errors too
    cycles(64);
  endtask

  task automatic wait_brick(input int b, input int quiet_limit);
    int seen;
    int quiet;
    seen = progress;
    quiet = 0;
    while (brick_state[b] == Pending) begin
      @(posedge clk);
      #(drive_delay_ns);
      if (progress != seen) begin
        seen = progress;
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
      if (quiet > quiet_limit) begin
        fail($sformatf("%s never completed: %0d of %0d beats seen", brick_name(b), brick_next[b], brick_beats[b]));
        break;
      end
    end
  endtask

  // Power-up reset of both domains, then the run's checks start
  task automatic power_up(input int core_edges, input int reg_edges);
    #1.0;
    fork
      begin
        rst_n = 1'b0;
        #0.001;
        checks_on = 1'b1;
        repeat (core_edges) @(posedge clk);
        #(drive_delay_ns);
        rst_n = 1'b1;
      end
      begin
        reg_rst_n = 1'b0;
        #0.001;
        reg_checks_on = 1'b1;
        repeat (reg_edges) @(posedge reg_clk);
        #(reg_drive_delay_ns);
        reg_rst_n = 1'b1;
        reg_release_time = $realtime;
      end
    join
    cycles(4);
  endtask

  // Counters and status against the traffic seen since the last core reset
  task automatic check_counters(input logic [1:0] status_bits, input string label);
    reg_expect(AddrBricksIn, 32'hFFFF_FFFF, frames_epoch, {label, " BRICKS_IN"});
    reg_expect(AddrBricksDone, 32'hFFFF_FFFF, bricks_done_epoch, {label, " BRICKS_DONE"});
    reg_expect(AddrVoxelsOut, 32'hFFFF_FFFF, voxels_epoch, {label, " VOXELS_OUT"});
    reg_expect(AddrStatus, 32'hFFFF_FFFF, StatusIdle | {30'h0, status_bits}, {label, " STATUS"});
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, {24'h0, lane_mask}, {label, " CTRL"});
  endtask

  // ---------------------------------------------------------------------------
  // Routing check, after the run
  //
  // A routed brick is held by its lane from its routing until its last beat leaves, give or take
  // route_margin cycles for the lane's pipeline and the round trip of lane_free and lane_busy.
  // Only where that window leaves no doubt is the router's choice (lowest enabled idle lane,
  // else lowest enabled lane holding fewer than two bricks) held against it.

  bit route_check_on = 1'b0;
  int route_margin = 48;
  int routes_checked = 0;

  function automatic void lane_holds(input int n, input int at, output int held_low [Lanes], output int held_high [Lanes]);
    int finish;
    bit surely;
    bit maybe;
    for (int l = 0; l < Lanes; l++) begin
      held_low[l] = 0;
      held_high[l] = 0;
    end
    for (int m = 0; m < n; m++) begin
      if (route_epoch[m] != route_epoch[n])
        continue;
      finish = route_end[m];
      surely = (finish < 0) || (finish - route_margin > at);
      maybe = surely || (finish + route_margin >= at);
      if (route_lane[m] >= 0) begin
        held_low[route_lane[m]] += surely ? 1 : 0;
        held_high[route_lane[m]] += maybe ? 1 : 0;
      end else if (maybe) begin
        for (int l = 0; l < Lanes; l++)
          held_high[l] += 1;
      end
    end
  endfunction

  function automatic void check_routes();
    int held_low [Lanes];
    int held_high [Lanes];
    int lowest_idle;
    int lowest_free;
    bit allowed [Lanes];
    int lane;
    string allowed_text;
    // a pick that met a CTRL write uses the old or the new lane_enable
    for (int n = 0; n < route_count; n++)
      if (route_unsure[n] && route_lane[n] >= 0 && route_either[n] != 8'h00 && !route_either[n][route_lane[n]])
        fail($sformatf("%s went to lane %0d during a CTRL write, neither the old nor the new lane_enable allows it (0x%02h)",
                       brick_name(route_brick[n]), route_lane[n], route_either[n]));
    if (!route_check_on)
      return;
    for (int n = 0; n < route_count; n++) begin
      if (route_unsure[n] || route_lane[n] < 0)
        continue;
      if (route_epoch[n] >= 64 || route_offer[n] - epoch_release[route_epoch[n]] < route_margin)
        continue;
      routes_checked = routes_checked + 1;
      lane = route_lane[n];
      lane_holds(n, route_cycle[n], held_low, held_high);
      lowest_idle = Lanes;
      lowest_free = Lanes;
      for (int l = Lanes - 1; l >= 0; l--) begin
        if (!route_mask[n][l])
          continue;
        if (held_high[l] == 0)
          lowest_idle = l;
        if (held_high[l] <= 1)
          lowest_free = l;
      end
      allowed_text = "";
      for (int l = 0; l < Lanes; l++) begin
        allowed[l] = 1'b0;
        if (!route_mask[n][l])
          continue;
        if (lowest_idle < Lanes)
          allowed[l] = (held_low[l] == 0) && (l <= lowest_idle);
        else
          allowed[l] = (held_low[l] == 0) || ((held_low[l] <= 1) && (l <= lowest_free));
        if (allowed[l])
          allowed_text = {allowed_text, $sformatf(" %0d", l)};
      end
      if (allowed_text == "")
        fail($sformatf("%s: its first header beat was taken at cycle %0d although no enabled lane could take a brick (mask 0x%02h), it went to lane %0d",
                       brick_name(route_brick[n]), route_cycle[n], route_mask[n], lane));
      else if (!allowed[lane])
        fail($sformatf("%s routed at cycle %0d to lane %0d, the router's rule allows lanes%s (mask 0x%02h)",
                       brick_name(route_brick[n]), route_cycle[n], lane, allowed_text, route_mask[n]));

      // a header may wait only while no enabled lane can take the brick
      if (route_offer[n] < route_cycle[n]) begin
        lane_holds(n, route_cycle[n] - 1, held_low, held_high);
        for (int l = 0; l < Lanes; l++)
          if (route_mask[n][l] && held_high[l] <= 1 && route_cycle[n] - route_offer[n] > route_margin) begin
            fail($sformatf("the header of %s waited from cycle %0d to %0d although lane %0d could take it",
                           brick_name(route_brick[n]), route_offer[n], route_cycle[n], l));
            break;
          end
      end
    end
    $display("BENCH NOTE routing: %0d decisions checked", routes_checked);
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  // Sustained far-field traffic on all eight lanes
  task automatic run_workload();
    int window_start;
    int window_end;
    int ramp_start;
    int voxels;
    int lane_count;
    load_case("sustained");
    watchdog_cycles = 120000;
    route_check_on = 1'b1;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);

    // The case is sent three times over, so that the lanes fill up and stay full. A brick's
    // earlier copy is long complete when its tag comes round again.
    for (int pass = 0; pass < WorkloadPasses; pass++)
      send_frames(0, case_bricks);
    wait_bricks(4000);

    // The window opens 64 cycles after the input first has to wait, which with tready high
    // happens only once every lane holds two bricks. From then on each lane converts one brick
    // and holds the next, so the lanes set the rate. The 64 cycles cover the pipeline to the
    // east ports. The window closes with the last beat of the first lane to finish its last
    // brick. Every east voxel handed over in the window counts, and so does every cycle.
    ramp_start = 0;
    window_end = MaxCycles;
    lane_count = 0;
    for (int l = 0; l < Lanes; l++) begin
      $display("BENCH NOTE lane %0d: %0d bricks, first beat at cycle %0d, last at %0d", l, lane_bricks[l], lane_first_beat[l], lane_final_beat[l]);
      if (lane_bricks[l] > 0)
        lane_count = lane_count + 1;
      if (lane_first_beat[l] > ramp_start)
        ramp_start = lane_first_beat[l];
      if (lane_final_beat[l] >= 0 && lane_final_beat[l] < window_end)
        window_end = lane_final_beat[l];
    end
    if (lane_count < Lanes)
      fail($sformatf("only %0d lanes converted bricks", lane_count));
    if (ramp_start > 0 && ramp_start < window_end && window_end < MaxCycles)
      $display("BENCH NOTE from the last lane's first beat (cycle %0d) to the first lane's last (cycle %0d) the rate is %0.3f, ramp included",
               ramp_start, window_end, real'(cumulative_voxels[window_end] - cumulative_voxels[ramp_start - 1]) / real'(window_end - ramp_start + 1));
    window_start = first_stall + 64;
    if (first_stall < 0 || window_end >= MaxCycles || window_end - window_start < 2000) begin
      fail($sformatf("no window of 2000 cycles with every lane holding work (input first waited at cycle %0d, first lane done at %0d)",
                     first_stall, window_end));
    end else begin
      voxels = cumulative_voxels[window_end] - cumulative_voxels[window_start - 1];
      $display("BENCH NOTE window cycles %0d to %0d: %0d voxels in %0d cycles", window_start, window_end, voxels, window_end - window_start + 1);
      $display("FIGURE voxels_per_cycle %0.3f", real'(voxels) / real'(window_end - window_start + 1));
    end
    check_counters(2'b00, "after the workload");
  endtask

  // One brick at a time to an idle block, each lane in turn through lane_enable
  task automatic run_latency();
    int worst;
    int latency;
    int worst_brick;
    logic [7:0] mask;
    load_case("latency");
    watchdog_cycles = 60000;
    route_check_on = 1'b1;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);
    worst = -1;
    worst_brick = -1;
    for (int b = 0; b < case_bricks; b++) begin
      mask = (b % 9 == 8) ? 8'hFF : 8'h01 << (b % 9);
      if (mask != lane_mask)
        reg_write(AddrCtrl, {24'h0, mask});
      send_frames(b, 1);
      wait_brick(b, 2000);
      cycles(40);
      if (brick_voxels[b] > 0 && brick_first_valid[b] >= 0 && brick_last_sample[b] >= 0) begin
        latency = brick_first_valid[b] - brick_last_sample[b];
        $display("BENCH NOTE %s on lane %0d: %0d voxels, latency %0d cycles", brick_name(b),
                 2 * brick_port[b] + brick_tid[b], brick_voxels[b], latency);
        if (latency > worst) begin
          worst = latency;
          worst_brick = b;
        end
      end
    end
    if (worst < 0)
      fail("no brick's latency was measured");
    else
      $display("FIGURE latency_cycles %0d", worst);
    if (worst > 40)
      $display("BENCH NOTE the worst latency, %0d cycles for %s, is over the specification's 40", worst, brick_name(worst_brick));
    reg_write(AddrCtrl, 32'hFF);
    check_counters(2'b00, "after the latency run");
  endtask

  // Random tready on every east port and gaps at the west, then the rate with tready high
  task automatic run_backpressure();
    int mark;
    int starts;
    int split;
    int second_start;
    int duration;
    int allowed;
    int measured;
    load_case("backpressure");
    watchdog_cycles = 100000;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);
    for (int p = 0; p < Ports; p++)
      east_percent[p] = pick(random_east, 25, 90);
    east_mode = ReadyRandom;
    west_gap_percent = 15;
    west_gap_longest = 6;
    split = (2 * case_bricks) / 3;
    send_frames(0, split);
    wait_bricks(20000);

    // tready high again: each brick must leave its lane at one voxel a cycle
    east_mode = ReadyHigh;
    west_gap_percent = 0;
    cycles(32);
    second_start = cycle;
    send_frames(split, case_bricks - split);
    wait_bricks(4000);
    measured = 0;
    for (int b = split; b < case_bricks; b++) begin
      if (brick_state[b] != Done || brick_voxels[b] < 32 || brick_first_beat[b] < second_start)
        continue;
      measured = measured + 1;
      duration = brick_last_beat[b] - brick_first_beat[b];
      allowed = (2 * (brick_beats[b] - 1) * 102) / 100 + 2;
      if (duration > allowed)
        fail($sformatf("%s took %0d cycles from its first to its last beat, at one voxel a cycle it takes %0d",
                       brick_name(b), duration, 2 * (brick_beats[b] - 1)));
    end
    if (measured == 0)
      fail("no brick measured the rate after the back-pressure");
    check_counters(2'b00, "after the back-pressure run");

    // random tready again, each brick steered to the two lanes of one partition in turn, so
    // that every partition's lanes share a stalled port
    mark = error_count;
    tid_switches = 0;
    for (int p = 0; p < Ports; p++)
      east_percent[p] = pick(random_east, 25, 90);
    east_mode = ReadyRandom;
    west_gap_percent = 15;
    reg_write(AddrCtrl, 32'h03);
    for (int f = 0; f < case_bricks; f++)
      send_steered(f, (f + 1 < case_bricks) ? 8'h03 << (2 * ((f + 1) % Ports)) : 8'hFF);
    wait_bricks(20000);
    east_mode = ReadyHigh;
    west_gap_percent = 0;

    // each brick on a lane that CTRL enabled for it
    for (int n = 0; n < route_count; n++)
      if (route_epoch[n] == epoch && route_lane[n] >= 0 && route_mask[n] != 8'hFF && !route_mask[n][route_lane[n]])
        fail($sformatf("%s left on lane %0d, which CTRL 0x%02h disabled", brick_name(route_brick[n]), route_lane[n], route_mask[n]));
    check_counters(2'b00, "after the back-pressure on every partition");
    case_end("two lanes on one east port", mark,
             $sformatf("each partition's two lanes alone with random tready, %0d beats that changed tid while the other lane's brick was open, each tid's beats in box order", tid_switches));
    if (tid_switches == 0)
      fail("no east port changed tid while both of its lanes had a brick open");

    // Brick changes while a lane waits for room. Lanes 0 and 5, each alone on its port, take
    // one beat at a time with pauses of 16 or 17 cycles, so that the lane stops in turn with each
    // voxel of a brick change at the head of its pipeline and holds the stop for a random parity.
    // Copies of the case's small bricks keep both lanes holding two bricks.
    mark = error_count;
    reg_write(AddrCtrl, 32'h21);
    east_stepping[0] = 1'b1;
    east_stepping[2] = 1'b1;
    starts = 0;
    for (int b = 0; starts < 32; b = (b + 1) % case_bricks) begin
      if (brick_voxels[b] < 20 || brick_voxels[b] > 200)
        continue;
      send_frames(make_twin(b), 1);
      starts = starts + 1;
    end
    wait_bricks(20000);
    east_stepping[0] = 1'b0;
    east_stepping[2] = 1'b0;
    reg_write(AddrCtrl, 32'hFF);
    check_counters(2'b00, "after the brick changes under back-pressure");
    case_end("brick changes while a lane waits for room", mark,
             $sformatf("%0d bricks of 20 to 200 voxels on lanes 0 and 5, one beat taken every 17 or 18 cycles, every voxel and tag correct", starts));
  endtask

  // Near-field bricks: the input sets the rate, V/264, and never stalls
  task automatic run_nearfield();
    int first;
    int last;
    int voxels;
    real measured;
    real expected;
    load_case("nearfield");
    watchdog_cycles = 60000;
    route_check_on = 1'b1;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);
    fork
      send_frames(0, case_bricks);
      begin
        wait (west_accepted > 0);
        check_no_stall = 1'b1;
      end
    join
    check_no_stall = 1'b0;
    wait_bricks(4000);

    // rate over whole frames: voxels of bricks first to last-1 over the cycles between the
    // first beats of bricks first and last
    first = 2;
    last = case_bricks - 1;
    while (first < last && brick_voxels[first] == 0)
      first = first + 1;
    while (last > first && brick_voxels[last] == 0)
      last = last - 1;
    if (last - first < 4) begin
      fail("the near-field case has too few bricks to measure a rate");
    end else begin
      voxels = 0;
      for (int b = first; b < last; b++)
        voxels = voxels + brick_voxels[b];
      measured = real'(voxels) / real'(brick_first_beat[last] - brick_first_beat[first]);
      expected = real'(voxels) / real'(FrameBeats * (last - first));
      $display("BENCH NOTE near-field rate %0.4f voxels a cycle, V/264 gives %0.4f", measured, expected);
      $display("FIGURE nearfield_voxels_per_cycle %0.4f", measured);
      if (measured < 0.98 * expected || measured > 1.02 * expected)
        fail($sformatf("near-field rate %0.4f is not within 2%% of V/264 = %0.4f", measured, expected));
    end
    check_counters(2'b00, "after the near-field run");
  endtask

  // Short, long, header-only, missing-tlast and empty frames, then good ones
  task automatic run_malformed();
    logic [1:0] seen;
    logic [31:0] value;
    bit completed;
    bit abandoned;
    int mark;
    int header_only;
    int ones;
    int zeros;
    load_case("malformed");
    watchdog_cycles = 60000;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);
    reg_expect(AddrStatus, 32'h3, 32'h0, "STATUS before the malformed frames");
    seen = 2'b00;
    // each frame on its own lane, from lane 7 down
    reg_write(AddrCtrl, 32'h80);
    for (int f = 0; f < case_bricks; f++) begin
      send_steered(f, (f + 1 < case_bricks) ? 8'h80 >> ((f + 1) % Lanes) : 8'hFF);
      if (brick_route[f] >= 0 && brick_route[f] < MaxRoutes)
        route_steer[brick_route[f]] = Lanes - 1 - f % Lanes;
      if (frame_kind[f] == FrameShort)
        seen[0] = 1'b1;
      if (frame_kind[f] == FrameLong)
        seen[1] = 1'b1;
      if (frame_kind[f] != FrameGood) begin
        cycles(FrameBeats);
        reg_expect(AddrStatus, 32'h3, {30'h0, seen}, $sformatf("STATUS after frame %0d (%s)", f, frame_kind[f] == FrameShort ? "short" : "long"));
      end
    end
    if (seen != case_status)
      fail($sformatf("the frames give STATUS bits %02b, the model's meta says %02b", seen, case_status));
    wait_bricks(4000);
    check_steering();
    check_counters(case_status, "after the malformed frames");

    // W1C, one bit at a time
    reg_write(AddrStatus, 32'h0);
    reg_expect(AddrStatus, 32'h3, {30'h0, case_status}, "STATUS after writing 0");
    reg_write(AddrStatus, 32'h1);
    reg_expect(AddrStatus, 32'h3, {30'h0, case_status & 2'b10}, "STATUS after clearing short_frame");
    reg_write(AddrStatus, 32'h2);
    reg_expect(AddrStatus, 32'hFFFF_FFFF, StatusIdle, "STATUS after clearing long_frame");
    if (case_status != 2'b11)
      fail("the malformed case does not set both STATUS bits");

    // A write that clears short_frame against a header-only frame that sets it, the frame's
    // tlast swept over 24 clk cycles around the write. A set after the write's answer reads 1,
    // a set before its request reads 0, and in between either order holds.
    mark = error_count;
    header_only = -1;
    for (int f = 0; f < case_bricks; f++)
      if (frame_kind[f] == FrameShort && frame_length[f] == HeaderBeats)
        header_only = f;
    if (header_only < 0)
      fail("the malformed case has no header-only frame");
    ones = 0;
    zeros = 0;
    for (int k = 0; k < 24 && header_only >= 0; k++) begin
      realtime request_time;
      int copy;
      copy = make_twin(header_only);
      cycles(FrameBeats);
      fork
        begin
          @(posedge reg_clk);
          #(reg_drive_delay_ns);
          request_time = $realtime;
          reg_access(1'b1, AddrStatus, 32'h1, 1'b1, value, completed);
        end
        begin
          @(posedge reg_clk);
          #(real'(k) * clk_period_ns);
          send_frame(copy, abandoned);
        end
      join
      reg_read(AddrStatus, value);
      if (value[0])
        ones = ones + 1;
      else
        zeros = zeros + 1;
      if (frame_end_time > ack_time_last && !value[0])
        fail($sformatf("short_frame reads 0 although its frame ended after the clearing write was answered (offset %0d)", k));
      if (frame_end_time < request_time && value[0])
        fail($sformatf("short_frame reads 1 although its frame ended before the clearing write was requested (offset %0d)", k));
    end
    wait_bricks(4000);
    if (ones == 0 || zeros == 0)
      fail($sformatf("the sweep did not cross the clearing write: short_frame read 1 %0d times and 0 %0d times", ones, zeros));
    reg_write(AddrStatus, 32'h3);
    case_end("a STATUS clear against the hardware setting the bit", mark,
             $sformatf("24 header-only frames a clk cycle apart against a write of 1 to short_frame: %0d read 1 and %0d read 0, none against the order of the two", ones, zeros));
  endtask

  // Sends frame f to the lanes enabled now, and once its first header beat is taken (so its
  // lane is chosen) enables next_mask for the frame after it, while its samples still flow
  task automatic send_steered(input int f, input logic [7:0] next_mask);
    int routes_before;
    routes_before = route_count;
    fork
      send_frames(f, 1);
      begin
        wait (route_count != routes_before);
        if (next_mask != lane_mask)
          reg_write(AddrCtrl, {24'h0, next_mask});
      end
    join
  endtask

  // Sends frames first to first + count - 1, each brick alone on one lane, brick f on lane
  // (f + turn) % 8 for each turn from 0 to turns - 1
  task automatic send_rotated(input int first, input int count, input int turns);
    int f;
    int lane;
    int next;
    reg_write(AddrCtrl, {24'h0, 8'h01 << (first % Lanes)});
    for (int n = 0; n < turns * count; n++) begin
      f = first + n % count;
      lane = (f + n / count) % Lanes;
      next = (first + (n + 1) % count + (n + 1) / count) % Lanes;
      send_steered(f, (n + 1 < turns * count) ? 8'h01 << next : 8'hFF);
      if (brick_route[f] >= 0 && brick_route[f] < MaxRoutes)
        route_steer[brick_route[f]] = lane;
    end
  endtask

  // Every steered brick must leave on its lane
  function automatic void check_steering();
    int steered;
    steered = 0;
    for (int n = 0; n < route_count; n++) begin
      if (route_steer[n] < 0 || brick_voxels[route_brick[n]] == 0)
        continue;
      steered = steered + 1;
      if (route_lane[n] != route_steer[n])
        fail($sformatf("%s was steered to lane %0d alone and left on lane %0d",
                       brick_name(route_brick[n]), route_steer[n], route_lane[n]));
    end
    $display("BENCH NOTE steering: %0d bricks left on the one lane enabled for them", steered);
  endfunction

  // Valid-region edges, first with every lane enabled, then every brick on every lane
  task automatic run_edges();
    load_case("edges");
    watchdog_cycles = 150000;
    route_check_on = 1'b1;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);
    send_frames(0, case_bricks);
    wait_bricks(4000);
    check_counters(2'b00, "after the edge cases");

    send_rotated(0, case_bricks, Lanes);
    wait_bricks(4000);
    check_steering();
    check_counters(2'b00, "after the edge cases on every lane");
  endtask

  // Resets the core once the frame sent as number frame_number has had the given beats taken
  task automatic reset_at(input int frame_number, input int beats, input int extra_cycles, input int edges);
    wait (frames_begun == frame_number && frame_accepted == beats && (beats > 0 || s_axis_tvalid));
    if (beats == 0)
      #(drive_delay_ns);
    repeat (extra_cycles) @(posedge clk);
    core_reset(edges);
  endtask

  // The reg_clk edges from a request to reg_ack in a running port with the core idle
  task automatic measure_port();
    logic [31:0] value;
    repeat (4) @(posedge reg_clk);
    reg_read(AddrId, value);
    port_ack_wait = ack_wait_last;
    $display("BENCH NOTE in a running port reg_ack is seen %0d reg_clk edges after the request", port_ack_wait + 1);
  endtask

  // After a release: an access in the first reg_clk cycle, with the request up at once. After
  // reg_rst_n the port takes no request before its synchronizer has released it (two edges),
  // so the answer comes at least two reg_clk cycles later than in a running port.
  task automatic access_after_release(input logic [15:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    bit completed;
    bit after_register_reset;
    after_register_reset = (reg_rst_n === 1'b1) && ($realtime - reg_release_time < 0.5 * reg_period_ns);
    reg_access(1'b0, address, 32'h0, 1'b1, value, completed);
    if (!completed)
      fail({label, ": the access did not complete"});
    else if (value !== expected)
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", label, address, value, expected));
    if (completed && after_register_reset && port_ack_wait >= 0 && ack_wait_last < port_ack_wait + 2)
      fail($sformatf("%s: reg_ack seen %0d reg_clk edges after a request raised at the release of reg_rst_n, a running port takes %0d, so the request was taken inside the reset synchronizer",
                     label, ack_wait_last + 1, port_ack_wait + 1));
  endtask

  task automatic send_cycling(input int count);
    bit abandoned;
    for (int s = 0; s < count; s++)
      send_frame(s % case_bricks, abandoned);
  endtask

  // rst_n alone in mid-traffic
  task automatic run_reset_core();
    int positions [6];
    int mark;
    int offers;
    logic [31:0] value;
    bit completed;
    string stage;
    load_case("reset");
    watchdog_cycles = 60000;
    route_check_on = 1'b1;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);
    positions = '{0, 3, 8, 137, 263, 264};
    fork
      send_continuously();
      begin
        for (int i = 0; i < $size(positions); i++) begin
          if (i % 2 == 0)
            reg_write(AddrCtrl, 32'hFE);
          stage = choose(positions[i] < HeaderBeats, "header", choose(positions[i] < FrameBeats, "samples", "conversion"));
          mark = error_count;
          offers = release_offers;
          reset_at(frames_begun + 1, positions[i], (positions[i] == FrameBeats) ? 4 : 0, CoreResetCycles + i);
          access_after_release(AddrCtrl, 32'hFF, $sformatf("CTRL after the core reset at beat %0d", positions[i]));
          wait_release_brick(offers);
          case_end($sformatf("rst_n alone at beat %0d of a frame (%s)", positions[i], stage), mark,
                   $sformatf("%0d cycles, s_axis_tready and every m<p>_axis_tvalid low from the assertion, CTRL back to 0xFF, a CTRL read and a first header beat offered in the first cycle after the release, that brick converted",
                             CoreResetCycles + i));
        end

        // once with beats held at the east ports
        mark = error_count;
        east_mode = ReadyLow;
        wait (east_valid !== '0);
        cycles(20);
        if (east_valid === '0)
          fail("the east beats were not held before the core reset");
        core_reset(CoreResetCycles);
        east_mode = ReadyHigh;
        access_after_release(AddrId, IdValue, "ID after the core reset during output");
        case_end("rst_n alone with beats held at the east ports", mark,
                 "held tvalid fell at once, the held beats were never sent, an ID read in the first reg_clk cycle after the release");

        // and once in the middle of a register read
        mark = error_count;
        reg_write(AddrCtrl, 32'hFE);
        fork
          reg_access(1'b0, AddrCtrl, 32'h0, 1'b0, value, completed);
          begin
            @(posedge reg_clk);
            #(reg_drive_delay_ns + 2.0 * clk_period_ns);
            core_reset(CoreResetCycles);
          end
        join
        if (!completed)
          fail("the CTRL read that met the core reset did not complete");
        else if (value !== 32'hFE && value !== 32'hFF)
          fail($sformatf("the CTRL read that met the core reset returned 0x%08h, CTRL is 0xFE before and 0xFF after", value));
        case_end("rst_n alone during a register read", mark, $sformatf("the read completed once with CTRL from before or after the reset (0x%02h)", value[7:0]));
        sending = 1'b0;
      end
    join
    wait_bricks(4000);
    mark = error_count;
    if (resets_with_valid == 0)
      fail("no core reset met a valid east beat, so the drop of tvalid was not tested");
    if (resets_with_ready == 0)
      fail("no core reset met s_axis_tready high, so its drop was not tested");
    check_release_offers();
    check_counters(2'b00, "after the core resets");
    case_end("beats and bricks after each rst_n", mark,
             $sformatf("%0d frames offered in the first clk cycle after a release, each taken and converted unless a later reset met it, counters against the traffic since the last reset",
                       release_offers));
  endtask

  // Frames back to back, cycling through the case, until sending is cleared
  task automatic send_continuously();
    bit abandoned;
    int s;
    s = 0;
    sending = 1'b1;
    while (sending) begin
      send_frame(s % case_bricks, abandoned);
      s = s + 1;
    end
  endtask

  // Waits for the brick whose first beat was offered at the last release to come out
  task automatic wait_release_brick(input int offers_before);
    if (release_offers == offers_before) begin
      fail("no first header beat was offered in the first clk cycle after the release");
      return;
    end
    wait_brick(release_brick, 4000);
    if (brick_state[release_brick] != Done)
      fail($sformatf("%s, offered in the first clk cycle after the release, did not come out", brick_name(release_brick)));
  endtask

  // Each frame offered in the first clk cycle after a core reset ended was taken and came out
  function automatic void check_release_offers();
    if (release_offers == 0)
      fail("no frame was offered in the first clk cycle after a core reset ended");
    else if (release_done + release_lost != release_offers || release_done == 0)
      fail($sformatf("of %0d frames offered in the first clk cycle after a core reset, %0d came out and %0d met a later reset",
                     release_offers, release_done, release_lost));
    $display("BENCH NOTE %0d frames offered in the first clk cycle after a core reset: %0d converted, %0d lost at a later reset",
             release_offers, release_done, release_lost);
  endfunction

  // reg_rst_n alone, in mid-traffic and in mid-access
  task automatic run_reset_reg();
    int mark;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    bit completed;
    load_case("reset");
    watchdog_cycles = 60000;
    route_check_on = 1'b1;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);
    measure_port();
    reg_write(AddrCtrl, 32'h7F);
    previous = 32'h7F;
    fork
      send_cycling(2 * case_bricks);
      begin
        for (int i = 0; i < 6; i++) begin
          mark = error_count;
          written = (i % 2 == 0) ? 32'hFF : 32'h7F;
          lane_mask_unsure = 1'b1;
          fork
            reg_access(i >= 3, (i >= 3) ? AddrCtrl : AddrStatus, written, 1'b0, value, completed);
            begin
              // 0 and 3: waiting for the ack, 1 and 4: with the ack high, 2 and 5: just before the access
              case (i % 3)
                0: begin
                  @(posedge reg_clk);
                  register_reset(RegResetCycles + i);
                end
                1: begin
                  wait (reg_ack === 1'b1);
                  #0.5;
                  register_reset_now(RegResetCycles);
                end
                default: begin
                  register_reset(RegResetCycles);
                end
              endcase
            end
          join
          if (!completed && reg_req)
            fail("the master still requests after reg_rst_n");
          access_after_release(AddrId, IdValue, $sformatf("ID after reg_rst_n %0d", i));
          reg_read(AddrCtrl, value);
          if (value !== previous && !(i >= 3 && value === written))
            fail($sformatf("CTRL reads 0x%08h after reg_rst_n %0d, expected 0x%08h%s", value, i, previous,
                           i >= 3 ? $sformatf(" or 0x%08h", written) : ""));
          previous = value;
          lane_mask = value[7:0];
          lane_mask_unsure = 1'b0;
          case_end($sformatf("reg_rst_n alone %s, with frames flowing", choose(i % 3 == 0, "while a request waits for reg_ack",
                             choose(i % 3 == 1, "with reg_ack high", "just before a request"))), mark,
                   $sformatf("%s of %s: reg_ack low from the assertion, the master's access abandoned, an ID read raised in the first reg_clk cycle after the release answered by its own access and not before the synchronizer, CTRL %s",
                             choose(i >= 3, "write", "read"), choose(i >= 3, "CTRL", "STATUS"), choose(i >= 3, "old or written", "unchanged")));
          cycles(pick(random_main, 20, 200));
        end
      end
    join
    wait_bricks(4000);
    mark = error_count;
    if (reg_resets_with_ack == 0)
      fail("no reg_rst_n met reg_ack high, so its drop was not tested");
    check_counters(2'b00, "after the register resets");
    case_end("core traffic across reg_rst_n", mark, "every brick sent came out whole, no s_axis_tready drop inside a frame, counters against the traffic");
  endtask

  bit random_registers = 1'b0;
  bit random_register_busy = 1'b0;

  // Stops the random register traffic and waits until its last access is over
  task automatic quiet_registers();
    random_registers = 1'b0;
    wait (!random_register_busy);
  endtask

  // Random activity for a while, to leave the block in some state
  task automatic random_activity(input int length);
    int stop;
    logic [31:0] value;
    stop = cycle + length;
    east_mode = ReadyRandom;
    for (int p = 0; p < Ports; p++)
      east_percent[p] = pick(random_main, 20, 100);
    random_registers = 1'b1;
    fork
      begin
        bit abandoned;
        while (cycle < stop && rst_n === 1'b1)
          send_frame(pick(random_main, 0, case_bricks - 1), abandoned);
      end
      begin
        bit completed;
        while (cycle < stop && random_registers) begin
          random_register_busy = 1'b1;
          reg_access(1'b0, AddrStatus, 32'h0, 1'b0, value, completed);
          random_register_busy = 1'b0;
        end
      end
    join
  endtask

  // Minimum-length resets, alone and together, from random states and through a transfer
  task automatic run_reset_min();
    logic [31:0] value;
    int transfer;
    int mark;
    realtime started;
    string rounds [5];
    load_case("reset");
    watchdog_cycles = 200000;
    mark = error_count;
    power_up(CoreResetCycles, RegResetCycles);
    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID after the first minimum resets");
    check_counters(2'b00, "after the first minimum resets");
    case_end("both resets at their minimum length from the start state", mark,
             "16 clk and 4 reg_clk cycles from the simulator's start state, ports low in reset and known after it, ID, CTRL, STATUS and the counters at their reset values");
    measure_port();

    // each reset alone and both together, from random activity
    rounds = '{"rst_n alone", "reg_rst_n alone", "both together", "both, rst_n up to 30 clk cycles later",
               "both, reg_rst_n released while rst_n holds"};
    for (int round = 0; round < 5; round++) begin
      mark = error_count;
      fork
        random_activity(pick(random_main, 100, 600));
        begin
          cycles(pick(random_main, 60, 500));
          quiet_registers();
          case (round)
            0: begin
              core_reset(CoreResetCycles);
              access_after_release(AddrId, IdValue, "ID after a minimum core reset");
            end
            1: begin
              register_reset(RegResetCycles);
              access_after_release(AddrId, IdValue, "ID after a minimum register reset");
            end
            2: begin
              fork
                core_reset(CoreResetCycles);
                register_reset(RegResetCycles);
              join
              access_after_release(AddrId, IdValue, "ID after both minimum resets");
            end
            3: begin
              fork
                register_reset(RegResetCycles);
                begin
                  #(real'(pick(random_main, 0, 30)) * clk_period_ns);
                  core_reset(CoreResetCycles);
                end
              join
              access_after_release(AddrId, IdValue, "ID after both minimum resets, the core's later");
            end
            default: begin
              // reg_rst_n ends while rst_n still holds: the access waits for the core
              fork
                begin
                  register_reset(RegResetCycles);
                  forbid_ack_in_reset = 1'b1;
                  access_after_release(AddrId, IdValue, "ID requested while the core is in reset");
                  if (rst_n !== 1'b1)
                    fail("the access completed while rst_n was asserted");
                  forbid_ack_in_reset = 1'b0;
                end
                begin
                  wait (reg_rst_n === 1'b0);
                  #(2.5 * reg_period_ns);
                  core_reset(CoreResetCycles + 60);
                end
              join
            end
          endcase
        end
      join
      east_mode = ReadyHigh;
      wait_bricks(6000);
      if (round != 1) begin
        reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'hFF, $sformatf("CTRL after minimum reset round %0d", round));
        reg_expect(AddrBricksIn, 32'hFFFF_FFFF, frames_epoch, $sformatf("BRICKS_IN after minimum reset round %0d", round));
      end
      send_frames(round % case_bricks, 1);
      wait_bricks(4000);
      case_end($sformatf("minimum-length reset from random activity, %s", rounds[round]), mark,
               "an ID read raised in the first reg_clk cycle after the release, CTRL and BRICKS_IN at their reset values after a core reset, a brick sent after it converted");
    end

    // the length of one transfer in clk cycles, from before the request to after reg_ack falls
    @(posedge reg_clk);
    started = $realtime;
    reg_read(AddrId, value);
    transfer = int'(($realtime - started) / clk_period_ns) + 2;
    $display("BENCH NOTE one register transfer spans about %0d clk cycles", transfer);
    transfer_sweep(SweepCore, transfer);
    transfer_sweep(SweepRegister, transfer);
    transfer_sweep(SweepBoth, transfer);
    reg_write(AddrCtrl, 32'hFF);

    // afterwards traffic and registers work
    mark = error_count;
    reg_write(AddrCtrl, 32'h3C);
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h3C, "CTRL written after the resets");
    send_frames(0, case_bricks);
    wait_bricks(4000);
    check_counters(2'b00, "after the minimum resets");
    case_end("traffic after the minimum-length resets", mark, "every brick of the case converted on the lanes that CTRL enables, counters against the traffic");
  endtask

  localparam int SweepCore = 0;
  localparam int SweepRegister = 1;
  localparam int SweepBoth = 2;

  // One reset, or both, at the minimum length in each clk cycle of a register transfer in turn,
  // from just before the request to after reg_ack falls, with reads and writes of CTRL in turn
  task automatic transfer_sweep(input int mode, input int span);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] after;
    bit completed;
    bit write;
    bit allowed;
    int mark;
    int finished;
    int abandoned;
    int kept;
    string name;
    string label;
    name = choose(mode == SweepCore, "rst_n", choose(mode == SweepRegister, "reg_rst_n", "rst_n and reg_rst_n together"));
    mark = error_count;
    finished = 0;
    abandoned = 0;
    kept = 0;
    reg_read(AddrCtrl, previous);
    for (int k = -2; k < span; k++) begin
      write = (k % 2 == 0);
      written = {24'h0, 8'h5A ^ 8'(k + 2)};
      label = $sformatf("%s %0d clk cycles after the %s request", name, k, choose(write, "write", "read"));
      lane_mask_unsure = 1'b1;
      fork
        reg_access(write, AddrCtrl, written, 1'b0, value, completed);
        begin
          // between edges of both clocks, so that the bench's own checks at the edges see a
          // settled reset
          @(posedge reg_clk);
          #(reg_drive_delay_ns + real'(k) * clk_period_ns);
          @(posedge clk);
          #(0.3 * clk_period_ns);
          if ($realtime - reg_edge_time < 0.1 || $realtime - reg_edge_time > reg_period_ns - 0.1)
            #0.2;
          case (mode)
            SweepCore: core_reset_now(CoreResetCycles);
            SweepRegister: register_reset_now(RegResetCycles);
            default: begin
              fork
                core_reset_now(CoreResetCycles);
                register_reset_now(RegResetCycles);
              join
            end
          endcase
        end
      join
      if (completed)
        finished = finished + 1;
      else
        abandoned = abandoned + 1;

      // rst_n alone never abandons an access, and a read returns CTRL from before or after the reset
      if (mode == SweepCore && !completed)
        fail({label, ": the access did not complete"});
      if (completed && !write && value !== previous && value !== 32'hFF)
        fail($sformatf("%s: the read returned 0x%08h, CTRL was 0x%08h before the reset", label, value, previous));
      if (mode != SweepCore)
        access_after_release(AddrId, IdValue, {label, ": ID read at the release"});

      // what the register holds: a write may or may not act, a core reset restores 0xFF
      reg_read(AddrCtrl, after);
      if (mode == SweepRegister)
        allowed = (after === previous) || (write && after === written);
      else
        allowed = (after === 32'hFF) || (write && after === written);
      if (!allowed)
        fail($sformatf("%s: CTRL reads 0x%08h afterwards (0x%08h before%s)", label, after, previous,
                       write ? $sformatf(", 0x%08h written", written) : ""));
      if (write && after === written)
        kept = kept + 1;
      previous = after;
      lane_mask = after[7:0];
      lane_mask_unsure = 1'b0;
    end
    case_end($sformatf("%s at the minimum length in each clk cycle of a register transfer", name), mark,
             $sformatf("%0d positions: %0d accesses completed, %0d abandoned, %0d writes kept; %s", span + 2, finished, abandoned, kept,
                       choose(mode == SweepCore, "every access completed once, reads gave CTRL from before or after the reset, CTRL then 0xFF or the written value",
                       choose(mode == SweepRegister, "reg_ack low in reset, an ID read at each release answered by its own access after the synchronizer, CTRL the old or the written value",
                       "both of those, CTRL then 0xFF or the written value"))));
  endtask

  // The case's bricks by voxel count, largest first
  function automatic void largest_bricks(output int order [MaxBricks]);
    int t;
    for (int b = 0; b < MaxBricks; b++)
      order[b] = b;
    for (int i = 0; i < case_bricks; i++)
      for (int j = i + 1; j < case_bricks; j++)
        if (brick_voxels[order[j]] > brick_voxels[order[i]]) begin
          t = order[i];
          order[i] = order[j];
          order[j] = t;
        end
  endfunction

  // Registers against the traffic
  task automatic run_registers();
    int order [MaxBricks];
    int brick_a;
    int brick_b;
    int brick_c;
    int previous;
    int voxels_before;
    logic [31:0] value;
    logic [15:0] unmapped [8];
    logic [31:0] previous_value;
    bit completed;
    bit abandoned;
    int mark;
    int old_picks;
    int new_picks;
    int brick_small;
    load_case("backpressure");
    watchdog_cycles = 60000;
    route_margin = 160;
    route_check_on = 1'b1;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);

    // reset values
    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID");
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'hFF, "CTRL after reset");
    reg_expect(AddrStatus, 32'hFFFF_FFFF, StatusIdle, "STATUS after reset");
    reg_expect(AddrBricksIn, 32'hFFFF_FFFF, 32'h0, "BRICKS_IN after reset");
    reg_expect(AddrBricksDone, 32'hFFFF_FFFF, 32'h0, "BRICKS_DONE after reset");
    reg_expect(AddrVoxelsOut, 32'hFFFF_FFFF, 32'h0, "VOXELS_OUT after reset");

    // unmapped addresses read 0 and ignore writes, read-only registers ignore writes
    unmapped = '{16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h8004, 16'hFFFC, 16'h0006};
    for (int i = 0; i < 8; i++) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped address 0x%04h", unmapped[i]));
    end
    reg_write(AddrId, 32'h0);
    reg_write(AddrBricksIn, 32'h1234);
    reg_write(AddrVoxelsOut, 32'h1234);
    reg_write(AddrStatus, 32'hFFFF_FFFF);
    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID after a write");
    reg_expect(AddrBricksIn, 32'hFFFF_FFFF, 32'h0, "BRICKS_IN after a write");
    reg_expect(AddrVoxelsOut, 32'hFFFF_FFFF, 32'h0, "VOXELS_OUT after a write");
    reg_expect(AddrStatus, 32'hFFFF_FFFF, StatusIdle, "STATUS after writing ones");
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'hFF, "CTRL after the writes elsewhere");
    reg_write(AddrCtrl, 32'hFFFF_FF5A);
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h5A, "CTRL written 0xFFFFFF5A");

    // a write and a read of one register back to back, each new request in the first cycle allowed
    mark = error_count;
    reg_access(1'b1, AddrCtrl, 32'hC3, 1'b0, value, completed);
    reg_access(1'b0, AddrCtrl, 32'h0, 1'b1, value, completed);
    if (!completed || value !== 32'hC3)
      fail($sformatf("CTRL read straight after writing 0xC3 gives 0x%08h", value));
    reg_access(1'b0, AddrCtrl, 32'h0, 1'b1, value, completed);
    reg_access(1'b1, AddrCtrl, 32'hFF, 1'b1, previous_value, completed);
    reg_access(1'b0, AddrCtrl, 32'h0, 1'b1, previous_value, completed);
    if (value !== 32'hC3 || previous_value !== 32'hFF)
      fail($sformatf("CTRL read, written 0xFF and read back to back gives 0x%08h then 0x%08h", value, previous_value));
    lane_mask = 8'hFF;
    case_end("a write and a read of one register back to back", mark,
             "each access completed before the next request, so a read after a write returns the written value and a read before it the old one");

    // two bricks held on lane 5 with the east side stopped
    largest_bricks(order);
    brick_a = order[0];
    brick_b = order[1];
    brick_c = order[2];
    brick_small = order[case_bricks - 1];
    $display("BENCH NOTE registers: bricks %0d, %0d and %0d of %0d, %0d and %0d voxels", brick_a, brick_b, brick_c, brick_voxels[brick_a], brick_voxels[brick_b], brick_voxels[brick_c]);
    if (brick_voxels[brick_b] < 256 || brick_voxels[brick_c] < 1)
      fail("the case has no bricks large enough to hold a lane");
    reg_write(AddrCtrl, 32'h20);
    east_mode = ReadyLow;
    send_frames(brick_a, 1);
    send_frames(brick_b, 1);
    cycles(100);
    reg_expect(AddrStatus, 32'hFFFF_FFFF, 32'h00DF_2000, "STATUS with lane 5 holding two bricks");

    // a third brick waits at its header until another lane is enabled
    fork
      send_frame(brick_c, abandoned);
      begin
        previous = route_count;
        cycles(300);
        reg_expect(AddrBricksIn, 32'hFFFF_FFFF, 32'h2, "BRICKS_IN with the third brick waiting");
        if (route_count != previous)
          fail("a third brick was accepted while the only enabled lane held two");
        reg_write(AddrCtrl, 32'h21);
      end
    join
    cycles(100);
    reg_expect(AddrStatus, 32'hFFFF_FFFF, 32'h00DF_2100, "STATUS with lanes 5 and 0 busy");

    // counters read while bricks leave lie between the bench's counts before and after
    east_mode = ReadyHigh;
    cycles(pick(random_main, 50, 150));
    voxels_before = voxels_epoch;
    reg_read(AddrVoxelsOut, value);
    if (int'(value) < voxels_before || int'(value) > voxels_epoch)
      fail($sformatf("VOXELS_OUT reads %0d while %0d to %0d voxels had left", value, voxels_before, voxels_epoch));
    wait (brick_state[brick_a] != Pending);
    cycles(pick(random_main, 1, 40));
    previous = bricks_done_epoch;
    reg_read(AddrBricksDone, value);
    if (int'(value) < previous || int'(value) > bricks_done_epoch || previous == 0)
      fail($sformatf("BRICKS_DONE reads %0d while %0d to %0d bricks were done", value, previous, bricks_done_epoch));
    wait_bricks(6000);
    if (brick_route[brick_a] >= 0 && route_lane[brick_route[brick_a]] != 5)
      fail($sformatf("%s went to lane %0d with only lane 5 enabled", brick_name(brick_a), route_lane[brick_route[brick_a]]));
    if (brick_route[brick_b] >= 0 && route_lane[brick_route[brick_b]] != 5)
      fail($sformatf("%s went to lane %0d with only lane 5 enabled", brick_name(brick_b), route_lane[brick_route[brick_b]]));
    if (brick_route[brick_c] >= 0 && route_lane[brick_route[brick_c]] != 0)
      fail($sformatf("%s went to lane %0d, lane 0 was the enabled one that could take it", brick_name(brick_c), route_lane[brick_route[brick_c]]));
    check_counters(2'b00, "after the register traffic");

    // no lane enabled: a frame waits at its first header beat until one is
    mark = error_count;
    reg_write(AddrCtrl, 32'h00);
    previous = west_accepted;
    fork
      send_frame(brick_c, abandoned);
      begin
        cycles(200);
        if (west_accepted != previous)
          fail($sformatf("%0d beats were taken with every lane disabled", west_accepted - previous));
        reg_write(AddrCtrl, 32'h40);
      end
    join
    wait_bricks(4000);
    if (brick_route[brick_c] >= 0 && route_lane[brick_route[brick_c]] != 6)
      fail($sformatf("%s went to lane %0d, lane 6 was the only one enabled", brick_name(brick_c), route_lane[brick_route[brick_c]]));
    case_end("a frame while no lane is enabled", mark, "s_axis_tready low at the first header beat for 200 cycles, the frame taken on lane 6 once CTRL enabled it");

    // a CTRL write that meets the router's pick, swept over 24 clk cycles: the pick uses the
    // old or the new lane_enable
    mark = error_count;
    reg_write(AddrCtrl, 32'h04);
    old_picks = 0;
    new_picks = 0;
    for (int k = 0; k < 24; k++) begin
      logic [7:0] before_mask;
      logic [7:0] after_mask;
      int copy;
      before_mask = lane_mask;
      after_mask = (before_mask == 8'h04) ? 8'h80 : 8'h04;
      copy = make_twin(brick_small);
      fork
        reg_write(AddrCtrl, {24'h0, after_mask});
        begin
          @(posedge reg_clk);
          #(real'(k + 9) * clk_period_ns);
          send_frame(copy, abandoned);
        end
      join
      wait_brick(copy, 2000);
      if (brick_route[copy] >= 0 && route_lane[brick_route[copy]] == (before_mask == 8'h04 ? 2 : 7))
        old_picks = old_picks + 1;
      else if (brick_route[copy] >= 0 && route_lane[brick_route[copy]] == (after_mask == 8'h04 ? 2 : 7))
        new_picks = new_picks + 1;
      else
        fail($sformatf("%s, sent while CTRL changed from 0x%02h to 0x%02h, left on lane %0d", brick_name(copy), before_mask, after_mask,
                       (brick_route[copy] >= 0) ? route_lane[brick_route[copy]] : -1));
    end
    if (old_picks == 0 || new_picks == 0)
      fail($sformatf("the sweep did not cross the CTRL write: %0d picks with the old lane_enable, %0d with the new", old_picks, new_picks));
    reg_write(AddrCtrl, 32'hFF);
    case_end("a CTRL write during the router's pick", mark,
             $sformatf("24 first header beats a clk cycle apart against the write, %0d picks used the old lane_enable and %0d the new, none another lane", old_picks, new_picks));

    // one tag twice in flight: on the two lanes of one port, then twice on one lane
    mark = error_count;
    reg_write(AddrCtrl, 32'h04);
    for (int n = 0; n < 4; n++) begin
      int copy;
      copy = make_twin(brick_a);
      send_steered(copy, (n == 0) ? 8'h08 : (n < 3) ? 8'h10 : 8'hFF);
      if (brick_route[copy] >= 0 && brick_route[copy] < MaxRoutes)
        route_steer[brick_route[copy]] = (n == 0) ? 2 : (n == 1) ? 3 : 4;
    end
    wait_bricks(6000);
    check_steering();
    case_end("one brick tag twice in flight", mark,
             $sformatf("four copies of tag 0x%04h, on lanes 2 and 3 of m1 at once and twice on lane 4, each came out whole on its own lane and tid", brick_tag[brick_a]));

    // an access while the core is held in reset completes after it
    fork
      begin
        #(0.3 * clk_period_ns);
        rst_n = 1'b0;
        repeat (3) @(posedge reg_clk);
        if (reg_ack === 1'b1)
          fail("reg_ack while rst_n is asserted");
        repeat (30) @(posedge clk);
        if (reg_ack === 1'b1)
          fail("reg_ack while rst_n is asserted");
        #(drive_delay_ns);
        rst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        forbid_ack_in_reset = 1'b1;
        reg_access(1'b0, AddrId, 32'h0, 1'b0, value, completed);
        forbid_ack_in_reset = 1'b0;
        if (!completed || value !== IdValue)
          fail($sformatf("the ID read held over a core reset gives 0x%08h", value));
        if (rst_n !== 1'b1)
          fail("the read held over a core reset completed during it");
      end
    join
    fork
      begin
        #(0.3 * clk_period_ns);
        rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        #(drive_delay_ns);
        rst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        reg_write(AddrCtrl, 32'h33);
        if (rst_n !== 1'b1)
          fail("the CTRL write held over a core reset completed during it");
      end
    join
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h33, "CTRL written during a core reset");
    reg_write(AddrCtrl, 32'hFF);
    send_frames(brick_c, 1);
    wait_bricks(4000);
    check_counters(2'b00, "after the core reset");
  endtask

  // All lanes busy: bricks queue, an idle lane wins over a free one, lanes finish in order.
  // The east ports are held low, so that no lane can finish while the lanes fill up.
  task automatic run_busy();
    int waiting;
    load_case("sustained");
    watchdog_cycles = 80000;
    route_margin = 160;
    route_check_on = 1'b1;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);
    if (case_bricks < 19)
      fail("the case has too few bricks to fill every lane twice");
    for (int i = 0; i < 19 && i < case_bricks; i++)
      if (brick_voxels[i] < 256)
        fail($sformatf("%s is too small to hold a lane while the east side is stopped", brick_name(i)));

    // sixteen bricks fill the eight lanes twice, and the seventeenth waits at its header
    east_mode = ReadyLow;
    send_frames(0, 16);
    waiting = west_accepted;
    fork
      send_frames(16, 1);
      begin
        cycles(400);
        if (west_accepted != waiting)
          fail($sformatf("%0d beats of a seventeenth brick were taken while every lane held two", west_accepted - waiting));
        // lanes 4 and 5 drain, and one of them takes it
        east_ports = 4'b0100;
        east_mode = ReadyPorts;
      end
    join
    send_frames(17, 1);
    wait (brick_state[4] == Done && brick_state[5] == Done && brick_state[12] == Done && brick_state[13] == Done &&
          brick_state[16] == Done && brick_state[17] == Done);
    cycles(2 * route_margin);

    // lane 0 left with one brick (free but busy) and lane 4 idle: the next brick goes to lane 4
    east_ports = 4'b0101;
    wait (brick_state[0] == Done);
    east_ports = 4'b0100;
    cycles(2 * route_margin);
    send_frames(18, 1);
    east_mode = ReadyHigh;
    wait_bricks(8000);

    if (brick_route[18] >= 0 && route_lane[brick_route[18]] != 4)
      fail($sformatf("%s went to lane %0d, lane 4 was the lowest idle one", brick_name(18), route_lane[brick_route[18]]));
    for (int b = 0; b < 16; b++)
      if (brick_route[b] >= 0 && route_lane[brick_route[b]] != b % 8)
        fail($sformatf("%s went to lane %0d, expected lane %0d", brick_name(b), route_lane[brick_route[b]], b % 8));
    for (int b = 16; b < 18; b++)
      if (brick_route[b] >= 0 && route_lane[brick_route[b]] != 4 && route_lane[brick_route[b]] != 5)
        fail($sformatf("%s went to lane %0d, only lanes 4 and 5 could take it", brick_name(b), route_lane[brick_route[b]]));
    check_counters(2'b00, "after the busy run");
  endtask

  // Core reset at a spread of beat positions in a frame, each followed by a good brick
  task automatic run_restart();
    int mark;
    int positions [14];
    int bad;
    int good;
    int target;
    int smallest [3];
    int order [MaxBricks];
    load_case("reset");
    watchdog_cycles = 80000;
    route_check_on = 1'b1;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);
    positions = '{0, 1, 2, 4, 7, 8, 9, 31, 100, 200, 255, 262, 263, 264};
    // the good bricks are the three smallest non-empty ones, to keep the run short
    largest_bricks(order);
    for (int i = 0; i < 3; i++)
      smallest[i] = order[0];
    for (int i = case_bricks - 1, j = 0; i >= 0 && j < 3; i--)
      if (brick_voxels[order[i]] > 0) begin
        smallest[j] = order[i];
        j = j + 1;
      end
    for (int i = 0; i < $size(positions); i++) begin
      mark = error_count;
      bad = i % case_bricks;
      good = smallest[i % 3];
      target = frames_begun + 1;
      fork
        send_cycling_from(bad, positions[i]);
        reset_at(target, positions[i], 0, CoreResetCycles + pick(random_main, 0, 8));
      join
      if (brick_state[bad] == Pending)
        fail($sformatf("%s is still pending after the reset", brick_name(bad)));
      send_frames(good, 1);
      wait_brick(good, 3000);
      if (brick_state[good] != Done)
        fail($sformatf("the good %s after the reset at beat %0d did not come out", brick_name(good), positions[i]));
      if (!brick_at_release[good])
        fail($sformatf("the good %s was not offered in the first clk cycle after the release", brick_name(good)));
      case_end($sformatf("restart after rst_n at beat %0d", positions[i]), mark,
               "the abandoned frame lost, a new header offered in the first clk cycle after the release taken as a header and its brick correct");
    end
    wait_bricks(4000);
    mark = error_count;
    check_release_offers();
    check_counters(2'b00, "after the restarts");
    case_end("counters after the restarts", mark, "BRICKS_IN, BRICKS_DONE, VOXELS_OUT and STATUS against the bricks since the last reset");
  endtask

  task automatic send_cycling_from(input int f, input int position);
    bit abandoned;
    send_frame(f, abandoned);
    if (!abandoned && position < frame_length[f])
      fail($sformatf("frame %0d was sent whole, the reset meant for beat %0d came too late", f, position));
  endtask

  // ---------------------------------------------------------------------------

  initial begin : main
    read_settings();
    $display("BENCH NOTE test %s, seed %0d, clk %0.4f ns, reg_clk phase %0.3f ns", test_name, seed, clk_period_ns, reg_phase_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "nearfield": run_nearfield();
      "malformed": run_malformed();
      "edges": run_edges();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_min": run_reset_min();
      "registers": run_registers();
      "busy": run_busy();
      "restart": run_restart();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    check_routes();
    finish_run();
  end

endmodule
