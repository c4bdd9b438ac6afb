// Scan shift through every chain of a gate netlist, at the shift period
`timescale 1ns/1ps

module scan_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 256;
  localparam int MAX_CYCLES = 32768;

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int unsigned length [CHAINS];
  bit          on_reg_clk [CHAINS];
  bit          pattern [CHAINS][MAX_CYCLES];
  bit          observed [CHAINS][MAX_CYCLES];
  int          shifted [CHAINS];
  int          failures = 0;

  // Shift mode, every functional input at rest
`ifdef LEVEL_TOP
  vsc_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .reg_clk        (reg_clk),
    .reg_rst_n      (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .m0_axis_tdata  (),
    .m0_axis_tid    (),
    .m0_axis_tvalid (),
    .m0_axis_tlast  (),
    .m0_axis_tready (1'b0),
    .m1_axis_tdata  (),
    .m1_axis_tid    (),
    .m1_axis_tvalid (),
    .m1_axis_tlast  (),
    .m1_axis_tready (1'b0),
    .m2_axis_tdata  (),
    .m2_axis_tid    (),
    .m2_axis_tvalid (),
    .m2_axis_tlast  (),
    .m2_axis_tready (1'b0),
    .m3_axis_tdata  (),
    .m3_axis_tid    (),
    .m3_axis_tvalid (),
    .m3_axis_tlast  (),
    .m3_axis_tready (1'b0),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (16'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (),
    .reg_ack        (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  vsc_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .smp_data   (128'd0),
    .smp_valid  (2'd0),
    .smp_last   (1'b0),
    .hdr_data   (64'd0),
    .hdr_valid  (2'd0),
    .hdr_credit (),
    .lane_free  (),
    .lane_busy  (),
    .vox_data   (),
    .vox_id     (),
    .vox_valid  (),
    .vox_last   (),
    .vox_single (),
    .vox_credit (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // One chain's observed stream against its pattern, delayed by its length and inverted
  // once for each flop, from the given cycle on
  function automatic int mismatches(int chain, int delay, bit invert, int first);
    int count = 0;
    for (int cycle = first; cycle < shifted[chain]; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert))
        count++;
    end
    return count;
  endfunction

  // Shift every chain of one clock, the other clock standing still
  task automatic shift(bit use_reg_clk);
    int unsigned cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_reg_clk[chain] == use_reg_clk && length[chain] + MARGIN > cycles)
        cycles = length[chain] + MARGIN;
    end
    if (cycles == 0)
      return;
    if (cycles > MAX_CYCLES) begin
      $display("scan: a chain is longer than the %0d cycles that this bench holds", MAX_CYCLES - MARGIN);
      failures++;
      return;
    end

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_reg_clk[chain] == use_reg_clk) begin
          pattern[chain][cycle] = 1'($urandom);
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_reg_clk[chain] == use_reg_clk) begin
          observed[chain][cycle] = scan_out[chain];
          shifted[chain] = cycle + 1;
        end
      end
      #1;
      if (use_reg_clk)
        reg_clk = 1'b1;
      else
        clk = 1'b1;
      #5;
      reg_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  // Where a stream did come out, for the report, judged on its last 64 cycles
  task automatic diagnose(int chain);
    int last = shifted[chain] - 64;
    for (int delay = 1; delay <= last; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (mismatches(chain, delay, 1'(invert), last) == 0) begin
          $display("scan: chain %0d: the pattern emerges after %0d cycles, %s", chain, delay,
                   invert ? "inverted" : "not inverted");
          return;
        end
      end
    end
    $display("scan: chain %0d: the pattern does not emerge at any delay", chain);
  endtask

  initial begin
    string clock_name;
    int unsigned seed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan: no length given for chain %0d", chain);
        failures++;
      end
      clock_name = "clk";
      void'($value$plusargs($sformatf("clock%0d=%%s", chain), clock_name));
      on_reg_clk[chain] = clock_name == "reg_clk";
    end

    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      int wrong;
      checked = shifted[chain] - int'(length[chain]);
      wrong = mismatches(chain, length[chain], length[chain] % 2 == 1, length[chain]);
      $display("scan: chain %0d on %s, %0d flops, %0d bits checked, %0d wrong", chain,
               on_reg_clk[chain] ? "reg_clk" : "clk", length[chain], checked, wrong);
      if (length[chain] == 0 || checked < MARGIN || wrong != 0) begin
        failures++;
        diagnose(chain);
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $fatal(1, "SCAN FAIL: %0d problems", failures);
    $finish;
  end

endmodule
