// Two-bank tile staging store that pairs returning beats into one write.
module staging_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_pin_n,      // checks only
  input  logic         scan_en,
  input  logic         pair_hold,
  input  logic         pair_write,
  input  logic [1:0]   land_kind,        // 0 X depth, 1 T depth, 2 record, 3 stencil
  input  logic [5:0]   land_slot,
  input  logic [1:0]   land_pair,        // beat / 2
  input  logic [255:0] land_data,
  input  logic         read_request,
  input  logic [7:0]   read_address_0,
  input  logic [7:0]   read_address_1,
  output logic [511:0] read_data
);

  localparam logic [1:0] KIND_X = 2'd0;
  localparam logic [1:0] KIND_T = 2'd1;
  localparam logic [1:0] KIND_RECORD = 2'd2;

  logic [255:0] hold_data;
  logic         hold_clk;
  logic         swap;
  logic [1:0]   word_0;
  logic [1:0]   word_1;
  logic [255:0] bank_write_data [2];
  logic [7:0]   bank_address [2];
  logic         bank_enable;

  // BEAT PAIRING
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (pair_hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= land_data;
  end

  // WORD MAPPING
  // X beat (y2, x2, y1) goes to bank x2 ^ y1 at word (y2, y1), so the first beat
  // of a pair lands in bank x2 and the pair is swapped when x2 is set.
  always_comb begin
    swap = 1'b0;
    word_0 = 2'd1;
    word_1 = 2'd1;
    case (land_kind)
      KIND_X: begin
        swap = land_pair[0];
        word_0 = land_pair;
        word_1 = {land_pair[1], ~land_pair[0]};
      end
      KIND_T: begin
        word_0 = land_pair;
        word_1 = land_pair;
      end
      KIND_RECORD: begin
        word_0 = 2'd0;
        word_1 = 2'd0;
      end
      default: begin
      end
    endcase
  end

  assign bank_write_data[0] = swap ? land_data : hold_data;
  assign bank_write_data[1] = swap ? hold_data : land_data;

  // Pair writes win over reads.
  assign bank_address[0] = pair_write ? {land_slot, word_0} : read_address_0;
  assign bank_address[1] = pair_write ? {land_slot, word_1} : read_address_1;
  assign bank_enable = pair_write | read_request;

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_256x128 u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (bank_enable),
        .write      (pair_write),
        .address    (bank_address[bank]),
        .write_data (bank_write_data[bank][128*half +: 128]),
        .read_data  (read_data[256*bank + 128*half +: 128])
      );
    end
  end

  // CHECKS
  // A read that met a pair write would be lost, so the converters hold their
  // reads on staging_busy.
  always_ff @(posedge clk) begin
    if (rst_n & reset_pin_n) begin
      assert (!(pair_write & read_request));
    end
  end

endmodule
