// Tile register file of eight pixel rows with row and pixel read ports.
module pixel_regfile #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write_enable,
  input  logic [2:0]           write_row,
  input  logic [191:0]         write_data,
  input  logic [LANES*3-1:0]   row_address,
  output logic [LANES*192-1:0] row_data,
  input  logic [17:0]          pixel_address,
  output logic [71:0]          pixel_data
);

  logic [7:0][191:0] rows;
  logic [7:0]        row_clk;

  // ROW STORAGE
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [191:0] stored;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write_enable & (write_row == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (row_clk[r])
    );

    always_ff @(posedge row_clk[r]) begin
      stored <= write_data;
    end

    assign rows[r] = stored;
  end

  // ROW READ PORTS
  // Read ports are one-hot AND-OR trees. The ASAP7 library has no mux cell,
  // and mux trees mapped to about a quarter more cells.
  for (genvar l = 0; l < LANES; l++) begin : g_row_port
    logic [7:0]        select;
    logic [191:0][7:0] candidates;

    for (genvar r = 0; r < 8; r++) begin : g_select
      assign select[r] = row_address[3*l +: 3] == 3'(r);

      for (genvar b = 0; b < 192; b++) begin : g_bit
        assign candidates[b][r] = select[r] & rows[r][b];
      end
    end

    for (genvar b = 0; b < 192; b++) begin : g_bit
      assign row_data[192*l + b] = |candidates[b];
    end
  end

  // PIXEL READ PORTS
  for (genvar n = 0; n < 3; n++) begin : g_pixel_port
    logic [63:0]       select;
    logic [23:0][63:0] candidates;

    for (genvar i = 0; i < 64; i++) begin : g_select
      assign select[i] = pixel_address[6*n +: 6] == 6'(i);

      for (genvar b = 0; b < 24; b++) begin : g_bit
        assign candidates[b][i] = select[i] & rows[i/8][24*(i%8) + b];
      end
    end

    for (genvar b = 0; b < 24; b++) begin : g_bit
      assign pixel_data[24*n + b] = |candidates[b];
    end
  end

endmodule
