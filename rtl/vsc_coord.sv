// Coordinate unit of one lane.
// The next brick's header is preloaded word by word while the current brick steps. The
// stepper walks the box with x fastest by forward differences: for each of u, v and w it
// keeps the coordinate and its three local differences at the voxel, at the start of the
// row and at the start of the plane, so each step is one 32-bit add per quantity. Three
// stages then find the footprint, the level pair, the blend and the corners, fractions and
// bank addresses of levels 0, 1 and 2. The last stage holds its voxel until the voxel's
// buffer is loaded and the output FIFO has room, and everything behind it holds with it.
// Registers that load once a word, a brick, a row or a plane run on clock gates of their own.
module vsc_coord (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Header words 0 to 30 of the next brick
  input  logic [31:0]  hdr_data,
  input  logic         hdr_valid,
  output logic         hdr_credit,
  output logic         header_pending,

  // Issue conditions
  input  logic [1:0]   buffer_ready,
  input  logic         room,

  // Issue, valid in the issue cycle
  output logic         issue,
  output logic         free,
  output logic         free_buffer,
  output logic         front_busy,
  output logic         issue_level,
  output logic         issue_buffer,
  output logic         issue_last,
  output logic [47:0]  issue_l0_address,
  output logic [3:0]   issue_l0_select,
  output logic [2:0]   issue_l0_parity,
  output logic [31:0]  issue_l1_address,
  output logic [1:0]   issue_l1_select,
  output logic [2:0]   issue_l1_parity,
  output logic [2:0]   issue_l2_z,
  output logic [23:0]  issue_fraction_low,
  output logic [23:0]  issue_fraction_high,
  output logic [7:0]   issue_blend,

  // Tags of the bricks whose voxels are issued, one for each buffer
  output logic [31:0]  buffer_tag
);

  // Quantities of each coordinate
  localparam int F = 0;
  localparam int DX = 1;
  localparam int DY = 2;
  localparam int DZ = 3;

  // Second differences in header order
  localparam int CXX = 0;
  localparam int CYY = 1;
  localparam int CZZ = 2;
  localparam int CXY = 3;
  localparam int CXZ = 4;
  localparam int CYZ = 5;

  // Largest level coordinate, 256 (N - 1) - 1, for the beam and sample axes
  localparam logic [12:0] BEAM_LIMIT [3] = '{13'd1791, 13'd767, 13'd255};
  localparam logic [12:0] SAMPLE_LIMIT [3] = '{13'd7935, 13'd3839, 13'd1791};

  function automatic logic [12:0] clamp(input logic signed [19:0] value, input logic [12:0] limit);
    if (value < 0) begin
      return 13'd0;
    end else if (value > $signed({7'd0, limit})) begin
      return limit;
    end else begin
      return value[12:0];
    end
  endfunction

  // Level-L coordinate with 8 fraction bits, before the clamp, from bits 31:12
  function automatic logic signed [19:0] level_coordinate(input logic [19:0] value, input int level);
    case (level)
      0: return $signed(value);
      1: return $signed({value[19], value[19:1]}) - 20'sd64;
      default: return $signed({{2{value[19]}}, value[19:2]}) - 20'sd96;
    endcase
  endfunction

  // Magnitude at or above 2^22, and bits 21:12 of the magnitude. The negation carries
  // into bit 12 only when bits 11:0 are all zero.
  function automatic logic [10:0] footprint_part(input logic [31:0] value);
    logic [19:0] upper;
    upper = value[31] ? ~value[31:12] + 20'(value[11:0] == 12'd0) : value[31:12];
    return {|upper[19:10], upper[9:0]};
  endfunction

  function automatic logic [9:0] larger(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a : b;
  endfunction

  logic advance;

  // Header preload
  logic [31:0] header [31];
  logic [4:0]  header_count;
  logic        header_full;
  logic        start;

  for (genvar word = 0; word < 31; word++) begin : g_header
    logic word_clk;

    vsc_clkgate u_gate (
      .clk       (clk),
      .enable    (hdr_valid && header_count == 5'(word)),
      .scan_en   (test_enable),
      .gated_clk (word_clk)
    );

    logic [31:0] value;

    always_ff @(posedge word_clk) begin
      value <= hdr_data;
    end

    assign header[word] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
      header_full <= 1'b0;
      hdr_credit <= 1'b0;
    end else begin
      if (hdr_valid) begin
        header_count <= (header_count == 5'd30) ? 5'd0 : header_count + 5'd1;
      end
      if (hdr_valid && header_count == 5'd30) begin
        header_full <= 1'b1;
      end else if (start) begin
        header_full <= 1'b0;
      end
      hdr_credit <= start;
    end
  end

  assign header_pending = header_count != 5'd0;

  // Stepper state
  logic        step_valid;
  logic        step_last;
  logic        step_empty;
  logic        step_first;
  logic        step_buffer;
  logic        next_buffer;
  logic        x_end;
  logic        y_end;
  logic        z_end;
  logic [4:0]  count_x;
  logic [4:0]  count_y;
  logic [4:0]  count_z;
  logic [4:0]  size_x;
  logic [4:0]  size_y;
  logic [4:0]  size_z;
  logic [31:0] voxel [3][4];
  logic [31:0] row [3][4];
  logic [31:0] plane [3][4];
  logic [31:0] second [3][6];
  logic [15:0] step_tag [2];

  logic        move;
  logic [4:0]  header_size_x;
  logic [4:0]  header_size_y;
  logic [4:0]  header_size_z;
  logic        header_empty;
  logic [31:0] stepped [3][4];

  assign move = advance && step_valid && !step_last;
  assign start = advance && header_full && (!step_valid || step_last);

  assign header_size_x = header[0][20:16];
  assign header_size_y = header[0][25:21];
  assign header_size_z = header[0][30:26];
  assign header_empty = header_size_x == 5'd0 || header_size_y == 5'd0 || header_size_z == 5'd0;

  // One add per quantity: along x from the voxel, to a new row from the row start, to a
  // new plane from the plane start, or the header's values at a brick start.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [31:0] base [4];
      logic [31:0] increment [4];
      for (int q = 0; q < 4; q++) begin
        if (start) begin
          base[q] = header[1 + 10*c + q];
        end else if (!x_end) begin
          base[q] = voxel[c][q];
        end else if (!y_end) begin
          base[q] = row[c][q];
        end else begin
          base[q] = plane[c][q];
        end
      end
      if (start) begin
        increment = '{32'd0, 32'd0, 32'd0, 32'd0};
      end else if (!x_end) begin
        increment = '{voxel[c][DX], second[c][CXX], second[c][CXY], second[c][CXZ]};
      end else if (!y_end) begin
        increment = '{row[c][DY], second[c][CXY], second[c][CYY], second[c][CYZ]};
      end else begin
        increment = '{plane[c][DZ], second[c][CXZ], second[c][CYZ], second[c][CZZ]};
      end
      for (int q = 0; q < 4; q++) begin
        stepped[c][q] = base[q] + increment[q];
      end
    end
  end

  // Row, plane and brick clocks
  logic row_clk;
  logic plane_clk;
  logic brick_clk;

  vsc_clkgate u_row_gate (
    .clk       (clk),
    .enable    (start || (move && x_end)),
    .scan_en   (test_enable),
    .gated_clk (row_clk)
  );

  vsc_clkgate u_plane_gate (
    .clk       (clk),
    .enable    (start || (move && x_end && y_end)),
    .scan_en   (test_enable),
    .gated_clk (plane_clk)
  );

  vsc_clkgate u_brick_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (test_enable),
    .gated_clk (brick_clk)
  );

  always_ff @(posedge clk) begin
    if (start || move) begin
      voxel <= stepped;
    end
  end

  always_ff @(posedge row_clk) begin
    row <= stepped;
  end

  always_ff @(posedge plane_clk) begin
    plane <= stepped;
  end

  always_ff @(posedge brick_clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int n = 0; n < 6; n++) begin
        second[c][n] <= header[5 + 10*c + n];
      end
    end
    size_x <= header_size_x;
    size_y <= header_size_y;
    size_z <= header_size_z;
  end

  for (genvar b = 0; b < 2; b++) begin : g_step_tag
    logic tag_clk;

    vsc_clkgate u_gate (
      .clk       (clk),
      .enable    (start && next_buffer == 1'(b)),
      .scan_en   (test_enable),
      .gated_clk (tag_clk)
    );

    logic [15:0] value;

    always_ff @(posedge tag_clk) begin
      value <= header[0][15:0];
    end

    assign step_tag[b] = value;
  end

  // Box counters, x fastest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_last <= 1'b0;
      step_empty <= 1'b0;
      step_first <= 1'b0;
      step_buffer <= 1'b0;
      next_buffer <= 1'b0;
      x_end <= 1'b0;
      y_end <= 1'b0;
      z_end <= 1'b0;
      count_x <= '0;
      count_y <= '0;
      count_z <= '0;
    end else if (start) begin
      step_valid <= 1'b1;
      step_empty <= header_empty;
      step_first <= 1'b1;
      step_buffer <= next_buffer;
      next_buffer <= !next_buffer;
      x_end <= header_size_x == 5'd1;
      y_end <= header_size_y == 5'd1;
      z_end <= header_size_z == 5'd1;
      step_last <= header_empty || (header_size_x == 5'd1 && header_size_y == 5'd1 && header_size_z == 5'd1);
      count_x <= '0;
      count_y <= '0;
      count_z <= '0;
    end else if (move) begin
      step_first <= 1'b0;
      if (!x_end) begin
        count_x <= count_x + 5'd1;
        x_end <= count_x + 5'd2 == size_x;
        step_last <= count_x + 5'd2 == size_x && y_end && z_end;
      end else if (!y_end) begin
        count_x <= '0;
        count_y <= count_y + 5'd1;
        x_end <= size_x == 5'd1;
        y_end <= count_y + 5'd2 == size_y;
        step_last <= size_x == 5'd1 && count_y + 5'd2 == size_y && z_end;
      end else begin
        count_x <= '0;
        count_y <= '0;
        count_z <= count_z + 5'd1;
        x_end <= size_x == 5'd1;
        y_end <= size_y == 5'd1;
        z_end <= count_z + 5'd2 == size_z;
        step_last <= size_x == 5'd1 && size_y == 5'd1 && count_z + 5'd2 == size_z;
      end
    end else if (advance) begin
      step_valid <= 1'b0;
    end
  end

  // Stage 1, footprint parts and clamped level coordinates
  logic        stage1_valid;
  logic        stage1_last;
  logic        stage1_empty;
  logic        stage1_first;
  logic        stage1_buffer;
  logic [10:0] stage1_part [9];
  logic [10:0] stage1_u0;
  logic [9:0]  stage1_u1;
  logic [7:0]  stage1_u2;
  logic [10:0] stage1_v0;
  logic [9:0]  stage1_v1;
  logic [7:0]  stage1_v2;
  logic [12:0] stage1_w0;
  logic [11:0] stage1_w1;
  logic [10:0] stage1_w2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_last <= step_last;
      stage1_empty <= step_empty;
      stage1_first <= step_first;
      stage1_buffer <= step_buffer;
      for (int c = 0; c < 3; c++) begin
        for (int d = 0; d < 3; d++) begin
          stage1_part[3*c + d] <= footprint_part(voxel[c][DX + d]);
        end
      end
      stage1_u0 <= 11'(clamp(level_coordinate(voxel[0][F][31:12], 0), BEAM_LIMIT[0]));
      stage1_u1 <= 10'(clamp(level_coordinate(voxel[0][F][31:12], 1), BEAM_LIMIT[1]));
      stage1_u2 <= 8'(clamp(level_coordinate(voxel[0][F][31:12], 2), BEAM_LIMIT[2]));
      stage1_v0 <= 11'(clamp(level_coordinate(voxel[1][F][31:12], 0), BEAM_LIMIT[0]));
      stage1_v1 <= 10'(clamp(level_coordinate(voxel[1][F][31:12], 1), BEAM_LIMIT[1]));
      stage1_v2 <= 8'(clamp(level_coordinate(voxel[1][F][31:12], 2), BEAM_LIMIT[2]));
      stage1_w0 <= 13'(clamp(level_coordinate(voxel[2][F][31:12], 0), SAMPLE_LIMIT[0]));
      stage1_w1 <= 12'(clamp(level_coordinate(voxel[2][F][31:12], 1), SAMPLE_LIMIT[1]));
      stage1_w2 <= 11'(clamp(level_coordinate(voxel[2][F][31:12], 2), SAMPLE_LIMIT[2]));
    end
  end

  // Stage 2, footprint reduced to three, corners split from fractions
  logic        stage2_valid;
  logic        stage2_last;
  logic        stage2_empty;
  logic        stage2_first;
  logic        stage2_buffer;
  logic        stage2_large;
  logic [9:0]  stage2_part [3];
  logic [2:0]  stage2_x0;
  logic [2:0]  stage2_y0;
  logic [4:0]  stage2_z0;
  logic [1:0]  stage2_x1;
  logic [1:0]  stage2_y1;
  logic [3:0]  stage2_z1;
  logic [2:0]  stage2_z2;
  logic [23:0] stage2_fraction [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_last <= stage1_last;
      stage2_empty <= stage1_empty;
      stage2_first <= stage1_first;
      stage2_buffer <= stage1_buffer;
      stage2_large <= stage1_part[0][10] || stage1_part[1][10] || stage1_part[2][10]
               || stage1_part[3][10] || stage1_part[4][10] || stage1_part[5][10]
               || stage1_part[6][10] || stage1_part[7][10] || stage1_part[8][10];
      for (int g = 0; g < 3; g++) begin
        stage2_part[g] <= larger(larger(stage1_part[3*g][9:0], stage1_part[3*g+1][9:0]), stage1_part[3*g+2][9:0]);
      end
      stage2_x0 <= stage1_u0[10:8];
      stage2_y0 <= stage1_v0[10:8];
      stage2_z0 <= stage1_w0[12:8];
      stage2_x1 <= stage1_u1[9:8];
      stage2_y1 <= stage1_v1[9:8];
      stage2_z1 <= stage1_w1[11:8];
      stage2_z2 <= stage1_w2[10:8];
      stage2_fraction[0] <= {stage1_w0[7:0], stage1_v0[7:0], stage1_u0[7:0]};
      stage2_fraction[1] <= {stage1_w1[7:0], stage1_v1[7:0], stage1_u1[7:0]};
      stage2_fraction[2] <= {stage1_w2[7:0], stage1_v2[7:0], stage1_u2[7:0]};
    end
  end

  // Stage 3, level pair and blend, bank addresses
  logic [9:0]  footprint;
  logic        pair;
  logic [7:0]  blend;

  assign footprint = larger(larger(stage2_part[0], stage2_part[1]), stage2_part[2]);

  always_comb begin
    if (stage2_large) begin
      pair = 1'b1;
      blend = 8'd255;
    end else if (footprint[9]) begin
      pair = 1'b1;
      blend = footprint[8:1];
    end else if (footprint[8]) begin
      pair = 1'b0;
      blend = footprint[7:0];
    end else begin
      pair = 1'b0;
      blend = 8'd0;
    end
  end

  // The bank of parity p along an axis holds the corner or the corner + 1, whichever has
  // parity p, and both share the half index of the corner unless the corner is odd.
  logic [1:0] l0_half_x [2];
  logic [1:0] l0_half_y [2];
  logic [3:0] l0_half_z [2];
  logic       l1_half_x [2];
  logic       l1_half_y [2];
  logic [2:0] l1_half_z [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      l0_half_x[p] = stage2_x0[2:1] + 2'(stage2_x0[0] && p == 0);
      l0_half_y[p] = stage2_y0[2:1] + 2'(stage2_y0[0] && p == 0);
      l0_half_z[p] = stage2_z0[4:1] + 4'(stage2_z0[0] && p == 0);
      l1_half_x[p] = stage2_x1[1] || (stage2_x1[0] && p == 0);
      l1_half_y[p] = stage2_y1[1] || (stage2_y1[0] && p == 0);
      l1_half_z[p] = stage2_z1[3:1] + 3'(stage2_z1[0] && p == 0);
    end
  end

  logic pending_valid;
  logic pending_empty;
  logic pending_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (advance) begin
      pending_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pending_empty <= stage2_empty;
      pending_first <= stage2_first;
      issue_last <= stage2_last;
      issue_buffer <= stage2_buffer;
      issue_level <= pair;
      issue_blend <= blend;
      issue_fraction_low <= pair ? stage2_fraction[1] : stage2_fraction[0];
      issue_fraction_high <= pair ? stage2_fraction[2] : stage2_fraction[1];
      for (int bank = 0; bank < 8; bank++) begin
        issue_l0_address[6*bank +: 6] <= {l0_half_y[(bank >> 1) & 1], l0_half_x[bank >> 2], l0_half_z[bank & 1][3:2]};
        issue_l1_address[4*bank +: 4] <= {l1_half_y[(bank >> 1) & 1], l1_half_x[bank >> 2], l1_half_z[bank & 1][2:1]};
      end
      issue_l0_select <= {l0_half_z[1][1:0], l0_half_z[0][1:0]};
      issue_l1_select <= {l1_half_z[1][0], l1_half_z[0][0]};
      issue_l0_parity <= {stage2_x0[0], stage2_y0[0], stage2_z0[0]};
      issue_l1_parity <= {stage2_x1[0], stage2_y1[0], stage2_z1[0]};
      issue_l2_z <= stage2_z2;
    end
  end

  // Issue
  logic fire;

  assign fire = pending_valid && buffer_ready[issue_buffer] && (pending_empty || room);
  assign issue = fire && !pending_empty;
  assign free = fire && issue_last;
  assign free_buffer = issue_buffer;
  assign advance = !pending_valid || fire;
  assign front_busy = step_valid || stage1_valid || stage2_valid || pending_valid;

  // Output tags change only at a brick's first voxel, after its buffer's previous brick
  // has left the issue point, so voxels still in the interpolator keep theirs.
  for (genvar b = 0; b < 2; b++) begin : g_buffer_tag
    logic tag_clk;

    vsc_clkgate u_gate (
      .clk       (clk),
      .enable    (issue && pending_first && issue_buffer == 1'(b)),
      .scan_en   (test_enable),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      buffer_tag[16*b +: 16] <= step_tag[b];
    end
  end

endmodule
