// Reset synchronizer: asserts at once, releases after two edges
module vsc_sync_reset (
  input  logic clk,
  input  logic rst_n,
  output logic sync_n
);

  // Both stages clear at once, so the output also closes the port handshakes
  // as the reset asserts. Only the first stage may go metastable at release.
  logic first_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      sync_n <= first_n;
    end
  end

endmodule
