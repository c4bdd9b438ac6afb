// Four-state run of the top from power-up: both resets at their minimum length, no traffic
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 0.6896;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  REG_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES = 400;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;

  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata [4];
  logic [3:0]   m_axis_tid;
  logic [3:0]   m_axis_tvalid;
  logic [3:0]   m_axis_tlast;
  logic [3:0]   m_axis_tready = 4'hf;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = 16'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [19:0]  scan_out;

  vsc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m0_axis_tdata  (m_axis_tdata[0]),
    .m0_axis_tid    (m_axis_tid[0]),
    .m0_axis_tvalid (m_axis_tvalid[0]),
    .m0_axis_tlast  (m_axis_tlast[0]),
    .m0_axis_tready (m_axis_tready[0]),
    .m1_axis_tdata  (m_axis_tdata[1]),
    .m1_axis_tid    (m_axis_tid[1]),
    .m1_axis_tvalid (m_axis_tvalid[1]),
    .m1_axis_tlast  (m_axis_tlast[1]),
    .m1_axis_tready (m_axis_tready[1]),
    .m2_axis_tdata  (m_axis_tdata[2]),
    .m2_axis_tid    (m_axis_tid[2]),
    .m2_axis_tvalid (m_axis_tvalid[2]),
    .m2_axis_tlast  (m_axis_tlast[2]),
    .m2_axis_tready (m_axis_tready[2]),
    .m3_axis_tdata  (m_axis_tdata[3]),
    .m3_axis_tid    (m_axis_tid[3]),
    .m3_axis_tvalid (m_axis_tvalid[3]),
    .m3_axis_tlast  (m_axis_tlast[3]),
    .m3_axis_tready (m_axis_tready[3]),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = !reg_clk;

  // The idle stream still carries data, as a DMA's bus would
  initial s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};

  // Control outputs
  int unknown_count = 0;
  int unknown_cycles [string];
  real first_unknown [string];
  bit checking = 1'b0;

  task automatic report(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      report("s_axis_tready", s_axis_tready);
      for (int port = 0; port < 4; port++) begin
        report($sformatf("m%0d_axis_tvalid", port), m_axis_tvalid[port]);
        report($sformatf("m%0d_axis_tlast", port), m_axis_tlast[port]);
        report($sformatf("m%0d_axis_tid", port), m_axis_tid[port]);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking)
      report("reg_ack", reg_ack);
  end

  // Both resets from power-up, each at its minimum length in cycles of its running clock
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    #(0.1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(0.1);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(0.1);
        reg_rst_n = 1'b1;
      end
    join

    $display("xprop: resets released at %0.3f ns", $realtime);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;

    foreach (unknown_cycles[name])
      $display("xprop: %s unknown in %0d checks, first at %0.3f ns", name, unknown_cycles[name],
               first_unknown[name]);
    $display("xprop: after %0d idle cycles s_axis_tready is %b, m*_axis_tvalid %b, reg_ack %b",
             IDLE_CYCLES, s_axis_tready, m_axis_tvalid, reg_ack);
    if (unknown_count == 0)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL: %0d unknown control outputs after reset", unknown_count);
    $finish;
  end

endmodule
