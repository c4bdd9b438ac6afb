// Lane output FIFO, written by the interpolator and read by the voxel pairing.
// The head entry is a register of its own, so the lane's outputs come straight from
// flops. A push into an empty FIFO goes to the head in the same cycle, as a plain FIFO would.
// Each stored entry has a clock gate that opens only when the entry is written.
module vsc_lane_fifo #(
  parameter int DEPTH = 20,
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // Entries behind the head
  localparam int STORE = DEPTH - 1;
  localparam int POINTER = $clog2(STORE);

  logic [WIDTH-1:0]   entry [STORE];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   stored;
  logic [WIDTH-1:0]   oldest;
  logic               head_free;
  logic               from_store;
  logic               to_store;

  assign head_free = !out_valid || out_ready;
  assign from_store = head_free && stored != '0;
  assign to_store = push && !(head_free && stored == '0);

  always_comb begin
    oldest = entry[0];
    for (int n = 1; n < STORE; n++) begin
      if (read_pointer == POINTER'(n)) begin
        oldest = entry[n];
      end
    end
  end

  for (genvar n = 0; n < STORE; n++) begin : g_entry
    logic entry_clk;

    vsc_clkgate u_gate (
      .clk       (clk),
      .enable    (to_store && write_pointer == POINTER'(n)),
      .scan_en   (test_enable),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[n] = value;
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      out_data <= oldest;
    end else if (head_free && push) begin
      out_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      out_valid <= 1'b0;
    end else begin
      if (to_store) begin
        write_pointer <= (write_pointer == POINTER'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + (POINTER+1)'(to_store) - (POINTER+1)'(from_store);
      if (head_free) begin
        out_valid <= from_store || push;
      end
    end
  end

endmodule
