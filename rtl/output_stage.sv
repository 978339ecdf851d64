// Output port register that loads whenever it is empty or its word is taken.
module output_stage #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_pop
);

  logic valid_q;
  logic transfer;
  logic load;

  assign out_valid = valid_q & rst_n;
  assign transfer = out_valid & out_ready;
  assign load = transfer | ~valid_q;
  assign source_pop = load & source_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (source_pop) begin
      out_data <= source_data;
    end
  end

endmodule
