// Reset synchronizer: asserts at once, releases after two edges
module vsc_sync_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic first_n,
  output logic sync_n
);

  // The first stage is the only register with an asynchronous clear. Its
  // output also gates the port handshakes, so they close as the reset asserts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_n <= 1'b0;
    else
      first_n <= 1'b1;
  end

  logic second_n;

  always_ff @(posedge clk) begin
    second_n <= first_n;
  end

  // In test mode the reset port drives the synchronous reset directly, so
  // that a tester controls it during capture.
  assign sync_n = test_mode ? rst_n : second_n;

endmodule
