// Input port register with a registered ready and a two-entry skid buffer.
module input_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             ready_q;
  logic             accepted;
  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       entry_count;
  logic             read_index;
  logic             write_index;
  logic             entry_push;
  logic             entry_pop;
  logic [1:0]       count_next;
  logic             capture_clk;
  logic [1:0]       entry_clk;

  // HANDSHAKE
  assign in_ready = ready_q & rst_n;
  assign accepted = in_valid & in_ready;

  // HEAD
  assign out_valid = (entry_count != 2'd0) | capture_valid;
  assign out_data = (entry_count != 2'd0) ? entry_data[read_index] : capture_data;

  // The captured word goes straight to the consumer when the buffer is empty.
  assign entry_pop = out_pop & (entry_count != 2'd0);
  assign entry_push = capture_valid & ~(out_pop & (entry_count == 2'd0));
  assign count_next = entry_count + {1'b0, entry_push} - {1'b0, entry_pop};

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      capture_valid <= 1'b0;
      entry_count <= 2'd0;
      read_index <= 1'b0;
      write_index <= 1'b0;
    end else begin
      ready_q <= allow & ((count_next + {1'b0, accepted}) <= 2'd1);
      capture_valid <= accepted;
      entry_count <= count_next;
      if (entry_pop) begin
        read_index <= ~read_index;
      end
      if (entry_push) begin
        write_index <= ~write_index;
      end
    end
  end

  // DATA
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= in_data;
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_push & (write_index == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= capture_data;
    end

    assign entry_data[entry] = data;
  end

endmodule
