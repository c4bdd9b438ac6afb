// Quadrilinear interpolator of one lane.
// One cycle after the tap registers, each corner of the level pair takes its sample from
// the bank that holds its parity, with the sample chosen within the level-0 or level-1
// word. Two trilinear interpolations then run side by side, x, then y, then z, and a last
// lerp blends them. Each lerp takes three cycles: the difference, the product split into
// two 4-bit halves of the fraction, and the rounded sum. Nothing here stalls.
module vsc_interp (
  input  logic         clk,
  input  logic         rst_n,

  // Voxel issue
  input  logic         issue,
  input  logic         issue_level,
  input  logic         issue_buffer,
  input  logic         issue_last,
  input  logic [3:0]   issue_l0_select,
  input  logic [2:0]   issue_l0_parity,
  input  logic [1:0]   issue_l1_select,
  input  logic [2:0]   issue_l1_parity,
  input  logic [23:0]  issue_fraction_low,
  input  logic [23:0]  issue_fraction_high,
  input  logic [7:0]   issue_blend,

  // Tap registers
  input  logic [511:0] tap_l0,
  input  logic [255:0] tap_l1,
  input  logic [127:0] tap_l2,

  // Voxel, valid in the cycle it leaves the last stage
  output logic         voxel_valid,
  output logic [15:0]  voxel,
  output logic         voxel_buffer,
  output logic         voxel_last
);

  // Stage of each step, counted from the issue: the tap register is stage 1, then the
  // corner select, then three stages for each lerp (difference, products, sum).
  localparam int LERP_X = 3;
  localparam int LERP_Y = 6;
  localparam int LERP_Z = 9;
  localparam int LERP_BLEND = 12;
  localparam int LAST = 13;

  // Control along the pipeline. Each fraction travels only as far as its lerp.
  logic        valid [LAST+1];
  logic        buffer [LAST+1];
  logic        last [LAST+1];
  logic [7:0]  fraction_u [2][LERP_X+1];
  logic [7:0]  fraction_v [2][LERP_Y+1];
  logic [7:0]  fraction_w [2][LERP_Z+1];
  logic [7:0]  blend [LERP_BLEND+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= LAST; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= issue;
      for (int s = 1; s <= LAST; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer[0] <= issue_buffer;
    last[0] <= issue_last;
    for (int s = 1; s <= LAST; s++) begin
      buffer[s] <= buffer[s-1];
      last[s] <= last[s-1];
    end
    fraction_u[0][0] <= issue_fraction_low[7:0];
    fraction_u[1][0] <= issue_fraction_high[7:0];
    fraction_v[0][0] <= issue_fraction_low[15:8];
    fraction_v[1][0] <= issue_fraction_high[15:8];
    fraction_w[0][0] <= issue_fraction_low[23:16];
    fraction_w[1][0] <= issue_fraction_high[23:16];
    for (int l = 0; l < 2; l++) begin
      for (int s = 1; s <= LERP_X; s++) begin
        fraction_u[l][s] <= fraction_u[l][s-1];
      end
      for (int s = 1; s <= LERP_Y; s++) begin
        fraction_v[l][s] <= fraction_v[l][s-1];
      end
      for (int s = 1; s <= LERP_Z; s++) begin
        fraction_w[l][s] <= fraction_w[l][s-1];
      end
    end
    blend[0] <= issue_blend;
    for (int s = 1; s <= LERP_BLEND; s++) begin
      blend[s] <= blend[s-1];
    end
  end

  // Tap selection, held from the issue through the tap register
  logic       level [2];
  logic [3:0] l0_select [2];
  logic [2:0] l0_parity [2];
  logic [1:0] l1_select [2];
  logic [2:0] l1_parity [2];

  always_ff @(posedge clk) begin
    level[0] <= issue_level;
    l0_select[0] <= issue_l0_select;
    l0_parity[0] <= issue_l0_parity;
    l1_select[0] <= issue_l1_select;
    l1_parity[0] <= issue_l1_parity;
    level[1] <= level[0];
    l0_select[1] <= l0_select[0];
    l0_parity[1] <= l0_parity[0];
    l1_select[1] <= l1_select[0];
    l1_parity[1] <= l1_parity[0];
  end

  // Corner (a, b, c), index 4a + 2b + c, lies in bank 4(x0 + a & 1) + 2(y0 + b & 1) + (z0 + c & 1)
  logic [15:0] bank_l0 [8];
  logic [15:0] bank_l1 [8];
  logic [15:0] corner [2][8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_l0[bank] = tap_l0[64*bank + 16*l0_select[1][2*(bank & 1) +: 2] +: 16];
      bank_l1[bank] = tap_l1[32*bank + 16*l1_select[1][bank & 1] +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      corner[0][n] <= level[1] ? bank_l1[3'(n) ^ l1_parity[1]] : bank_l0[3'(n) ^ l0_parity[1]];
      corner[1][n] <= level[1] ? tap_l2[16*n +: 16] : bank_l1[3'(n) ^ l1_parity[1]];
    end
  end

  // Lerp x: four per level, between corners (0, b, c) and (1, b, c)
  logic [15:0]        x_low [2][4];
  logic signed [16:0] x_difference [2][4];
  logic [15:0]        x_base [2][4];
  logic signed [21:0] x_product_low [2][4];
  logic signed [21:0] x_product_high [2][4];
  logic [15:0]        x_result [2][4];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int n = 0; n < 4; n++) begin
        x_low[l][n] <= corner[l][n];
        x_difference[l][n] <= $signed({1'b0, corner[l][4+n]}) - $signed({1'b0, corner[l][n]});
        x_base[l][n] <= x_low[l][n];
        x_product_low[l][n] <= x_difference[l][n] * $signed({1'b0, fraction_u[l][LERP_X][3:0]});
        x_product_high[l][n] <= x_difference[l][n] * $signed({1'b0, fraction_u[l][LERP_X][7:4]});
        x_result[l][n] <= rounded_sum(x_base[l][n], x_product_low[l][n], x_product_high[l][n]);
      end
    end
  end

  // Lerp y: two per level, between (b = 0, c) and (b = 1, c)
  logic [15:0]        y_low [2][2];
  logic signed [16:0] y_difference [2][2];
  logic [15:0]        y_base [2][2];
  logic signed [21:0] y_product_low [2][2];
  logic signed [21:0] y_product_high [2][2];
  logic [15:0]        y_result [2][2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int n = 0; n < 2; n++) begin
        y_low[l][n] <= x_result[l][n];
        y_difference[l][n] <= $signed({1'b0, x_result[l][2+n]}) - $signed({1'b0, x_result[l][n]});
        y_base[l][n] <= y_low[l][n];
        y_product_low[l][n] <= y_difference[l][n] * $signed({1'b0, fraction_v[l][LERP_Y][3:0]});
        y_product_high[l][n] <= y_difference[l][n] * $signed({1'b0, fraction_v[l][LERP_Y][7:4]});
        y_result[l][n] <= rounded_sum(y_base[l][n], y_product_low[l][n], y_product_high[l][n]);
      end
    end
  end

  // Lerp z: one per level
  logic [15:0]        z_low [2];
  logic signed [16:0] z_difference [2];
  logic [15:0]        z_base [2];
  logic signed [21:0] z_product_low [2];
  logic signed [21:0] z_product_high [2];
  logic [15:0]        z_result [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      z_low[l] <= y_result[l][0];
      z_difference[l] <= $signed({1'b0, y_result[l][1]}) - $signed({1'b0, y_result[l][0]});
      z_base[l] <= z_low[l];
      z_product_low[l] <= z_difference[l] * $signed({1'b0, fraction_w[l][LERP_Z][3:0]});
      z_product_high[l] <= z_difference[l] * $signed({1'b0, fraction_w[l][LERP_Z][7:4]});
      z_result[l] <= rounded_sum(z_base[l], z_product_low[l], z_product_high[l]);
    end
  end

  // Blend of level L + 1 into level L
  logic [15:0]        blend_low;
  logic signed [16:0] blend_difference;
  logic [15:0]        blend_base;
  logic signed [21:0] blend_product_low;
  logic signed [21:0] blend_product_high;

  always_ff @(posedge clk) begin
    blend_low <= z_result[0];
    blend_difference <= $signed({1'b0, z_result[1]}) - $signed({1'b0, z_result[0]});
    blend_base <= blend_low;
    blend_product_low <= blend_difference * $signed({1'b0, blend[LERP_BLEND][3:0]});
    blend_product_high <= blend_difference * $signed({1'b0, blend[LERP_BLEND][7:4]});
  end

  assign voxel = rounded_sum(blend_base, blend_product_low, blend_product_high);
  assign voxel_valid = valid[LAST];
  assign voxel_buffer = buffer[LAST];
  assign voxel_last = last[LAST];

  // a + ((f (b - a) + 128) >> 8), with f (b - a) split at the fraction's fourth bit
  function automatic logic [15:0] rounded_sum(input logic [15:0] base,
                                              input logic signed [21:0] product_low,
                                              input logic signed [21:0] product_high);
    logic signed [25:0] total;
    total = $signed({2'b00, base, 8'h80}) + 26'(product_low) + (26'(product_high) <<< 4);
    return total[23:8];
  endfunction

endmodule
