// Staging memory word store, 256 words of 128 bits, one port.
module sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;
  logic         read_q;           // macro output is valid in this cycle
  logic [127:0] macro_data;
  logic         write_clk;
  logic         read_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= write;
      read_q <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      address_q <= address;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (enable & write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // OUTPUT REGISTER
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
