// Plane evaluation lane for one row of eight pixels.
module plane_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   plane_load,
  input  logic [383:0] plane_data,
  input  logic         issue,
  input  logic [2:0]   row,
  input  logic         test,
  input  logic [1:0]   test_plane,
  input  logic [15:0]  row_selectors,
  input  logic [191:0] row_depth,
  output logic         result_valid,
  output logic [2:0]   result_row,
  output logic [191:0] result_depth,
  output logic [7:0]   result_match
);

  // x * gx as one or two shifted copies of gx
  function automatic int terms(input int x);
    case (x)
      0: return 0;
      1, 2, 4: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int first_shift(input int x);
    case (x)
      0, 1: return 0;
      2, 3: return 1;
      7: return 3;
      default: return 2;
    endcase
  endfunction

  function automatic int second_shift(input int x);
    return (x == 6) ? 1 : 0;
  endfunction

  function automatic logic [36:0] majority(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [3:0][95:0]  planes;

  logic              issue_valid;
  logic [2:0]        issue_row;
  logic              issue_test;
  logic [1:0]        issue_plane;
  logic [15:0]       issue_selectors;
  logic [191:0]      issue_depth;
  logic              issue_clk;
  logic              issue_depth_clk;

  logic              low_single;
  logic              low_double;
  logic              low_negative;
  logic              high_single;
  logic              high_double;
  logic [3:0][36:0]  base_sum;
  logic [3:0][36:0]  base_carry;
  logic [3:0][36:0]  base_slope;

  logic              partial_valid;
  logic [2:0]        partial_row;
  logic [7:0][28:0]  partial_sum;
  logic [7:0][28:0]  partial_carry;
  logic [7:0]        partial_round;        // carry out of bits 7:0
  logic [191:0]      partial_depth;
  logic              partial_clk;
  logic              partial_depth_clk;

  logic [191:0]      depth;
  logic [7:0]        match;
  logic              result_clk;

  // PLANE REGISTERS
  for (genvar p = 0; p < 4; p++) begin : g_plane
    logic        plane_clk;
    logic [95:0] stored;

    clock_gate u_plane_gate (
      .clk         (clk),
      .enable      (plane_load[p]),
      .test_enable (scan_en),
      .gated_clk   (plane_clk)
    );

    always_ff @(posedge plane_clk) begin
      stored <= plane_data[96*p +: 96];
    end

    assign planes[p] = stored;
  end

  // ISSUE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_row <= row;
    issue_test <= test;
    issue_plane <= test_plane;
    issue_selectors <= row_selectors;
  end

  // The stored row is only compared in a test pass.
  clock_gate u_issue_depth_gate (
    .clk         (clk),
    .enable      (issue & test),
    .test_enable (scan_en),
    .gated_clk   (issue_depth_clk)
  );

  always_ff @(posedge issue_depth_clk) begin
    issue_depth <= row_depth;
  end

  // ROW BASE PER PLANE
  // c0 + 0x80 + y * gy in carry-save form, with y * gy as two radix-4 Booth
  // terms: (y0 - 2 y1) * gy and (y1 + y2) * 4 gy.
  assign low_single = issue_row[0];
  assign low_double = issue_row[1] & ~issue_row[0];
  assign low_negative = issue_row[1];
  assign high_single = issue_row[1] ^ issue_row[2];
  assign high_double = issue_row[1] & issue_row[2];

  for (genvar p = 0; p < 4; p++) begin : g_base
    logic [36:0] offset;
    logic [36:0] gradient;
    logic [36:0] low_term;
    logic [36:0] high_term;

    assign offset = 37'(planes[p][31:0]) + 37'h80;
    assign gradient = 37'(signed'(planes[p][95:64]));
    assign low_term = (({37{low_single}} & gradient) | ({37{low_double}} & (gradient << 1))) ^ {37{low_negative}};
    assign high_term = ({37{high_single}} & (gradient << 2)) | ({37{high_double}} & (gradient << 3)) | 37'(low_negative);
    assign base_slope[p] = 37'(signed'(planes[p][63:32]));
    assign base_sum[p] = offset ^ low_term ^ high_term;
    assign base_carry[p] = majority(offset, low_term, high_term) << 1;
  end

  // PIXEL SUMS
  // Sums are 37 bits wide, one more than the 36 that usually suffice, because
  // c0 = 2^32 - 1 with gx = gy = 2^31 - 1 reaches 2^35 + 113 at pixel (7, 7).
  for (genvar x = 0; x < 8; x++) begin : g_pixel
    logic [1:0]  selector;
    logic [36:0] row_sum;
    logic [36:0] row_carry;
    logic [36:0] slope;
    logic [36:0] total_sum;
    logic [36:0] total_carry;

    assign selector = issue_test ? issue_plane : issue_selectors[2*x +: 2];

    always_comb begin
      row_sum = '0;
      row_carry = '0;
      slope = '0;
      for (int p = 0; p < 4; p++) begin
        if (selector == 2'(p)) begin
          row_sum = row_sum | base_sum[p];
          row_carry = row_carry | base_carry[p];
          slope = slope | base_slope[p];
        end
      end
    end

    if (terms(x) == 0) begin : g_none
      assign total_sum = row_sum;
      assign total_carry = row_carry;
    end else if (terms(x) == 1) begin : g_one
      logic [36:0] term;

      assign term = slope << first_shift(x);
      assign total_sum = row_sum ^ row_carry ^ term;
      assign total_carry = majority(row_sum, row_carry, term) << 1;
    end else begin : g_two
      logic [36:0] first_term;
      logic [36:0] second_term;
      logic [36:0] first_sum;
      logic [36:0] first_carry;

      // 7 gx is 8 gx - gx, with the +1 in the free bit 0 of the carry.
      assign first_term = slope << first_shift(x);
      assign second_term = (x == 7) ? ~slope : slope << second_shift(x);
      assign first_sum = row_sum ^ row_carry ^ first_term;
      assign first_carry = majority(row_sum, row_carry, first_term) << 1;
      assign total_sum = first_sum ^ first_carry ^ second_term;
      assign total_carry = (majority(first_sum, first_carry, second_term) << 1) | 37'(x == 7);
    end

    always_ff @(posedge partial_clk) begin
      partial_sum[x] <= total_sum[36:8];
      partial_carry[x] <= total_carry[36:8];
      partial_round[x] <= 1'((9'(total_sum[7:0]) + 9'(total_carry[7:0])) >> 8);
    end
  end

  // PARTIAL STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= issue_valid;
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_row <= issue_row;
  end

  clock_gate u_partial_depth_gate (
    .clk         (clk),
    .enable      (issue_valid & issue_test),
    .test_enable (scan_en),
    .gated_clk   (partial_depth_clk)
  );

  always_ff @(posedge partial_depth_clk) begin
    partial_depth <= issue_depth;
  end

  // CLAMP AND COMPARE
  for (genvar x = 0; x < 8; x++) begin : g_clamp
    logic [28:0] total;                // bits 36:8 of the pixel sum
    logic        negative;
    logic        saturated;

    prefix_adder #(
      .WIDTH (29)
    ) u_adder (
      .a        (partial_sum[x]),
      .b        (partial_carry[x]),
      .carry_in (partial_round[x]),
      .sum      (total)
    );

    assign negative = total[28];
    assign saturated = ~total[28] & (|total[27:24]);
    assign depth[24*x +: 24] = negative ? 24'h000000 : (saturated ? 24'hFFFFFF : total[23:0]);
    assign match[x] = depth[24*x +: 24] == partial_depth[24*x +: 24];
  end

  // RESULT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= partial_valid;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_row <= partial_row;
    result_depth <= depth;
    result_match <= match;
  end

endmodule
