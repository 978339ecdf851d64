// Sklansky parallel-prefix adder with a carry input.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] generate_bits [LEVELS+1];
  logic [WIDTH:0] propagate_bits [LEVELS+1];

  // Position 0 holds the carry input, so bit i of the sum takes the group
  // carry of positions 0 to i.
  assign generate_bits[0] = {a & b, carry_in};
  assign propagate_bits[0] = {a ^ b, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i <= WIDTH; i++) begin : g_node
      if (((i >> level) & 1) == 1) begin : g_combine
        localparam int J = ((i >> level) << level) - 1;

        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][J]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][J];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = propagate_bits[0][WIDTH:1] ^ generate_bits[LEVELS][WIDTH-1:0];

endmodule
