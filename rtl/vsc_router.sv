// Brick router and the west-strip buses.
// At the first header beat of a frame the router picks a lane: the
// lowest-numbered enabled idle lane, else the lowest-numbered enabled lane
// that can take a brick, and holds the frame there while none can. Header
// words 0 to 30 are staged in flops and drained into the lane's header queue
// during the sample beats. Sample beats go out on the lane's bit of the
// sample bus, registered once here and once more beside each partition.
module vsc_router #(
  parameter int PARTITIONS = 4,
  localparam int LANES = 2 * PARTITIONS
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      beat_valid,
  input  logic [127:0]              beat_data,
  input  logic [8:0]                beat_count,
  output logic                      beat_ready,
  output logic                      frame_open,

  input  logic [LANES-1:0]          lane_enable,
  input  logic [LANES-1:0]          lane_free,
  input  logic [LANES-1:0]          lane_busy,
  output logic [LANES-1:0]          lane_free_q,
  output logic [LANES-1:0]          lane_busy_q,
  output logic                      lanes_ready,
  output logic                      brick_in,

  output logic [LANES-1:0]          write_valid,
  output logic [31:0]               write_data,
  output logic [LANES-1:0]          drain_armed,
  input  logic [LANES-1:0]          read_busy,

  output logic [128*PARTITIONS-1:0] smp_data,
  output logic [LANES-1:0]          smp_valid,
  output logic [PARTITIONS-1:0]     smp_last
);

  localparam int WORDS = 31;

  logic [LANES-1:0]   idle_lanes;
  logic [LANES-1:0]   free_lanes;
  logic [LANES-1:0]   choice;
  logic               choice_valid;
  logic               first_header;
  logic               take;
  logic               header_beat;
  logic               sample_beat;
  logic [LANES-1:0]   frame_lane;
  logic [31:0]        staging [WORDS];
  logic               draining;
  logic [4:0]         drain_count;
  logic               drain_step;
  logic [127:0]       bus_data;
  logic [LANES-1:0]   bus_valid;
  logic               bus_last;

  // Lane status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_free_q <= '0;
      lane_busy_q <= '0;
      lanes_ready <= 1'b0;
    end else begin
      lane_free_q <= lane_free;
      lane_busy_q <= lane_busy;
      lanes_ready <= &lane_free_q;
    end
  end

  // Lane choice, one cycle behind the status
  assign free_lanes = lane_enable & lane_free_q;
  assign idle_lanes = free_lanes & ~lane_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice <= '0;
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= |free_lanes;
      if (|idle_lanes)
        choice <= idle_lanes & (~idle_lanes + LANES'(1));
      else
        choice <= free_lanes & (~free_lanes + LANES'(1));
    end
  end

  // Frame steps
  assign first_header = beat_count == 9'd0;
  assign header_beat = beat_count < 9'd8;
  assign sample_beat = !header_beat;
  assign frame_open = choice_valid && !draining;
  assign beat_ready = !first_header || frame_open;
  assign take = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_lane <= '0;
      brick_in <= 1'b0;
    end else begin
      brick_in <= take && first_header;
      if (take && first_header)
        frame_lane <= choice;
    end
  end

  // Header staging, loaded four words a beat and drained by shifting
  assign drain_step = draining && !(|(frame_lane & read_busy));

  for (genvar word = 0; word < WORDS; word++) begin : g_staging
    always_ff @(posedge clk) begin
      if (take && beat_count == 9'(word / 4))
        staging[word] <= beat_data[32*(word % 4) +: 32];
      else if (drain_step && word < WORDS - 1)
        staging[word] <= staging[(word + 1) % WORDS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= 5'd0;
      drain_armed <= '0;
      write_valid <= '0;
    end else begin
      if (take && first_header)
        drain_armed <= choice;
      else if (drain_step && drain_count == 5'(WORDS - 1))
        drain_armed <= '0;
      if (take && beat_count == 9'd7)
        draining <= 1'b1;
      else if (drain_step && drain_count == 5'(WORDS - 1))
        draining <= 1'b0;
      if (drain_step)
        drain_count <= (drain_count == 5'(WORDS - 1)) ? 5'd0 : drain_count + 5'd1;
      write_valid <= drain_step ? frame_lane : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_step)
      write_data <= staging[0];
  end

  // Sample bus, router register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= (take && sample_beat) ? frame_lane : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && sample_beat) begin
      bus_data <= beat_data;
      bus_last <= beat_count == 9'd263;
    end
  end

  // Sample bus, one copy beside each partition. A copy takes the data only of a
  // beat for its own partition and holds it otherwise, so the wires into a
  // partition and its input registers toggle for a quarter of the beats. The
  // valid and last flags load every cycle and are zero without a beat, since a
  // held flag would repeat the beat.
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_bus
    logic beat_here;

    assign beat_here = |bus_valid[2*part +: 2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        smp_valid[2*part +: 2] <= 2'd0;
        smp_last[part] <= 1'b0;
      end else begin
        smp_valid[2*part +: 2] <= bus_valid[2*part +: 2];
        smp_last[part] <= beat_here && bus_last;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_here)
        smp_data[128*part +: 128] <= bus_data;
    end
  end

endmodule
