// Fit result into record and stencil write beats.
module pack_converter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         with_stencil,
  input  logic [511:0] record,
  input  logic [511:0] stencil_block,
  output logic         idle,
  input  logic [3:0]   beat_credits,
  output logic         beat_reserve,
  output logic         beat_push,
  output logic [255:0] beat_data,
  output logic         beat_burst_last,
  output logic         beat_descriptor_last
);

  logic       active;
  logic       stencil_q;
  logic [1:0] index;                     // record low, record high, stencil low, stencil high
  logic       last;

  assign beat_push = active & (beat_credits != 4'd0);
  assign beat_reserve = beat_push;
  assign last = stencil_q ? (index == 2'd3) : (index == 2'd1);
  assign beat_burst_last = index[0];
  assign beat_descriptor_last = last;
  assign idle = ~active;

  always_comb begin
    case (index)
      2'd0: beat_data = record[255:0];
      2'd1: beat_data = record[511:256];
      2'd2: beat_data = stencil_block[255:0];
      default: beat_data = stencil_block[511:256];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      index <= 2'd0;
    end else if (start) begin
      active <= 1'b1;
      index <= 2'd0;
    end else if (beat_push) begin
      index <= index + 2'd1;
      if (last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stencil_q <= with_stencil;
    end
  end

endmodule
