// Stencil store for texture to expanded tiles, 128-bit words.
module plane_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_pin_n,      // checks only
  input  logic         scan_en,
  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic [7:0] address;

  // Writes win over reads.
  assign address = write_request ? write_address : read_address;

  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_256x64 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (write_request | read_request),
      .write      (write_request),
      .address    (address),
      .write_data (write_data[64*half +: 64]),
      .read_data  (read_data[64*half +: 64])
    );
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n & reset_pin_n) begin
      assert (!(write_request & read_request));
    end
  end

endmodule
