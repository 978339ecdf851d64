// Register stage for the texture partition's return bus.
module pass_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] in_data,
  input  logic [23:0]  in_ctrl,
  output logic [511:0] out_data,
  output logic [23:0]  out_ctrl
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ctrl <= '0;
    end else begin
      out_ctrl <= in_ctrl;
    end
  end

endmodule
