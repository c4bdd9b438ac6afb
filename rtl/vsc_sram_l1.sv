// Level-1 bank, one 32x46 register-file macro on the lane clock
module vsc_sram_l1 (
  input  logic        clk,
  input  logic [4:0]  read_address,
  input  logic        read_enable,
  output logic [45:0] read_data,
  input  logic [4:0]  write_address,
  input  logic        write_enable,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask
);

  fakeregfile_32x46 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rdata_out (read_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
