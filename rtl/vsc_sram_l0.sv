// Level-0 bank, one 64x64 register-file macro on the lane clock
module vsc_sram_l0 (
  input  logic        clk,
  input  logic [5:0]  read_address,
  input  logic        read_enable,
  output logic [63:0] read_data,
  input  logic [5:0]  write_address,
  input  logic        write_enable,
  input  logic [63:0] write_data
);

  // Level-0 writes always fill a whole word
  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rdata_out (read_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
