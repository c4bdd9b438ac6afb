// Header queue of one lane: eight headers of 32 words in a 256x32 macro.
// The router writes words 0 to 30 of a header, one a cycle. Once all 31 are
// written and the lane holds a header credit, the queue reads the header out
// as 31 consecutive words on hdr_data. The router's drain has priority: a
// read burst waits while a drain to this queue is armed, and a drain waits
// for a burst that has already started, so the two never meet on the macro.
module vsc_hdrq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        drain_armed,
  output logic        read_busy,

  input  logic        hdr_credit,
  output logic [31:0] hdr_data,
  output logic        hdr_valid
);

  localparam logic [4:0] LAST_WORD = 5'd30;

  logic        queue_clk;
  logic        credit_pulse;
  logic        credit;
  logic [2:0]  write_slot;
  logic [4:0]  write_word;
  logic [2:0]  read_slot;
  logic [4:0]  read_word;
  logic [3:0]  complete;
  logic        start;
  logic        read_issue;
  logic        read_done;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic        ram_enable;
  logic [7:0]  ram_address;

  // Credit input, on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_pulse <= 1'b0;
    else
      credit_pulse <= hdr_credit;
  end

  // Clock gate, open while the queue has anything to do
  assign start = complete != 4'd0 && credit && !read_busy && !drain_armed;

  vsc_clkgate u_clkgate (
    .clk       (clk),
    .enable    (!rst_n || write_valid || credit_pulse || start || read_busy || read_data_valid || hdr_valid),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  // Write side
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      write_word <= 5'd0;
    end else if (write_valid) begin
      write_word <= (write_word == LAST_WORD) ? 5'd0 : write_word + 5'd1;
      if (write_word == LAST_WORD)
        write_slot <= write_slot + 3'd1;
    end
  end

  // Read side
  assign read_issue = read_busy && !write_valid;
  assign read_done = read_issue && read_word == LAST_WORD;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      credit <= 1'b1;
      read_busy <= 1'b0;
      read_slot <= 3'd0;
      read_word <= 5'd0;
      complete <= 4'd0;
      read_data_valid <= 1'b0;
      hdr_valid <= 1'b0;
    end else begin
      credit <= (credit && !start) || credit_pulse;
      complete <= complete + {3'd0, write_valid && write_word == LAST_WORD} - {3'd0, start};
      if (start)
        read_busy <= 1'b1;
      else if (read_done)
        read_busy <= 1'b0;
      if (read_issue)
        read_word <= read_done ? 5'd0 : read_word + 5'd1;
      if (read_done)
        read_slot <= read_slot + 3'd1;
      read_data_valid <= read_issue;
      hdr_valid <= read_data_valid;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (read_data_valid)
      hdr_data <= read_data;
  end

  // Macro port, the write first
  assign ram_enable = write_valid || read_busy;
  assign ram_address = write_valid ? {write_slot, write_word} : {read_slot, read_word};

  vsc_sram_hdr u_sram (
    .clk        (queue_clk),
    .enable     (ram_enable),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
