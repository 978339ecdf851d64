// Flop FIFO with clock-gated entries and a registered occupancy count.
module small_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4        // power of two
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reset_pin_n,   // checks only
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head_data,
  output logic                     not_empty,
  output logic                     not_full
);

  localparam int INDEX = $clog2(DEPTH);

  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [INDEX:0]   count;
  logic [INDEX-1:0] read_index;
  logic [INDEX-1:0] write_index;
  logic [DEPTH-1:0] entry_clk;

  assign not_empty = count != '0;
  assign not_full = count != DEPTH[INDEX:0];
  assign head_data = entry_data[read_index];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      count <= count + {{INDEX{1'b0}}, push} - {{INDEX{1'b0}}, pop};
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_index == entry[INDEX-1:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= push_data;
    end

    assign entry_data[entry] = data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n & reset_pin_n) begin
      assert (!push | not_full | pop);
      assert (!pop | not_empty);
    end
  end

endmodule
