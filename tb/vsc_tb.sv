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
  localparam logic [31:0] IdValue = 32'h5653_4302;
  localparam logic [31:0] StatusIdle = 32'h00FF_0000;

  // counters, indexed as their registers
  localparam int Counters = 3;
  localparam int CountIn = 0;
  localparam int CountDone = 1;
  localparam int CountVoxels = 2;
  localparam int SettleCycles = 8;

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

  // the two power-up cases start with one clock held low
  bit clk_on = 1'b1;
  bit reg_clk_on = 1'b1;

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
    clk_on = (test_name != "reset_core");
    reg_clk_on = (test_name != "reset_reg");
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

  // A clock held low by clk_on or reg_clk_on keeps the edges of the free-running one, so that
  // it starts again in its old phase to the other clock.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin : core_clock
    real edge_ns;
    bit level;
    read_settings();
    edge_ns = 0.0;
    level = 1'b0;
    forever begin
      edge_ns = edge_ns + clk_period_ns / 2.0;
      #(edge_ns - $realtime);
      level = ~level;
      clk = level && clk_on;
    end
  end

  initial begin : register_clock
    real edge_ns;
    bit level;
    read_settings();
    edge_ns = reg_phase_ns;
    level = 1'b0;
    forever begin
      #(edge_ns - $realtime);
      level = ~level;
      reg_clk = level && reg_clk_on;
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
    case_errors(label, error_count - errors_before, checked);
  endfunction

  function automatic void case_errors(input string label, input int errors, input string checked);
    if (errors == 0) begin
      cases_passed = cases_passed + 1;
      $display("BENCH CASE %s: passed, %s", label, checked);
    end else begin
      cases_failed = cases_failed + 1;
      $display("BENCH CASE %s: FAILED with %0d errors, %s", label, errors, checked);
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
  int lane_beat_at [Lanes];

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

  // By clk edge, for the counter windows: the edge's time, the running totals of the port
  // events, and the beats taken at the east ports
  realtime edge_time [MaxCycles];
  int cumulative_frames [MaxCycles];
  int cumulative_bricks [MaxCycles];
  byte edge_beats [MaxCycles];
  int frames_total = 0;
  int bricks_done_total = 0;

  always @(posedge clk)
    if (cycle < MaxCycles)
      edge_time[cycle] = $realtime;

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
      lane_beat_at[l] = -1;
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
  bit west_hold = 1'b0;
  int west_held = -1;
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
      frames_total = frames_total + 1;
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
    if (cycle < MaxCycles)
      cumulative_frames[cycle] = frames_total;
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

      // a first beat held back by the bench, to be offered at a clk edge of its choice
      if (k == 0 && west_hold) begin
        s_axis_tvalid = 1'b0;
        west_held = f;
        wait (!west_hold);
        west_held = -1;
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
  bit hold_brick_end [Ports] = '{1'b0, 1'b0, 1'b0, 1'b0};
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
        east_ready[p] = !(hold_brick_end[p] && east_valid[p] === 1'b1 && east_last[p] === 1'b1);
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
    lane_beat_at[lane] = cycle;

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
      bricks_done_total = bricks_done_total + 1;
      if (route >= 0 && route < MaxRoutes)
        route_end[route] = cycle;
    end
    return count;
  endfunction

  always @(posedge clk) begin
    int voxels_now;
    int beats_now;
    voxels_now = 0;
    beats_now = 0;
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
              beats_now = beats_now + 1;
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
    if (cycle < MaxCycles) begin
      cumulative_voxels[cycle] = voxels_total;
      cumulative_bricks[cycle] = bricks_done_total;
      edge_beats[cycle] = byte'(beats_now);
    end
  end

  // ---------------------------------------------------------------------------
  // Resets

  int resets_with_ready = 0;
  int resets_with_valid = 0;
  int reg_resets = 0;
  int reg_resets_with_ack = 0;

  // set where the bench releases reg_rst_n, ahead of any access that starts at the same time
  realtime reg_release_time = 0;
  realtime core_release_time = 0;

  always @(negedge rst_n) begin
    core_resets = core_resets + 1;
    lose_bricks();
    for (int c = 0; c < Counters; c++)
      start_at(c, cycle, cycle);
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
    core_release_time = $realtime;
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

  // the reg_clk edge that took the last request in a running port, and whether no reset met it
  realtime access_taken_time = 0;
  bit access_clean = 1'b0;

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

  // Counter windows
  //
  // A counter holds the port events at clk edges from its start on. A read taken at the reg_clk
  // edge R returns the events at edges before F, the first clk edge at or after R, with or
  // without those at F. A clear taken at R starts the count at F or at F + 1. Where a reset
  // meets a clear, the start is only known to lie between two edges. A clear that reg_rst_n may
  // have abandoned leaves a second start, the one from before it, until a read tells them apart.

  int start_low [Counters] = '{0, 0, 0};
  int start_high [Counters] = '{0, 0, 0};
  bit start_either [Counters] = '{1'b0, 1'b0, 1'b0};
  int other_low [Counters] = '{0, 0, 0};
  int other_high [Counters] = '{0, 0, 0};
  bit start_unknown [Counters] = '{1'b0, 1'b0, 1'b0};

  function automatic logic [15:0] counter_address(input int c);
    case (c)
      CountIn: return AddrBricksIn;
      CountDone: return AddrBricksDone;
      default: return AddrVoxelsOut;
    endcase
  endfunction

  function automatic string counter_name(input int c);
    case (c)
      CountIn: return "BRICKS_IN";
      CountDone: return "BRICKS_DONE";
      default: return "VOXELS_OUT";
    endcase
  endfunction

  function automatic int counter_of(input logic [15:0] address);
    for (int c = 0; c < Counters; c++)
      if (address == counter_address(c))
        return c;
    return -1;
  endfunction

  // The first clk edge at or after time t, which must not lie in the future
  function automatic int edge_at_or_after(input realtime t);
    int j;
    j = (cycle < MaxCycles) ? cycle : MaxCycles - 1;
    while (j > 0 && edge_time[j - 1] >= t)
      j = j - 1;
    return j;
  endfunction

  // Events of counter c at clk edges up to and including edge j
  function automatic int events_to(input int c, input int j);
    if (j < 0)
      return 0;
    if (j >= MaxCycles || j >= cycle) begin
      fail($sformatf("the %s window reaches clk edge %0d, outside the bench's record", counter_name(c), j));
      return 0;
    end
    case (c)
      CountIn: return cumulative_frames[j];
      CountDone: return cumulative_bricks[j];
      default: return cumulative_voxels[j];
    endcase
  endfunction

  function automatic void start_at(input int c, input int low, input int high);
    start_low[c] = low;
    start_high[c] = high;
    start_either[c] = 1'b0;
    start_unknown[c] = 1'b0;
  endfunction

  // What a read whose window opens at edge f may return from a count started between low and
  // high: the events of whole clk edges from the start to f - 1 or to f
  function automatic void read_bounds(input int c, input int f, input int low, input int high, output int least, output int most);
    least = events_to(c, f - 1) - events_to(c, high - 1);
    most = events_to(c, f) - events_to(c, low - 1);
    if (least < 0)
      least = 0;
  endfunction

  function automatic bit read_fits(input int c, input logic [31:0] value, input int f, input int low, input int high);
    for (int start = low; start <= high; start++)
      for (int last = f - 1; last <= f; last++)
        if (int'(value) == ((last >= start) ? events_to(c, last) - events_to(c, start - 1) : 0))
          return 1'b1;
    return 1'b0;
  endfunction

  // Checks a read of counter c taken at the reg_clk edge at time taken. Returns 1 if the value fits
  // the current start, 2 if only the start from before an abandoned clear, 0 if neither.
  function automatic int counter_check(input int c, input logic [31:0] value, input realtime taken, input string label);
    int f;
    int least;
    int most;
    int other_least;
    int other_most;
    bit fits;
    bit fits_other;
    if (start_unknown[c]) begin
      fail($sformatf("%s: the bench cannot tell where the count of %s starts", label, counter_name(c)));
      return 0;
    end
    f = edge_at_or_after(taken);
    read_bounds(c, f, start_low[c], start_high[c], least, most);
    fits = read_fits(c, value, f, start_low[c], start_high[c]);
    fits_other = 1'b0;
    if (start_either[c]) begin
      read_bounds(c, f, other_low[c], other_high[c], other_least, other_most);
      fits_other = read_fits(c, value, f, other_low[c], other_high[c]);
    end
    if (!fits && !fits_other) begin
      if (start_either[c])
        fail($sformatf("%s: %s reads %0d, the window gives %0d to %0d if the clear took effect and %0d to %0d if not",
                       label, counter_name(c), value, least, most, other_least, other_most));
      else
        fail($sformatf("%s: %s reads %0d, the window gives %0d to %0d (count from clk edge %0d to %0d, read at edge %0d)",
                       label, counter_name(c), value, least, most, start_low[c], start_high[c], f));
      return 0;
    end
    if (start_either[c] && !fits) begin
      start_at(c, other_low[c], other_high[c]);
      return 2;
    end
    if (start_either[c] && fits_other)
      return 3;
    start_either[c] = 1'b0;
    return 1;
  endfunction

  // A write to a counter clears it. A clear that a core reset met, or that was taken within
  // SettleCycles of the release of rst_n, starts the count somewhere from the reset to the clear's
  // reg_ack. One taken at the release of reg_rst_n is taken from the second reg_clk edge after it.
  function automatic void counter_written(input int c, input bit completed, input bit core_met, input bit after_release,
                                          input realtime taken);
    int f;
    int answered;
    if (c < 0)
      return;
    if (!completed && (core_met || after_release || start_either[c])) begin
      start_unknown[c] = 1'b1;
      return;
    end
    f = edge_at_or_after(after_release ? taken + reg_period_ns : taken);
    if (!completed) begin
      other_low[c] = start_low[c];
      other_high[c] = start_high[c];
      start_low[c] = f;
      start_high[c] = f + 1;
      start_either[c] = 1'b1;
      return;
    end
    if (!core_met && !after_release) begin
      start_at(c, f, f + 1);
      return;
    end
    answered = edge_at_or_after(ack_time_last);
    if (core_met)
      start_at(c, start_low[c], (answered > start_low[c]) ? answered : start_low[c]);
    else
      start_at(c, f, (answered > f) ? answered : f);
  endfunction

  // One access. With at_once the request rises now rather than after the next reg_clk edge.
  // A reg_rst_n during the access abandons it (completed stays 0).
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input bit at_once, output logic [31:0] read_data, output bit completed);
    int resets_before;
    int core_resets_before;
    int waited;
    bit timed;
    bit in_core_reset;
    bit core_met;
    bit after_release;
    realtime started;
    realtime taken;
    completed = 1'b0;
    read_data = '0;
    if (!at_once) begin
      @(posedge reg_clk);
      #(reg_drive_delay_ns);
    end
    resets_before = reg_resets;
    core_resets_before = core_resets;
    started = $realtime;
    taken = 0;
    in_core_reset = (rst_n !== 1'b1);
    // the limit of 8 reg_clk cycles holds with clk at its functional period
    timed = (clk_period_ns < 0.75) && (rst_n === 1'b1) && (reg_rst_n === 1'b1) && (started - reg_release_time > 5.0 * reg_period_ns);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (taken == 0)
        taken = $realtime;
      #(reg_drive_delay_ns);
      if (reg_resets != resets_before) begin
        reg_req = 1'b0;
        access_taken_time = taken;
        access_clean = 1'b0;
        if (write)
          counter_written(counter_of(address), 1'b0, in_core_reset || core_resets != core_resets_before ||
                          taken - core_release_time < SettleCycles * clk_period_ns,
                          taken - reg_release_time < reg_period_ns, taken);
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

    // where the access meets a reset, the counter windows are wider
    core_met = in_core_reset || core_resets != core_resets_before || taken - core_release_time < SettleCycles * clk_period_ns;
    after_release = taken - reg_release_time < reg_period_ns;
    access_taken_time = taken;
    access_clean = !core_met && !after_release && reg_resets == resets_before;
    if (write)
      counter_written(counter_of(address), reg_resets == resets_before, core_met, after_release, taken);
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

  // A read of counter c, checked against its window. fit is counter_check's answer.
  task automatic counter_read(input int c, input bit at_once, input string label, output logic [31:0] value, output int fit);
    bit completed;
    fit = 0;
    reg_access(1'b0, counter_address(c), 32'h0, at_once, value, completed);
    if (!completed || !access_clean)
      fail($sformatf("%s: the read of %s met a reset, so its window is not known", label, counter_name(c)));
    else
      fit = counter_check(c, value, access_taken_time, label);
  endtask

  task automatic counter_expect(input int c, input string label);
    logic [31:0] value;
    int fit;
    counter_read(c, 1'b0, label, value, fit);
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

  // Both resets fall just after time zero, since a two-state start gives an asynchronous clear no power-up level
  task automatic resets_at_power_up();
    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.001;
    checks_on = 1'b1;
    reg_checks_on = 1'b1;
  endtask

  // An access raised now while the core is in reset. It must be answered only after rst_n is
  // released, by the access that the core then makes.
  task automatic access_held_by_core(input bit write, input logic [15:0] address, input logic [31:0] data, input string label,
                                     output logic [31:0] value);
    bit completed;
    realtime requested;
    requested = $realtime;
    forbid_ack_in_reset = 1'b1;
    reg_access(write, address, data, 1'b1, value, completed);
    forbid_ack_in_reset = 1'b0;
    if (!completed)
      fail({label, ": the access did not complete"});
    else if (rst_n !== 1'b1 || core_release_time < requested || ack_time_last < core_release_time)
      fail($sformatf("%s: reg_ack seen at %0.3f ns, before the core was out of reset", label, ack_time_last));
  endtask

  // Power-up with reg_clk running and clk not yet started
  task automatic power_up_without_clk();
    logic [31:0] unused;
    int mark;
    mark = error_count;
    resets_at_power_up();
    repeat (RegResetCycles) @(posedge reg_clk);
    #(reg_drive_delay_ns);
    reg_rst_n = 1'b1;
    reg_release_time = $realtime;
    fork
      access_held_by_core(1'b1, AddrCtrl, 32'h5A, "CTRL write at power-up", unused);
      begin
        repeat (30) @(posedge reg_clk);
        clk_on = 1'b1;
        repeat (CoreResetCycles) @(posedge clk);
        #(drive_delay_ns);
        rst_n = 1'b1;
      end
    join
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h5A, "CTRL after the write at power-up");
    lane_mask = 8'h5A;
    case_end("power-up with reg_clk running and clk not yet started", mark,
             "both resets from just after time zero, a CTRL write of 0x5A raised in the first reg_clk cycle after reg_rst_n, clk started 30 reg_clk cycles later and rst_n released after 16 clk cycles: reg_ack low until the core was out of reset, CTRL then 0x5A");
  endtask

  // Power-up with clk running and reg_clk not yet started. Whatever the register side holds, no
  // register may be written or cleared.
  task automatic power_up_without_reg_clk();
    int mark;
    int started;
    mark = error_count;
    resets_at_power_up();
    repeat (CoreResetCycles) @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
    started = cycle;
    send_frames(0, 3);
    wait_bricks(4000);
    cycles(2000);
    reg_clk_on = 1'b1;
    repeat (RegResetCycles) @(posedge reg_clk);
    #(reg_drive_delay_ns);
    reg_rst_n = 1'b1;
    reg_release_time = $realtime;
    check_counters(2'b00, "after the power-up without reg_clk");
    case_end("power-up with clk running and reg_clk not yet started", mark,
             $sformatf("both resets from just after time zero, rst_n released after 16 clk cycles, 3 frames converted, reg_clk started %0d clk cycles after the release and reg_rst_n released after 4 reg_clk cycles: CTRL 0xFF, STATUS idle, the counters against the traffic",
                       cycle - started));
  endtask

  // Counters against the traffic seen since the last core reset or clear, status and control
  task automatic check_counters(input logic [1:0] status_bits, input string label);
    for (int c = 0; c < Counters; c++)
      counter_expect(c, label);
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
    fork
      for (int pass = 0; pass < WorkloadPasses; pass++)
        send_frames(0, case_bricks);
      begin
        // counter clears once every lane holds two bricks and the east ports run at the full rate
        wait (first_stall >= 0);
        wait (cycle >= first_stall + 200);
        full_rate_clears(first_stall + 23000);
      end
    join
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
    power_up_without_clk();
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
        clears_meeting_core_reset();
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
    power_up_without_reg_clk();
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

    fork
      send_continuously();
      begin
        clears_meeting_register_reset();
        sending = 1'b0;
      end
    join
    wait_bricks(4000);
    check_counters(2'b00, "after the clears that reg_rst_n met");

    // a write request left behind by reg_rst_n with reg_clk stopped
    watchdog_cycles = cycle + 30000;
    writes_left_by_register_reset();
  endtask

  // A CTRL write whose request level rose at the last reg_clk edge, when reg_rst_n and rst_n
  // assert together a fraction of a clk cycle later. reg_clk then stays low until the core has
  // left its reset and converted some frames, so the register side's flops keep the request
  // all that time and only its reset can hide it from the core.
  task automatic write_left_by_register_reset(input real fraction, input logic [7:0] written, input int first_frame,
                                              output int traffic);
    logic [31:0] unused;
    logic [31:0] value;
    bit completed;
    int released;
    if (lane_mask_unsure || written == lane_mask || written == 8'hFF)
      fail($sformatf("the write of 0x%02h could not be told from CTRL 0x%02h", written, lane_mask));
    fork
      reg_access(1'b1, AddrCtrl, {24'h0, written}, 1'b0, unused, completed);
      begin
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        #(fraction * clk_period_ns);
        reg_clk_on = 1'b0;
        fork
          register_reset_now(RegResetCycles);
          begin
            core_reset_now(CoreResetCycles);
            released = cycle;
            send_frames(first_frame, 2);
            wait_bricks(4000);
            cycles(2000);
            traffic = cycle - released;
            reg_clk_on = 1'b1;
          end

          // The edge checks of reg_ack see nothing while reg_clk is stopped, so it is watched here.
          begin
            #0.001;
            wait (reg_ack !== 1'b0 || reg_rst_n === 1'b1);
            if (reg_rst_n !== 1'b1)
              fail("reg_ack rose while reg_rst_n was asserted and reg_clk stopped");
          end
        join
      end
    join
    if (completed)
      fail("the CTRL write completed although reg_rst_n met it");
    reg_read(AddrCtrl, value);
    if (value !== 32'hFF)
      fail($sformatf("CTRL reads 0x%08h after the core reset, expected 0x000000ff; 0x%02h is the write that reg_rst_n abandoned",
                     value, written));
    lane_mask = value[7:0];
    check_counters(2'b00, $sformatf("after a CTRL write left by reg_rst_n %0.1f clk cycles after its request", fraction));
  endtask

  // three stop points, one stated case
  task automatic writes_left_by_register_reset();
    real fractions [3];
    logic [7:0] values [3];
    int mark;
    int errors_before;
    int traffic;
    int failed;
    string failed_at;
    fractions = '{0.1, 0.3, 0.5};
    values = '{8'h3C, 8'hC3, 8'h5A};
    mark = error_count;
    failed = 0;
    failed_at = "";
    traffic = 0;
    for (int i = 0; i < 3; i++) begin
      errors_before = error_count;
      write_left_by_register_reset(fractions[i], values[i], 2 * i, traffic);
      if (error_count != errors_before) begin
        failed = failed + 1;
        failed_at = {failed_at, $sformatf(" %0.1f", fractions[i])};
      end
    end
    if (failed > 0)
      $display("BENCH NOTE stops that failed, in clk cycles after the request's reg_clk edge:%s", failed_at);
    case_end("a CTRL write left by reg_rst_n with reg_clk stopped and rst_n asserted with it", mark,
             $sformatf("both resets asserted 0.1, 0.3 and 0.5 clk cycles after the reg_clk edge that raised the request level (%0d failed), rst_n released after 16 clk cycles, 2 frames converted, reg_clk started about %0d clk cycles after the release and reg_rst_n released after 4 reg_clk cycles: reg_ack low while reg_rst_n was asserted, the write never made, CTRL 0xFF, STATUS idle, the counters against the traffic since the core reset",
                       failed, traffic));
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

    // clk stopped under rst_n through a crossing
    watchdog_cycles = cycle + 100000;
    stopped_clock_sweep(1'b1);
    stopped_clock_sweep(1'b0);
  endtask

  // clk stopped under rst_n in clk cycle k after the request of a STATUS read. reg_rst_n then
  // abandons the read, and a CTRL write or an ID read raised in the first reg_clk cycle after its
  // release waits for the core, whose clock starts again 40 reg_clk cycles later.
  task automatic stop_in_crossing(input int k, input bit write, input logic [31:0] written, output bit abandoned);
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] after;
    bit completed;
    string label;
    label = $sformatf("%s after clk stopped %0d clk cycles into a read", choose(write, "CTRL write", "ID read"), k);
    value = '0;
    fork
      reg_access(1'b0, AddrStatus, 32'h0, 1'b0, unused, completed);
      begin
        @(posedge reg_clk);
        #(reg_drive_delay_ns + real'(k) * clk_period_ns);
        @(posedge clk);
        #(0.3 * clk_period_ns);
        if ($realtime - reg_edge_time < 0.1 || $realtime - reg_edge_time > reg_period_ns - 0.1)
          #0.2;
        clk_on = 1'b0;
        fork
          core_reset_now(CoreResetCycles);
          begin
            @(posedge reg_clk);
            #(0.3 * reg_period_ns);
            register_reset_now(RegResetCycles);
            fork
              access_held_by_core(write, write ? AddrCtrl : AddrId, written, label, value);
              begin
                repeat (40) @(posedge reg_clk);
                clk_on = 1'b1;
              end
            join
          end
        join
      end
    join
    abandoned = !completed;
    if (write) begin
      reg_read(AddrCtrl, after);
      if (after !== written)
        fail($sformatf("%s: CTRL reads 0x%08h afterwards, expected 0x%08h", label, after, written));
      lane_mask = after[7:0];
    end else if (value !== IdValue) begin
      fail($sformatf("%s: ID reads 0x%08h", label, value));
    end
  endtask

  // Every stop point of one crossing, with one kind of new access
  task automatic stopped_clock_sweep(input bit write);
    logic [31:0] value;
    bit completed;
    bit abandoned;
    realtime started;
    int span;
    int mark;
    int errors_before;
    int dropped;
    int failed;
    string failed_at;
    mark = error_count;
    @(posedge reg_clk);
    #(reg_drive_delay_ns);
    started = $realtime;
    reg_access(1'b0, AddrStatus, 32'h0, 1'b1, value, completed);
    span = int'((ack_time_last - started) / clk_period_ns);
    dropped = 0;
    failed = 0;
    failed_at = "";
    for (int k = 0; k <= span; k++) begin
      errors_before = error_count;
      stop_in_crossing(k, write, {24'h0, 8'h5A ^ 8'(k)}, abandoned);
      if (abandoned)
        dropped = dropped + 1;
      if (error_count != errors_before) begin
        failed = failed + 1;
        failed_at = {failed_at, $sformatf(" %0d", k)};
      end
    end
    if (failed > 0)
      $display("BENCH NOTE stop points that failed:%s", failed_at);
    case_end($sformatf("clk stopped under rst_n in each clk cycle of a crossing, then reg_rst_n and %s", choose(write, "a CTRL write", "an ID read")), mark,
             $sformatf("%0d stop points from the request of a STATUS read to its reg_ack (%0d failed), %0d reads abandoned by reg_rst_n, %s raised in the first reg_clk cycle after its release, clk started 40 reg_clk cycles later: reg_ack low until the core was out of reset, %s",
                       span + 1, failed, dropped, choose(write, "a CTRL write", "an ID read"),
                       choose(write, "CTRL then the written value", "ID 0x56534302")));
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

  // ---------------------------------------------------------------------------
  // Counter clears

  localparam int PhaseSteps = 16;
  localparam int AimedEach = 2;
  localparam int HoldSpacing = 2;

  // Called at a reg_clk edge: the reg_clk edge some periods ahead (the next one for a request
  // raised now), the first clk edge at or after it, and how far that clk edge lies after it.
  // Rising clk edge j comes at (2j + 1) half periods, to the ps.
  function automatic longint edge_ps(input int j);
    return longint'($floor(real'(2 * j + 1) * clk_period_ns * 500.0 + 0.5));
  endfunction

  function automatic void next_request_edge(output realtime request_edge, output int f, output realtime lead);
    request_edge_ahead(1, request_edge, f, lead);
  endfunction

  function automatic void request_edge_ahead(input int periods, output realtime request_edge, output int f, output realtime lead);
    longint request_ps;
    request_edge = $realtime + real'(periods) * reg_period_ns;
    request_ps = longint'($floor(request_edge * 1000.0 + 0.5));
    f = int'($floor(request_edge / clk_period_ns - 0.5)) - 1;
    if (f < 0)
      f = 0;
    while (edge_ps(f) < request_ps)
      f = f + 1;
    lead = real'(edge_ps(f) - request_ps) / 1000.0;
  endfunction

  // A clear of counter c while the block is idle, the read in the first reg_clk cycle after it
  task automatic clear_idle(input int c, input logic [31:0] data);
    logic [31:0] held [Counters];
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;
    int fit;
    int mark;
    mark = error_count;
    for (int k = 0; k < Counters; k++)
      counter_read(k, 1'b0, {counter_name(k), " before the idle clear"}, held[k], fit);
    if (held[c] == 0)
      fail($sformatf("%s holds 0 before its clear, so the clear would show nothing", counter_name(c)));
    reg_access(1'b1, counter_address(c), data, 1'b0, unused, completed);
    if (!completed)
      fail($sformatf("the clear of %s did not complete", counter_name(c)));
    counter_read(c, 1'b1, {counter_name(c), " after its idle clear"}, value, fit);
    if (value !== 32'h0)
      fail($sformatf("%s reads %0d in the first reg_clk cycle after its clear, expected 0", counter_name(c), value));
    for (int k = 0; k < Counters; k++) begin
      if (k == c)
        continue;
      counter_read(k, 1'b0, {counter_name(k), " after another counter's clear"}, value, fit);
      if (value !== held[k])
        fail($sformatf("the clear of %s changed %s from %0d to %0d", counter_name(c), counter_name(k), held[k], value));
    end
    case_end($sformatf("a clear of %s while idle", counter_name(c)), mark,
             $sformatf("%0d before, a write of 0x%08h, 0 in a read raised in the first reg_clk cycle after the clear, the other two counters unchanged",
                       held[c], data));
  endtask

  // A clear of counter c whose window opens at clk edge F, against one event at edge F + offset:
  // the first header beat of frame copy, or the last beat of brick copy held at m0 until then.
  // With on_edge, the request waits for a reg_clk edge that falls on a clk edge, where F is that
  // clk edge. Returns the event's edge against the window's actual F, and the read after the clear.
  task automatic clear_against(input int c, input int offset, input int copy, input bit on_edge, output int shift, output logic [31:0] value);
    realtime request_edge;
    realtime lead;
    logic [31:0] unused;
    bit completed;
    bit abandoned;
    int target;
    int f;
    int fit;
    int at;
    do begin
      @(posedge reg_clk);
      next_request_edge(request_edge, f, lead);
    end while (on_edge && lead != 0);
    target = f + offset;
    fork
      begin
        #(reg_drive_delay_ns);
        reg_access(1'b1, counter_address(c), 32'h0, 1'b1, unused, completed);
        if (!completed || !access_clean)
          fail($sformatf("the clear of %s against an event did not complete cleanly", counter_name(c)));
        f = edge_at_or_after(access_taken_time);
        if (on_edge && edge_time[f] != access_taken_time)
          fail($sformatf("the clear of %s meant for a reg_clk edge on a clk edge came %0.0f ps before one", counter_name(c),
                         1000.0 * (edge_time[f] - access_taken_time)));
        counter_read(c, 1'b1, $sformatf("%s cleared against an event %0d clk edges from its window", counter_name(c), offset), value, fit);
      end
      begin
        wait (cycle >= target);
        if (c == CountIn) begin
          #(drive_delay_ns);
          send_frame(copy, abandoned);
        end else begin
          hold_brick_end[0] = 1'b0;
        end
      end
    join
    at = (c == CountIn) ? ((brick_route[copy] >= 0) ? route_cycle[brick_route[copy]] : -1) : brick_last_beat[copy];
    if (at != target && !(on_edge && at == f + offset))
      fail($sformatf("the %s event was meant for clk edge %0d and came at %0d", counter_name(c), target, at));
    shift = at - f;
  endtask

  // Clears against single port events at each clk edge from two before F to two after it, each
  // brick alone on lane 0: BRICKS_IN against the brick's first header beat, then BRICKS_DONE or
  // VOXELS_OUT against its last beat, held at m0 until its edge. Three more steps put the event
  // at F + 1 with the reg_clk edge on a clk edge, the one phase at which the simulation's
  // synchronizer takes the request at F + 1.
  task automatic clears_at_events(input int b);
    int cleared [Counters][5];
    int counted [Counters][5];
    int errors [Counters];
    int edge_steps [Counters];
    bit on_edge;
    int mark;
    int copy;
    int offset;
    int c;
    int shift;
    int weight;
    logic [31:0] value;
    string outcome;
    for (int k = 0; k < Counters; k++) begin
      errors[k] = 0;
      edge_steps[k] = 0;
      for (int j = 0; j < 5; j++) begin
        cleared[k][j] = 0;
        counted[k][j] = 0;
      end
    end
    reg_write(AddrCtrl, 32'h01);
    for (int step = 0; step < 13; step++) begin
      offset = (step < 10) ? step % 5 - 2 : 1;
      copy = make_twin(b);
      hold_brick_end[0] = 1'b1;
      for (int pass = 0; pass < 2; pass++) begin
        if (step < 10)
          c = (pass == 0) ? CountIn : (step % 2 == 0) ? CountDone : CountVoxels;
        else
          c = (pass == 0) ? CountIn : (step == 12) ? CountVoxels : CountDone;
        on_edge = (step == 10 && pass == 0) || (step > 10 && pass == 1);
        edge_steps[c] += on_edge ? 1 : 0;
        if (pass == 1)
          wait (brick_state[copy] == Pending && brick_next[copy] == brick_beats[copy] - 1 && east_valid[0] === 1'b1 &&
                east_last[0] === 1'b1 && east_ready[0] === 1'b0);
        weight = (c == CountVoxels) ? brick_voxels[copy] - 2 * (brick_beats[copy] - 1) : 1;
        mark = error_count;
        clear_against(c, offset, copy, on_edge, shift, value);
        if (shift < -2 || shift > 2) begin
          fail($sformatf("the %s event came %0d clk edges from the window, outside the sweep", counter_name(c), shift));
        end else if (value == 0) begin
          cleared[c][shift + 2] += 1;
          if (shift > 0)
            fail($sformatf("%s reads 0 after its clear, the event %0d clk edges after the window's first edge was lost", counter_name(c), shift));
        end else begin
          counted[c][shift + 2] += 1;
          if (shift < 0)
            fail($sformatf("%s reads %0d after its clear, the event %0d clk edges before the window's first edge was kept", counter_name(c), value, -shift));
          if (value != weight)
            fail($sformatf("%s reads %0d after its clear, the one event counts %0d", counter_name(c), value, weight));
        end
        errors[c] += error_count - mark;
      end
      wait_brick(copy, 2000);
    end
    hold_brick_end[0] = 1'b0;
    reg_write(AddrCtrl, 32'hFF);
    for (int k = 0; k < Counters; k++) begin
      outcome = "";
      for (int j = 0; j < 5; j++)
        outcome = {outcome, (j == 0) ? "" : "; ", $sformatf("%0d: %0d cleared, %0d counted", j - 2, cleared[k][j], counted[k][j])};
      case_errors($sformatf("a clear of %s against %s at each clk edge around its window", counter_name(k),
                            choose(k == CountIn, "a first header beat", choose(k == CountDone, "a brick's last beat", "a beat's voxels"))),
                  errors[k], $sformatf("the event at edges F - 2 to F + 2, F the first clk edge at or after the reg_clk edge that took the request, %0d of the steps with that reg_clk edge on F, each read in the first reg_clk cycle after the clear (edge %s)",
                                  edge_steps[k], outcome));
    end
  endtask

  // The clk edge of the last beat of the brick open on lane l, else -1. The prediction holds
  // while the partition's two lanes alternate on its port and the other lane's brick outlasts
  // this one, since each then sends every second cycle.
  function automatic int last_beat_edge(input int l);
    int other;
    int remaining;
    other = l ^ 1;
    if (lane_open[l] < 0 || lane_open[other] < 0)
      return -1;
    remaining = brick_beats[lane_open[l]] - brick_next[lane_open[l]];
    if (brick_beats[lane_open[other]] - brick_next[lane_open[other]] <= remaining)
      return -1;
    if (lane_beat_at[l] - lane_beat_at[other] != 1 && lane_beat_at[other] - lane_beat_at[l] != 1)
      return -1;
    if (lane_beat_at[l] < cycle - 2 && lane_beat_at[other] < cycle - 2)
      return -1;
    return lane_beat_at[l] + 2 * remaining;
  endfunction

  // The first offset from F, of -1, 0 and 1, that wants more aimed clears
  function automatic bit offset_wanted(input int aimed [3], output int offset);
    for (int j = 0; j < 3; j++)
      if (aimed[j] < AimedEach) begin
        offset = j - 1;
        return 1'b1;
      end
    offset = 0;
    return 1'b0;
  endfunction

  // The lane whose brick's last beat is predicted within one clk edge of F for a request taken
  // the given number of reg_clk periods ahead, at an offset that wants more aimed clears, else -1
  function automatic int lane_to_aim(input int periods, input int aimed [3], output int offset);
    realtime request_edge;
    realtime lead;
    int f;
    int predicted;
    request_edge_ahead(periods, request_edge, f, lead);
    for (int l = 0; l < Lanes; l++) begin
      predicted = last_beat_edge(l);
      offset = predicted - f;
      if (predicted >= 0 && offset >= -1 && offset <= 1 && aimed[offset + 1] < AimedEach)
        return l;
    end
    offset = 0;
    return -1;
  endfunction

  // A clear of counter c raised now for the next reg_clk edge, then a read in the first reg_clk
  // cycle after it against the window, and the full rate at the east ports from two clk edges
  // before the clear's window to the read's. Returns F of the clear and of the read.
  task automatic clear_at_full_rate(input int c, input logic [31:0] data, output bit done, output int f, output realtime lead,
                                    output int f_read, output logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    bit full;
    int fit;
    done = 1'b0;
    f = 0;
    lead = 0;
    f_read = 0;
    value = '0;
    reg_access(1'b1, counter_address(c), data, 1'b1, unused, completed);
    if (!completed || !access_clean) begin
      fail($sformatf("the clear of %s at the full rate did not complete cleanly", counter_name(c)));
      return;
    end
    f = edge_at_or_after(access_taken_time);
    lead = edge_time[f] - access_taken_time;
    counter_read(c, 1'b1, $sformatf("%s read after a clear at the full rate, %0.0f ps ahead of the clk edge", counter_name(c), 1000.0 * lead), value, fit);
    f_read = edge_at_or_after(access_taken_time);

    // every east port moved a beat at each edge from two before the clear's window to the read's
    full = 1'b1;
    for (int j = f - 2; j <= f_read + 1; j++)
      if (edge_beats[j] != 8'(Ports))
        full = 1'b0;
    if (!full)
      fail($sformatf("the clear of %s at %0.0f ps did not meet the full rate, some east port idled between clk edges %0d and %0d",
                     counter_name(c), 1000.0 * lead, f - 2, f_read + 1));
    done = 1'b1;
  endtask

  // Clears of each counter while all four east ports move a beat every cycle and frames wait at
  // the west port for a lane. The reg_clk edge that takes each request is stepped through a clk
  // period by choosing the edge, once for VOXELS_OUT on a clk edge, and a read follows in the
  // first reg_clk cycle after each clear.
  //
  // Aimed clears put a single event within one clk edge of F. BRICKS_DONE is cleared when a
  // brick's last beat is predicted there. For BRICKS_IN the next frame is held back at its first
  // beat until a lane is free, then offered so that it is taken at the chosen edge.
  task automatic full_rate_clears(input int give_up);
    bit stepped [Counters][PhaseSteps];
    int clears [Counters];
    int errors [Counters];
    int near [Counters];
    int on_edge [Counters];
    int least [Counters];
    int most [Counters];
    int aimed [Counters][3];
    int aimed_clears [Counters];
    int aimed_errors [Counters];
    int aimed_outside [Counters];
    int kept [Counters];
    int removed [Counters];
    int remaining;
    int mark;
    int step;
    int c;
    int f;
    int f_read;
    int lane;
    int offset;
    int target;
    int next_hold;
    int reach;
    int brick;
    int event_edge;
    int shift;
    bit done;
    bit waiting;
    realtime request_edge;
    realtime lead;
    realtime started;
    logic [31:0] value;
    for (int k = 0; k < Counters; k++) begin
      clears[k] = 0;
      errors[k] = 0;
      near[k] = 0;
      on_edge[k] = 0;
      least[k] = -1;
      most[k] = -1;
      aimed_clears[k] = 0;
      aimed_errors[k] = 0;
      aimed_outside[k] = 0;
      kept[k] = 0;
      removed[k] = 0;
      for (int j = 0; j < 3; j++)
        aimed[k][j] = 0;
      for (int j = 0; j < PhaseSteps; j++)
        stepped[k][j] = 1'b0;
    end
    remaining = Counters * PhaseSteps;
    next_hold = 0;
    reach = 12;
    while ((remaining > 0 || on_edge[CountVoxels] == 0 || offset_wanted(aimed[CountIn], offset) || offset_wanted(aimed[CountDone], offset))
           && cycle < give_up) begin
      @(posedge reg_clk);
      next_request_edge(request_edge, f, lead);

      c = -1;

      // a held first header beat, offered for an edge around F
      if (west_held >= 0 && s_axis_tready === 1'b1 && offset_wanted(aimed[CountIn], offset)) begin
        c = CountIn;
        brick = west_held;
        target = f + offset;
        #(reg_drive_delay_ns);
        mark = error_count;
        fork
          clear_at_full_rate(c, 32'h0, done, f, lead, f_read, value);
          begin
            wait (cycle >= target);
            #(drive_delay_ns);
            west_hold = 1'b0;
          end
        join
        event_edge = (brick_route[brick] >= 0 && brick_route[brick] < MaxRoutes) ? route_cycle[brick_route[brick]] : -1;
        if (event_edge != target)
          fail($sformatf("the first header beat of frame %0d, offered for clk edge %0d with s_axis_tready high, was taken at edge %0d",
                         brick, target, event_edge));
        next_hold = frames_total + HoldSpacing;
      end

      // a brick's last beat predicted within one clk edge of F
      lane = (c < 0) ? lane_to_aim(1, aimed[CountDone], offset) : -1;
      if (lane >= 0) begin
        c = CountDone;
        brick = lane_open[lane];
        #(reg_drive_delay_ns);
        mark = error_count;
        clear_at_full_rate(c, 32'h0, done, f, lead, f_read, value);
        event_edge = brick_last_beat[brick];
      end

      if (c >= 0) begin
        if (done) begin
          shift = event_edge - f;
          if (event_edge >= 0 && shift >= -1 && shift <= 1) begin
            aimed[c][shift + 1] += 1;
            if (shift == 0 && read_fits(c, value, f_read, f, f) && !read_fits(c, value, f_read, f + 1, f + 1))
              kept[c] += 1;
            if (shift == 0 && !read_fits(c, value, f_read, f, f) && read_fits(c, value, f_read, f + 1, f + 1))
              removed[c] += 1;
          end else begin
            aimed_outside[c] += 1;
          end
          aimed_clears[c] += 1;
        end
        aimed_errors[c] += error_count - mark;
        continue;
      end

      // Once the sweep is through, hold back the first beat of a later frame. The holds are some
      // frames apart, since the input has only 41 cycles a frame to spare at this rate.
      if (remaining == 0 && on_edge[CountVoxels] > 0 && frames_total >= next_hold && offset_wanted(aimed[CountIn], offset))
        west_hold = 1'b1;

      // keep the register port free for a last beat due within the span of a clear and its read
      waiting = 1'b0;
      for (int k = 2; k <= reach; k++)
        if (lane_to_aim(k, aimed[CountDone], offset) >= 0)
          waiting = 1'b1;
      if (waiting)
        continue;

      // a step of the sweep
      step = int'($floor(lead / clk_period_ns * PhaseSteps));
      if (step >= PhaseSteps)
        step = PhaseSteps - 1;
      c = -1;
      if (lead == 0 && on_edge[CountVoxels] == 0)
        c = CountVoxels;
      for (int k = 0; k < Counters; k++)
        if (c < 0 && !stepped[(clears[0] + clears[1] + clears[2] + k) % Counters][step])
          c = (clears[0] + clears[1] + clears[2] + k) % Counters;
      if (c < 0)
        continue;
      #(reg_drive_delay_ns);
      started = $realtime;
      mark = error_count;
      clear_at_full_rate(c, 32'hFFFF_0000 | 32'(16 * step + c), done, f, lead, f_read, value);
      reach = int'(($realtime - started) / reg_period_ns) + 2;
      if (!done) begin
        errors[c] += error_count - mark;
        continue;
      end
      step = int'($floor(lead / clk_period_ns * PhaseSteps));
      if (step >= PhaseSteps)
        step = PhaseSteps - 1;
      if (events_to(c, f + 1) != events_to(c, f - 2))
        near[c] += 1;
      if (lead == 0)
        on_edge[c] += 1;
      errors[c] += error_count - mark;
      if (least[c] < 0 || int'(value) < least[c])
        least[c] = int'(value);
      if (int'(value) > most[c])
        most[c] = int'(value);
      clears[c] += 1;
      if (!stepped[c][step]) begin
        stepped[c][step] = 1'b1;
        remaining = remaining - 1;
      end
    end
    west_hold = 1'b0;

    for (int k = 0; k < Counters; k++) begin
      int missing;
      missing = 0;
      for (int j = 0; j < PhaseSteps; j++)
        if (!stepped[k][j])
          missing += 1;
      if (missing > 0) begin
        fail($sformatf("the full-rate clears of %s missed %0d of %0d steps of the clk period before the traffic ended", counter_name(k), missing, PhaseSteps));
        errors[k] += 1;
      end
      if (k == CountVoxels && on_edge[k] == 0) begin
        fail("no full-rate clear of VOXELS_OUT had its reg_clk edge on a clk edge");
        errors[k] += 1;
      end
      case_errors($sformatf("a clear of %s at the full rate, the request stepped through a clk period", counter_name(k)), errors[k],
                  $sformatf("%0d clears, the reg_clk edge that took the request in each of %0d steps of %0.1f ps before the next clk edge (%0d on a clk edge), every east port moving a beat each cycle, %0d with an event within one clk edge of F, each read in the first reg_clk cycle after the clear within the window (%0d to %0d)",
                            clears[k], PhaseSteps, 1000.0 * clk_period_ns / PhaseSteps, on_edge[k], near[k], least[k], most[k]));
    end

    for (int k = CountIn; k <= CountDone; k++) begin
      if (aimed[k][0] == 0 || aimed[k][1] == 0 || aimed[k][2] == 0) begin
        fail($sformatf("the aimed full-rate clears of %s put their event at F - 1 in %0d, at F in %0d and at F + 1 in %0d before the traffic ended, at least one each is required",
                       counter_name(k), aimed[k][0], aimed[k][1], aimed[k][2]));
        aimed_errors[k] += 1;
      end
      case_errors($sformatf("a clear of %s at the full rate aimed at %s within one clk edge of F", counter_name(k),
                            choose(k == CountIn, "a first header beat", "a brick's last beat")), aimed_errors[k],
                  $sformatf("%0d clears %s, the event at F - 1 in %0d, at F in %0d (%0d kept, %0d removed), at F + 1 in %0d, outside in %0d, every east port moving a beat each cycle, each read in the first reg_clk cycle after the clear within the window",
                            aimed_clears[k], choose(k == CountIn, "with a held frame offered for its edge", "at a last beat predicted from the beats left"),
                            aimed[k][0], aimed[k][1], kept[k], removed[k], aimed[k][2], aimed_outside[k]));
    end
  endtask

  // The length of one register transfer in clk cycles, from before the request to after reg_ack falls
  task automatic transfer_cycles(output int span);
    logic [31:0] value;
    realtime started;
    @(posedge reg_clk);
    started = $realtime;
    reg_read(AddrId, value);
    span = int'(($realtime - started) / clk_period_ns) + 2;
  endtask

  // A clear raised in the first cycle after a reset ends. After reg_rst_n the port takes it two
  // reg_clk cycles later than a running port.
  task automatic clear_after_release(input int c, input string label);
    logic [31:0] unused;
    bit completed;
    bit after_register_reset;
    after_register_reset = (reg_rst_n === 1'b1) && ($realtime - reg_release_time < 0.5 * reg_period_ns);
    reg_access(1'b1, counter_address(c), 32'h0, 1'b1, unused, completed);
    if (!completed)
      fail({label, ": the clear did not complete"});
    if (completed && after_register_reset && port_ack_wait >= 0 && ack_wait_last < port_ack_wait + 2)
      fail($sformatf("%s: reg_ack seen %0d reg_clk edges after a clear raised at the release of reg_rst_n, a running port takes %0d",
                     label, ack_wait_last + 1, port_ack_wait + 1));
  endtask

  // A clear met by rst_n at the minimum length in every third clk cycle of its transfer, with
  // frames flowing, then a clear raised in the first cycle after a reset
  task automatic clears_meeting_core_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;
    int span;
    int mark;
    int positions;
    int c;
    int fit;
    mark = error_count;
    transfer_cycles(span);
    positions = 0;
    for (int k = -2; k < span; k += 3) begin
      c = positions % Counters;
      fork
        begin
          reg_access(1'b1, counter_address(c), 32'h0, 1'b0, unused, completed);
          if (!completed)
            fail($sformatf("the clear of %s that rst_n met %0d clk cycles after its request did not complete", counter_name(c), k));
        end
        begin
          @(posedge reg_clk);
          #(reg_drive_delay_ns + real'(k) * clk_period_ns);
          @(posedge clk);
          #(0.3 * clk_period_ns);
          core_reset_now(CoreResetCycles);
        end
      join
      cycles(pick(random_main, 40, 120));
      counter_read(c, 1'b0, $sformatf("%s after a clear that rst_n met %0d clk cycles after its request", counter_name(c), k), value, fit);
      positions = positions + 1;
    end
    case_end("a counter clear met by rst_n", mark,
             $sformatf("%0d positions every third clk cycle of a %0d-cycle transfer, each clear completed once, each counter then within the events from the reset and those after reg_ack",
                       positions, span));

    mark = error_count;
    for (int k = 0; k < Counters; k++) begin
      cycles(pick(random_main, 20, 200));
      core_reset(CoreResetCycles);
      clear_after_release(k, $sformatf("clear of %s after a core reset", counter_name(k)));
      cycles(pick(random_main, 40, 120));
      counter_read(k, 1'b0, $sformatf("%s after a clear raised at the release of rst_n", counter_name(k)), value, fit);
    end
    case_end("a counter clear in the first clk cycle after rst_n", mark,
             "each counter cleared by a request raised at the release, then within the events from the reset and those after reg_ack");
  endtask

  // A clear met by reg_rst_n at the minimum length in every third clk cycle of its transfer, with
  // frames flowing. After each reset either an ID read or a clear of another counter is raised in
  // the first reg_clk cycle.
  task automatic clears_meeting_register_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;
    int span;
    int mark;
    int errors_meeting;
    int errors_release;
    int positions;
    int releases;
    int c;
    int next;
    int fit;
    int took;
    int skipped;
    int unclear;
    errors_meeting = 0;
    errors_release = 0;
    transfer_cycles(span);
    positions = 0;
    releases = 0;
    took = 0;
    skipped = 0;
    unclear = 0;
    for (int k = -2; k < span; k += 3) begin
      c = positions % Counters;
      next = (c + 1) % Counters;
      mark = error_count;
      fork
        reg_access(1'b1, counter_address(c), 32'h0, 1'b0, unused, completed);
        begin
          @(posedge reg_clk);
          #(reg_drive_delay_ns + real'(k) * clk_period_ns);
          @(posedge clk);
          #(0.3 * clk_period_ns);
          if ($realtime - reg_edge_time < 0.1 || $realtime - reg_edge_time > reg_period_ns - 0.1)
            #0.2;
          register_reset_now(RegResetCycles);
        end
      join
      errors_meeting += error_count - mark;

      // in the first reg_clk cycle after the release, an ID read or a clear of the next counter
      mark = error_count;
      if (positions % 2 == 0) begin
        access_after_release(AddrId, IdValue, $sformatf("ID read at the release of reg_rst_n that met a clear %0d clk cycles after its request", k));
      end else begin
        clear_after_release(next, $sformatf("clear of %s at the release of reg_rst_n", counter_name(next)));
        cycles(pick(random_main, 20, 60));
        counter_read(next, 1'b0, $sformatf("%s after a clear raised at the release of reg_rst_n", counter_name(next)), value, fit);
        releases = releases + 1;
      end
      errors_release += error_count - mark;

      mark = error_count;
      cycles(pick(random_main, 20, 60));
      counter_read(c, 1'b0, $sformatf("%s after a clear that reg_rst_n met %0d clk cycles after its request", counter_name(c), k), value, fit);
      case (fit)
        1: took = took + 1;
        2: skipped = skipped + 1;
        3: unclear = unclear + 1;
        default: ;
      endcase
      // a read that fits both leaves the bench two starts, which a clear settles
      if (start_either[c])
        reg_write(counter_address(c), 32'h0);
      errors_meeting += error_count - mark;
      positions = positions + 1;
    end
    if (took == 0 || skipped == 0) begin
      fail($sformatf("the sweep did not cross the clear: %0d clears took effect and %0d did not", took, skipped));
      errors_meeting += 1;
    end
    if (releases == 0) begin
      fail("no clear was raised at the release of reg_rst_n");
      errors_release += 1;
    end
    case_errors("a counter clear met by reg_rst_n", errors_meeting,
                $sformatf("%0d positions every third clk cycle of a %0d-cycle transfer: %0d clears took effect with their window, %0d did not, %0d reads fitted both; each counter read against the window of the clear or of the count before it",
                          positions, span, took, skipped, unclear));
    case_errors("a counter clear in the first reg_clk cycle after reg_rst_n", errors_release,
                $sformatf("%0d clears raised at the release, each answered at least two reg_clk cycles later than in a running port, the counter then within the events from the second reg_clk edge after the release and those after reg_ack",
                          releases));
  endtask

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
    watchdog_cycles = 90000;
    route_margin = 160;
    route_check_on = 1'b1;
    power_up(CoreResetCycles + 4, RegResetCycles + 1);

    // reset values, and the ID of release 1.1, which ignores writes
    mark = error_count;
    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID");
    reg_write(AddrId, 32'h0);
    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID after a write of 0");
    case_end("ID of release 1.1", mark, $sformatf("ID reads 0x%08h after reset and after a write of 0", IdValue));
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'hFF, "CTRL after reset");
    reg_expect(AddrStatus, 32'hFFFF_FFFF, StatusIdle, "STATUS after reset");
    reg_expect(AddrBricksIn, 32'hFFFF_FFFF, 32'h0, "BRICKS_IN after reset");
    reg_expect(AddrBricksDone, 32'hFFFF_FFFF, 32'h0, "BRICKS_DONE after reset");
    reg_expect(AddrVoxelsOut, 32'hFFFF_FFFF, 32'h0, "VOXELS_OUT after reset");

    // unmapped addresses read 0 and ignore writes, ID and the read-only bits of STATUS ignore
    // writes, and a write clears a counter (all three hold 0 here)
    unmapped = '{16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h8004, 16'hFFFC, 16'h0006};
    for (int i = 0; i < 8; i++) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped address 0x%04h", unmapped[i]));
    end
    reg_write(AddrBricksIn, 32'h1234);
    reg_write(AddrVoxelsOut, 32'h1234);
    reg_write(AddrStatus, 32'hFFFF_FFFF);
    reg_expect(AddrBricksIn, 32'hFFFF_FFFF, 32'h0, "BRICKS_IN after a clear");
    reg_expect(AddrVoxelsOut, 32'hFFFF_FFFF, 32'h0, "VOXELS_OUT after a clear");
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

    // a clear of each counter while the block is idle, then clears against single events
    clear_idle(CountIn, 32'h0000_0000);
    clear_idle(CountDone, 32'hFFFF_FFFF);
    clear_idle(CountVoxels, 32'h1234_5678);
    clears_at_events(brick_small);
    check_counters(2'b00, "after the clears");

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
