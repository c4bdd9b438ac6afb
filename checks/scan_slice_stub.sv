// Chains of the partition as the partition's own scan run measured them, for the top's run
// Each chain is a row of inverting scan flops of the partition's measured length. The
// partition's own run checks that its netlist shifts exactly so.
module vsc_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] smp_data,
  input  logic [1:0]   smp_valid,
  input  logic         smp_last,
  input  logic [63:0]  hdr_data,
  input  logic [1:0]   hdr_valid,
  output logic [1:0]   hdr_credit,
  output logic [1:0]   lane_free,
  output logic [1:0]   lane_busy,
  output logic [63:0]  vox_data,
  output logic         vox_id,
  output logic         vox_valid,
  output logic         vox_last,
  output logic         vox_single,
  input  logic         vox_credit,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LENGTH [4] = '{`SLICE_CHAIN0, `SLICE_CHAIN1, `SLICE_CHAIN2, `SLICE_CHAIN3};

  assign hdr_credit = '0;
  assign lane_free = '0;
  assign lane_busy = '0;
  assign vox_data = '0;
  assign vox_id = 1'b0;
  assign vox_valid = 1'b0;
  assign vox_last = 1'b0;
  assign vox_single = 1'b0;

  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    logic [LENGTH[chain]-1:0] flops;

    always_ff @(posedge clk) begin
      if (scan_en)
        flops <= ~{flops[LENGTH[chain]-2:0], scan_in[chain]};
    end

    assign scan_out[chain] = flops[LENGTH[chain]-1];
  end

endmodule
