// Plane fit that derives up to four planes from the tile in the register file.
module gradient_fit #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset_pin_n,   // checks only
  input  logic                 scan_en,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 success,
  output logic [511:0]         record,
  output logic [17:0]          pixel_address,
  input  logic [71:0]          pixel_data,
  output logic [3:0]           plane_load,
  output logic [383:0]         plane_data,
  output logic                 lane_issue,
  output logic [LANES*3-1:0]   lane_row,
  output logic [1:0]           test_plane,
  input  logic [LANES*8-1:0]   lane_match,
  input  logic [LANES-1:0]     lane_result_valid,
  input  logic [LANES*3-1:0]   lane_result_row
);

  localparam int BATCHES = (8 + LANES - 1) / LANES;
  localparam int ITERATION = 9 + BATCHES;

  // round(2^(8-k) r / m) for each distance d = m 2^k with m odd and each
  // remainder r below m, indexed by {d, r}
  function automatic logic [511:0] fraction_table();
    for (int i = 0; i < 64; i++) begin
      int distance;
      int odd;
      int scale;

      distance = i / 8;
      odd = distance;
      scale = 256;
      while (odd > 0 && odd % 2 == 0) begin
        odd = odd / 2;
        scale = scale / 2;
      end
      fraction_table[8*i +: 8] = 8'd0;
      if (i % 8 < odd) begin
        fraction_table[8*i +: 8] = 8'((2 * scale * (i % 8) + odd) / (2 * odd));
      end
    end
  endfunction

  localparam logic [511:0] FRACTION = fraction_table();

  function automatic logic [37:0] majority(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [ITERATION-1:0] step;                // one-hot cycle within an iteration
  logic [1:0]           plane;               // plane being derived
  logic                 all_covered;
  logic                 plane_valid;
  logic                 plane_failed;
  logic                 finish;
  logic                 clear;
  logic                 work_clk;

  logic [63:0]          uncovered;
  logic [63:0]          match_rows;
  logic [63:0]          remaining;
  logic [63:0]          newly_covered;
  logic [63:0][1:0]     selectors;

  logic [2:0]           seed_column;
  logic [2:0]           seed_row;
  logic                 row_end_far;         // far end of the seed row is x = 7
  logic                 column_end_far;      // far end of the seed column is y = 7
  logic [2:0]           next_column;
  logic [2:0]           next_row;
  logic                 next_row_end_far;
  logic                 next_column_end_far;

  logic [23:0]          seed_depth;
  logic [1:0][23:0]     far_depth;           // far end of the row, then of the column
  logic [1:0][2:0]      seed_coordinate;
  logic [1:0]           end_far;

  logic [1:0][23:0]     magnitude;           // |far - seed|
  logic [1:0]           gradient_negative;
  logic [1:0][2:0]      divisor;             // |distance|, 1 to 7

  logic [1:0][31:0]     gradient;
  logic [1:0]           gradient_overflow;
  logic [1:0][37:0]     low_term;
  logic [1:0][37:0]     high_term;
  logic [1:0][1:0]      term_negative;
  logic [37:0]          seed_term;
  logic [37:0]          first_sum;
  logic [37:0]          first_carry;
  logic [37:0]          second_sum;
  logic [37:0]          second_carry;
  logic [37:0]          third_sum;
  logic [37:0]          third_carry;
  logic [37:0]          offset;
  logic                 offset_invalid;

  logic [31:0]          plane_offset;
  logic [31:0]          plane_slope_x;
  logic [31:0]          plane_slope_y;
  logic [3:0][95:0]     record_planes;

  // CONTROL
  assign finish = (step[0] & (all_covered | (plane == 2'd3))) | (step[7] & plane_failed);
  assign clear = start | (step[7] & plane_failed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
      success <= 1'b0;
      lane_issue <= 1'b0;
      plane_load <= '0;
    end else begin
      done <= finish;
      lane_issue <= (step[6] & plane_valid) | (lane_issue & ~step[6+BATCHES]);
      plane_load <= (step[6] & plane_valid) ? (4'b0001 << plane) : 4'b0000;
      if (start) begin
        busy <= 1'b1;
        step <= ITERATION'(2);
        success <= 1'b0;
      end else if (finish) begin
        busy <= 1'b0;
        step <= '0;
        success <= step[0] & all_covered;
      end else begin
        step <= {step[ITERATION-2:0], step[ITERATION-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      plane <= 2'd0;
    end else if (step[0] & ~finish) begin
      plane <= plane + 2'd1;
    end
  end

  assign test_plane = plane;

  // The datapath below runs free while the fit is busy. Every stage loads each
  // cycle, and its sources hold from one seed selection to the next.
  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // COVERAGE
  // Lane l only ever evaluates rows l, l + LANES and so on, so each row takes
  // its match bits from one lane.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int x = 0; x < 8; x++) begin
        match_rows[8*r + x] = lane_result_valid[r % LANES] & (lane_result_row[3*(r % LANES) +: 3] == 3'(r)) & lane_match[8*(r % LANES) + x];
      end
    end
  end

  assign remaining = uncovered & ~match_rows;
  assign newly_covered = uncovered & match_rows;

  always_ff @(posedge work_clk) begin
    if (start) begin
      uncovered <= '1;
    end else begin
      uncovered <= remaining;
    end
  end

  always_ff @(posedge work_clk) begin
    for (int i = 0; i < 64; i++) begin
      if (clear) begin
        selectors[i] <= 2'd0;
      end else if (newly_covered[i]) begin
        selectors[i] <= plane;
      end
    end
  end

  // SEED SELECTION
  // Every row finds its first open pixel and far-end flags at once, and the
  // first open row picks among them, so this closes with the coverage update.
  always_comb begin
    logic [7:0] row_open;
    logic [7:0] first_row;
    logic [7:0] earlier_rows;

    next_column = '0;
    next_row = '0;
    next_row_end_far = 1'b0;
    next_column_end_far = |remaining[31:0];
    earlier_rows = '0;

    for (int r = 0; r < 8; r++) begin
      row_open[r] = |remaining[8*r +: 8];
      first_row[r] = row_open[r] & ~(|earlier_rows);
      earlier_rows[r] = row_open[r];
    end

    for (int r = 0; r < 8; r++) begin
      logic [7:0] first_column;
      logic [7:0] earlier_columns;
      logic [2:0] column;

      earlier_columns = '0;
      column = '0;
      for (int x = 0; x < 8; x++) begin
        first_column[x] = remaining[8*r + x] & ~(|earlier_columns);
        earlier_columns[x] = remaining[8*r + x];
        column = column | ({3{first_column[x]}} & 3'(x));
      end

      next_column = next_column | ({3{first_row[r]}} & column);
      next_row = next_row | ({3{first_row[r]}} & 3'(r));
      next_row_end_far = next_row_end_far | (first_row[r] & ((|remaining[8*r +: 4]) | (remaining[8*r + 7] & (|remaining[8*r + 4 +: 3]))));
      if (r >= 4 && r <= 6) begin
        next_column_end_far = next_column_end_far | (first_row[r] & (|(first_column & remaining[56 +: 8])));
      end
    end

    all_covered = ~(|row_open);
  end

  // Iteration 0 always seeds at pixel 0 with both far ends at 7, so start
  // loads that seed directly while the coverage mask is being set.
  always_ff @(posedge work_clk) begin
    seed_column <= next_column & {3{~start}};
    seed_row <= next_row & {3{~start}};
    row_end_far <= next_row_end_far | start;
    column_end_far <= next_column_end_far | start;
  end

  assign pixel_address[5:0] = {seed_row, seed_column};
  assign pixel_address[11:6] = {seed_row, {3{row_end_far}}};
  assign pixel_address[17:12] = {{3{column_end_far}}, seed_column};

  // DEPTH READ
  always_ff @(posedge work_clk) begin
    seed_depth <= pixel_data[23:0];
    far_depth[0] <= pixel_data[47:24];
    far_depth[1] <= pixel_data[71:48];
  end

  assign seed_coordinate[0] = seed_column;
  assign seed_coordinate[1] = seed_row;
  assign end_far[0] = row_end_far;
  assign end_far[1] = column_end_far;

  // GRADIENTS
  // Axis 0 is x along the seed row, axis 1 is y along the seed column.
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [24:0]     forward;
    logic [23:0]     backward;
    logic [3:0]      odd_factor;     // d / 2^k is 1, 3, 5 or 7
    logic [1:0]      shift;          // k
    logic [7:0]      chunk;
    logic [3:0][7:0] chain_bits;
    logic [3:0][2:0] chain_remainder;
    logic [7:0]      quotient_bits;
    logic [2:0]      final_remainder;
    logic [15:0]     quotient_high;
    logic [31:0]     quotient_full;
    logic [2:0]      coordinate;
    logic            subtract;
    logic [37:0]     low_magnitude;
    logic [37:0]     high_magnitude;

    // Difference and distance
    assign forward = {1'b0, far_depth[axis]} - {1'b0, seed_depth};
    assign backward = seed_depth - far_depth[axis];

    // A far end at 7 lies 7 - s = ~s away in the positive direction, one at
    // 0 lies s away in the negative direction.
    always_ff @(posedge work_clk) begin
      magnitude[axis] <= forward[24] ? backward : forward[23:0];
      gradient_negative[axis] <= forward[24] ^ ~end_far[axis];
      divisor[axis] <= end_far[axis] ? ~seed_coordinate[axis] : seed_coordinate[axis];
    end

    // DIVISION
    // The magnitude is divided by the odd factor m of d = m 2^k, eight
    // quotient bits a cycle. Each m has its own one-hot remainder chain,
    // because binary restoring steps do not fit eight to a cycle.
    assign odd_factor[0] = (divisor[axis] == 3'd1) | (divisor[axis] == 3'd2) | (divisor[axis] == 3'd4);
    assign odd_factor[1] = (divisor[axis] == 3'd3) | (divisor[axis] == 3'd6);
    assign odd_factor[2] = divisor[axis] == 3'd5;
    assign odd_factor[3] = divisor[axis] == 3'd7;
    assign shift = {divisor[axis] == 3'd4, (divisor[axis] == 3'd2) | (divisor[axis] == 3'd6)};

    assign chunk = step[3] ? magnitude[axis][23:16] : (step[4] ? magnitude[axis][15:8] : magnitude[axis][7:0]);
    assign chain_bits[0] = chunk;
    assign chain_remainder[0] = 3'd0;

    for (genvar c = 1; c < 4; c++) begin : g_chain
      localparam int M = 2 * c + 1;

      logic [M-1:0] state [9];
      logic [M-1:0] held;

      assign state[0] = step[3] ? M'(1) : held;

      // Remainder i goes to (2 i + bit) mod M, and the quotient bit is set
      // when 2 i + bit reaches M.
      for (genvar b = 0; b < 8; b++) begin : g_bit
        logic value;

        assign value = chunk[7-b];

        for (genvar j = 0; j < M; j++) begin : g_state
          assign state[b+1][j] = (state[b][(j * (M + 1) / 2) % M] & ~value) | (state[b][((j + M - 1) * (M + 1) / 2) % M] & value);
        end

        assign chain_bits[c][7-b] = (|state[b][M-1:(M+1)/2]) | (state[b][(M-1)/2] & value);
      end

      always_ff @(posedge work_clk) begin
        held <= state[8];
      end

      always_comb begin
        chain_remainder[c] = 3'd0;
        for (int i = 0; i < M; i++) begin
          chain_remainder[c] = chain_remainder[c] | ({3{state[8][i]}} & 3'(i));
        end
      end
    end

    always_comb begin
      quotient_bits = 8'd0;
      final_remainder = 3'd0;
      for (int c = 0; c < 4; c++) begin
        quotient_bits = quotient_bits | ({8{odd_factor[c]}} & chain_bits[c]);
        final_remainder = final_remainder | ({3{odd_factor[c]}} & chain_remainder[c]);
      end
    end

    // round(256 |difference| / d) is 2^(8-k) q + round(2^(8-k) r / m), and
    // the second term stays below 2^(8-k).
    always_ff @(posedge work_clk) begin
      quotient_high <= {quotient_high[7:0], quotient_bits};
      quotient_full <= ({quotient_high, quotient_bits, 8'd0} >> shift) | 32'(FRACTION[8*{divisor[axis], final_remainder} +: 8]);
    end

    assign gradient[axis] = gradient_negative[axis] ? 32'(-quotient_full) : quotient_full;
    assign gradient_overflow[axis] = quotient_full[31] & (~gradient_negative[axis] | (|quotient_full[30:0]));

    // Booth terms of -gradient * s: (s0 - 2 s1) and (s1 + s2) * 4
    assign coordinate = seed_coordinate[axis];
    assign subtract = ~gradient_negative[axis];
    assign low_magnitude = ({38{coordinate[0]}} & 38'(quotient_full)) | ({38{coordinate[1] & ~coordinate[0]}} & (38'(quotient_full) << 1));
    assign high_magnitude = ({38{coordinate[1] ^ coordinate[2]}} & (38'(quotient_full) << 2)) | ({38{coordinate[1] & coordinate[2]}} & (38'(quotient_full) << 3));
    assign term_negative[axis][0] = coordinate[1] ^ subtract;
    assign term_negative[axis][1] = subtract;
    assign low_term[axis] = low_magnitude ^ {38{term_negative[axis][0]}};
    assign high_term[axis] = high_magnitude ^ {38{term_negative[axis][1]}};
  end

  // OFFSET
  // c0 = 256 seed - gx sx - gy sy. The +1 of each inverted term sits in the
  // empty low byte of 256 seed.
  assign seed_term = {6'd0, seed_depth, 5'd0, 3'(term_negative[0][0]) + 3'(term_negative[0][1]) + 3'(term_negative[1][0]) + 3'(term_negative[1][1])};

  assign first_sum = seed_term ^ low_term[0] ^ high_term[0];
  assign first_carry = majority(seed_term, low_term[0], high_term[0]) << 1;
  assign second_sum = low_term[1] ^ high_term[1] ^ first_sum;
  assign second_carry = majority(low_term[1], high_term[1], first_sum) << 1;
  assign third_sum = first_carry ^ second_sum ^ second_carry;
  assign third_carry = majority(first_carry, second_sum, second_carry) << 1;

  prefix_adder #(
    .WIDTH (38)
  ) u_offset_adder (
    .a        (third_sum),
    .b        (third_carry),
    .carry_in (1'b0),
    .sum      (offset)
  );

  assign offset_invalid = offset[37] | (|offset[36:32]);
  assign plane_valid = ~gradient_overflow[0] & ~gradient_overflow[1] & ~offset_invalid;

  always_ff @(posedge work_clk) begin
    plane_offset <= offset[31:0];
    plane_slope_x <= gradient[0];
    plane_slope_y <= gradient[1];
    plane_failed <= ~plane_valid;
  end

  assign plane_data = {4{plane_slope_y, plane_slope_x, plane_offset}};

  // RECORD
  for (genvar p = 0; p < 4; p++) begin : g_record
    logic        record_clk;
    logic [95:0] stored;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (clear | plane_load[p]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= {plane_slope_y, plane_slope_x, plane_offset} & {96{~clear}};
    end

    assign record_planes[p] = stored;
  end

  assign record = {selectors, record_planes};

  // LANE ISSUE
  always_ff @(posedge work_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (step[6]) begin
        lane_row[3*l +: 3] <= 3'(l);
      end else if (lane_issue) begin
        lane_row[3*l +: 3] <= lane_row[3*l +: 3] + 3'(LANES);
      end
    end
  end

  // ITERATION LENGTH
  int iteration_cycles;

  always_ff @(posedge clk) begin
    if (start | step[0]) begin
      iteration_cycles <= 1;
    end else begin
      iteration_cycles <= iteration_cycles + 1;
    end
    if (rst_n & reset_pin_n & step[0] & ~start) begin
      assert (LANES * iteration_cycles <= 10 * LANES + 8);
    end
  end

endmodule
