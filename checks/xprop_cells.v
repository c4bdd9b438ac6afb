// Four-state clock gate for the four-state run
// An unknown enable gives an unknown gated clock for as long as it lasts. A gate that
// toggled between 0 and X would give the lane's registers rising edges, and its reset
// would then reach them by luck where the real gate may stay closed.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = (open === 1'b0 || open === 1'b1) ? CLK & open : 1'bx;

endmodule
