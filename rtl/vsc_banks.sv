// Parity banks of one lane: level 0 in sixteen 64x64 macros (eight banks by two
// buffers), level 1 in eight 32x46 macros whose address MSB is the buffer, and level 2
// in flops. A voxel read presents its addresses to the macros in the cycle it issues,
// so the macros register them together with the buffer select, and the tap registers
// take the words one cycle later. While a brick loads, its buffer's macros serve the
// pyramid builder's read-back instead, which never meets a voxel read of the same buffer.
module vsc_banks (
  input  logic         clk,
  input  logic         test_enable,

  // Voxel read, in the issue cycle
  input  logic         issue,
  input  logic         issue_level,
  input  logic         issue_buffer,
  input  logic [47:0]  issue_l0_address,
  input  logic [31:0]  issue_l1_address,
  input  logic [2:0]   issue_l2_z,

  // Pyramid builder
  input  logic         load_active,
  input  logic         load_buffer,
  input  logic [5:0]   read_address,
  input  logic         read_enable,
  input  logic         read_buffer,
  output logic [383:0] read_data,
  input  logic         l0_write,
  input  logic         l0_buffer,
  input  logic [1:0]   l0_beam,
  input  logic [5:0]   l0_address,
  input  logic [63:0]  l0_data_even,
  input  logic [63:0]  l0_data_odd,
  input  logic         l1_write,
  input  logic         l1_buffer,
  input  logic [1:0]   l1_beam,
  input  logic [3:0]   l1_address,
  input  logic [31:0]  l1_data_even,
  input  logic [31:0]  l1_data_odd,
  input  logic         l2_write,
  input  logic         l2_buffer,
  input  logic         l2_x,
  input  logic         l2_y,
  input  logic [1:0]   l2_pair,
  input  logic [31:0]  l2_data,

  // Tap registers, bank b at b times the word width
  output logic [511:0] tap_l0,
  output logic [255:0] tap_l1,
  output logic [127:0] tap_l2
);

  // Level-1 words hold samples in bits 15:0 and 38:23
  localparam logic [45:0] L1_MASK = {7'd0, 16'hFFFF, 7'd0, 16'hFFFF};

  logic [63:0] l0_read_data [2][8];
  logic        tap_buffer;

  // Level 0
  for (genvar b = 0; b < 2; b++) begin : g_l0_buffer
    for (genvar bank = 0; bank < 8; bank++) begin : g_l0_bank
      logic       voxel_read;
      logic [5:0] address;
      logic       enable;
      logic       write;

      assign voxel_read = issue && !issue_level && issue_buffer == 1'(b);
      if (bank < 6) begin : g_shared
        logic loading;

        assign loading = load_active && load_buffer == 1'(b);
        assign address = loading ? read_address : issue_l0_address[6*bank +: 6];
        assign enable = loading ? read_enable : voxel_read;
      end else begin : g_voxel_only
        assign address = issue_l0_address[6*bank +: 6];
        assign enable = voxel_read;
      end
      assign write = l0_write && l0_buffer == 1'(b) && l0_beam == 2'(bank >> 1);

      vsc_sram_l0 u_sram (
        .clk           (clk),
        .read_address  (address),
        .read_enable   (enable),
        .read_data     (l0_read_data[b][bank]),
        .write_address (l0_address),
        .write_enable  (write),
        .write_data    ((bank % 2 == 1) ? l0_data_odd : l0_data_even)
      );
    end
  end

  always_ff @(posedge clk) begin
    tap_buffer <= issue_buffer;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      tap_l0[64*bank +: 64] <= tap_buffer ? l0_read_data[1][bank] : l0_read_data[0][bank];
    end
  end

  for (genvar bank = 0; bank < 6; bank++) begin : g_read_back
    assign read_data[64*bank +: 64] = read_buffer ? l0_read_data[1][bank] : l0_read_data[0][bank];
  end

  // Level 1
  for (genvar bank = 0; bank < 8; bank++) begin : g_l1_bank
    logic [45:0] data;
    logic [31:0] write_data;

    assign write_data = (bank % 2 == 1) ? l1_data_odd : l1_data_even;

    vsc_sram_l1 u_sram (
      .clk           (clk),
      .read_address  ({issue_buffer, issue_l1_address[4*bank +: 4]}),
      .read_enable   (issue),
      .read_data     (data),
      .write_address ({l1_buffer, l1_address}),
      .write_enable  (l1_write && l1_beam == 2'(bank >> 1)),
      .write_data    ({7'd0, write_data[31:16], 7'd0, write_data[15:0]}),
      .write_mask    (L1_MASK)
    );

    always_ff @(posedge clk) begin
      tap_l1[32*bank +: 32] <= {data[38:23], data[15:0]};
    end
  end

  // Level 2, two buffers of 2 x 2 x 8 samples. A brick writes each sample pair once,
  // so every pair has a clock gate that opens only for its write.
  logic [15:0] level2 [2][2][2][8];
  logic [2:0]  tap_z;

  for (genvar b = 0; b < 2; b++) begin : g_l2_buffer
    for (genvar x = 0; x < 2; x++) begin : g_l2_x
      for (genvar y = 0; y < 2; y++) begin : g_l2_y
        for (genvar pair = 0; pair < 4; pair++) begin : g_l2_pair
          logic pair_clk;

          vsc_clkgate u_gate (
            .clk       (clk),
            .enable    (l2_write && l2_buffer == 1'(b) && l2_x == 1'(x) && l2_y == 1'(y) && l2_pair == 2'(pair)),
            .scan_en   (test_enable),
            .gated_clk (pair_clk)
          );

          logic [31:0] value;

          always_ff @(posedge pair_clk) begin
            value <= l2_data;
          end

          assign level2[b][x][y][2*pair] = value[15:0];
          assign level2[b][x][y][2*pair+1] = value[31:16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_z <= issue_l2_z;
  end

  // Level-2 corner (x, y, z) goes to tap 4x + 2y + z, like a bank of levels 0 and 1
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int y = 0; y < 2; y++) begin
        tap_l2[16*(4*x+2*y) +: 16] <= level2[tap_buffer][x][y][tap_z];
        tap_l2[16*(4*x+2*y+1) +: 16] <= level2[tap_buffer][x][y][tap_z + 3'd1];
      end
    end
  end

endmodule
