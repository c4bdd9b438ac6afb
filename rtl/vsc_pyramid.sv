// Pyramid builder of one lane.
// Each sample beat is registered and written as two level-0 words into the loading
// buffer. On a beat of odd beam x and odd beam y we read the three other beams of its
// 2x2 beam group back from level 0 at the same address, so each such beat completes
// four level-1 samples without holding partial sums. Level-1 samples go to the level-1
// banks and into sixteen level-2 accumulators, which finish on the last beam group of
// each level-2 row. Every level is complete three cycles after the last level-0 write.
// A lane takes a beat on at most one cycle in eight, so each stage's data registers sit
// behind a clock gate that opens only when the stage ahead of them holds a beat.
module vsc_pyramid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Sample beats
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_last,

  // Loading buffer
  output logic         load_active,
  output logic         load_buffer,
  output logic         brick_start,
  output logic         brick_loaded,
  output logic         loaded_buffer,

  // Level-0 read-back of the three neighbour beams (banks 0 to 5)
  output logic [5:0]   read_address,
  output logic         read_enable,
  output logic         read_buffer,
  input  logic [383:0] read_data,

  // Level-0 write
  output logic         l0_write,
  output logic         l0_buffer,
  output logic [1:0]   l0_beam,
  output logic [5:0]   l0_address,
  output logic [63:0]  l0_data_even,
  output logic [63:0]  l0_data_odd,

  // Level-1 write
  output logic         l1_write,
  output logic         l1_buffer,
  output logic [1:0]   l1_beam,
  output logic [3:0]   l1_address,
  output logic [31:0]  l1_data_even,
  output logic [31:0]  l1_data_odd,

  // Level-2 write
  output logic         l2_write,
  output logic         l2_buffer,
  output logic         l2_x,
  output logic         l2_y,
  output logic [1:0]   l2_pair,
  output logic [31:0]  l2_data
);

  // Beat counter and loading buffer
  logic [7:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      load_buffer <= 1'b0;
      load_active <= 1'b0;
    end else if (smp_valid) begin
      beat <= smp_last ? 8'd0 : beat + 8'd1;
      load_buffer <= load_buffer ^ smp_last;
      load_active <= !smp_last;
    end
  end

  assign brick_start = smp_valid && beat == 8'd0;

  // Neighbour read, issued with the beat so that its words arrive with the beat's pairs
  assign read_address = {beat[7:6], beat[4:3], beat[1:0]};
  assign read_enable = smp_valid && beat[2] && beat[5];

  // Input register
  logic [127:0] in_data;
  logic         in_valid;
  logic         in_last;
  logic         in_buffer;
  logic [7:0]   in_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  // Stage clocks, each open in the cycle in which its stage loads a beat
  logic in_clk;
  logic group_clk;
  logic half_clk;
  logic level1_clk;

  vsc_clkgate u_in_gate (
    .clk       (clk),
    .enable    (smp_valid),
    .scan_en   (test_enable),
    .gated_clk (in_clk)
  );

  vsc_clkgate u_group_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (test_enable),
    .gated_clk (group_clk)
  );

  vsc_clkgate u_half_gate (
    .clk       (clk),
    .enable    (group_valid),
    .scan_en   (test_enable),
    .gated_clk (half_clk)
  );

  vsc_clkgate u_level1_gate (
    .clk       (clk),
    .enable    (half_valid),
    .scan_en   (test_enable),
    .gated_clk (level1_clk)
  );

  // The last flags load every cycle, so that none repeats without its beat
  always_ff @(posedge clk) begin
    in_last <= smp_last;
  end

  always_ff @(posedge in_clk) begin
    in_data <= smp_data;
    in_buffer <= load_buffer;
    in_beat <= beat;
  end

  assign read_buffer = in_buffer;

  // Level-0 write, even samples to the z-even bank and odd samples to the z-odd bank
  assign l0_write = in_valid;
  assign l0_buffer = in_buffer;
  assign l0_beam = {in_beat[2], in_beat[5]};
  assign l0_address = {in_beat[7:6], in_beat[4:3], in_beat[1:0]};

  for (genvar s = 0; s < 4; s++) begin : g_split
    assign l0_data_even[16*s +: 16] = in_data[32*s +: 16];
    assign l0_data_odd[16*s +: 16] = in_data[32*s+16 +: 16];
  end

  // Sample pairs of the beat
  logic [16:0] beat_pair [4];

  always_ff @(posedge group_clk) begin
    for (int k = 0; k < 4; k++) begin
      beat_pair[k] <= {1'b0, in_data[32*k +: 16]} + {1'b0, in_data[32*k+16 +: 16]};
    end
  end

  // Neighbour words
  logic [383:0] neighbour;
  logic         group_valid;
  logic         group_last;
  logic         group_buffer;
  logic [7:0]   group_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_last <= in_last;
  end

  always_ff @(posedge group_clk) begin
    neighbour <= read_data;
    group_buffer <= in_buffer;
    group_beat <= in_beat;
  end

  // Partial sums of the eight samples of each level-1 sample
  logic [17:0] half_a [4];
  logic [17:0] half_b [4];
  logic        half_valid;
  logic        half_last;
  logic        half_buffer;
  logic [7:0]  half_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_last <= group_last;
  end

  always_ff @(posedge half_clk) begin
    for (int k = 0; k < 4; k++) begin
      half_a[k] <= 18'(neighbour[16*k +: 16]) + 18'(neighbour[64+16*k +: 16])
                 + 18'(neighbour[128+16*k +: 16]) + 18'(neighbour[192+16*k +: 16]);
      half_b[k] <= 18'(neighbour[256+16*k +: 16]) + 18'(neighbour[320+16*k +: 16])
                 + 18'(beat_pair[k]);
    end
    half_buffer <= group_buffer;
    half_beat <= group_beat;
  end

  // Level-1 samples
  logic [15:0] level1 [4];
  logic        level1_valid;
  logic        level1_last;
  logic        level1_buffer;
  logic [7:0]  level1_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
    end else begin
      level1_valid <= half_valid;
    end
  end

  logic [18:0] level1_sum [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level1_sum[k] = 19'(half_a[k]) + 19'(half_b[k]) + 19'd4;
    end
  end

  always_ff @(posedge clk) begin
    level1_last <= half_last;
  end

  always_ff @(posedge level1_clk) begin
    for (int k = 0; k < 4; k++) begin
      level1[k] <= level1_sum[k][18:3];
    end
    level1_buffer <= half_buffer;
    level1_beat <= half_beat;
  end

  // Level-1 write, Z = 4q and 4q + 2 in the z-even word, 4q + 1 and 4q + 3 in the z-odd word
  logic level1_group;

  assign level1_group = level1_beat[2] && level1_beat[5];
  assign l1_write = level1_valid && level1_group;
  assign l1_buffer = level1_buffer;
  assign l1_beam = {level1_beat[3], level1_beat[6]};
  assign l1_address = {level1_beat[7], level1_beat[4], level1_beat[1:0]};
  assign l1_data_even = {level1[2], level1[0]};
  assign l1_data_odd = {level1[3], level1[1]};

  // Level-2 accumulators, one row of 2 x 8 sums at a time
  logic [18:0] accumulator [2][4][2];
  logic        first_group;
  logic        final_group;
  logic [18:0] level2_sum [2];

  assign first_group = !level1_beat[3] && !level1_beat[6];
  assign final_group = level1_beat[3] && level1_beat[6];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [18:0] previous;
      previous = first_group ? 19'd0 : accumulator[level1_beat[4]][level1_beat[1:0]][h];
      level2_sum[h] = previous + 19'(level1[2*h]) + 19'(level1[2*h+1]) + (final_group ? 19'd4 : 19'd0);
    end
  end

  // One gate for each accumulator pair, open on the level-1 write that adds into it
  for (genvar x = 0; x < 2; x++) begin : g_accumulator_x
    for (genvar pair = 0; pair < 4; pair++) begin : g_accumulator
      logic accumulator_clk;

      vsc_clkgate u_gate (
        .clk       (clk),
        .enable    (l1_write && level1_beat[4] == 1'(x) && level1_beat[1:0] == 2'(pair)),
        .scan_en   (test_enable),
        .gated_clk (accumulator_clk)
      );

      logic [18:0] value [2];

      always_ff @(posedge accumulator_clk) begin
        value <= level2_sum;
      end

      assign accumulator[x][pair] = value;
    end
  end

  assign l2_write = l1_write && final_group;
  assign l2_buffer = level1_buffer;
  assign l2_x = level1_beat[4];
  assign l2_y = level1_beat[7];
  assign l2_pair = level1_beat[1:0];
  assign l2_data = {level2_sum[1][18:3], level2_sum[0][18:3]};

  // Brick loaded once its last level-1 and level-2 writes take effect
  assign brick_loaded = level1_valid && level1_last;
  assign loaded_buffer = level1_buffer;

endmodule
