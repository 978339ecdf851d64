// Morton and raster reordering between staging and the write beats or register file.
module swizzle_converter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   mode,                   // X to T, T to X, load from X, load from T
  input  logic [5:0]   slot,
  output logic         ready,
  output logic         idle,

  input  logic         staging_busy,
  input  logic         plane_busy,
  output logic         staging_read,
  output logic [7:0]   staging_address,
  input  logic [511:0] staging_data,
  output logic         plane_read,
  output logic [7:0]   plane_address,
  input  logic [127:0] plane_data,

  input  logic [3:0]   beat_credits,
  output logic [2:0]   beat_reserve,
  output logic         beat_push,
  output logic [255:0] beat_data,
  output logic         beat_burst_last,
  output logic         beat_descriptor_last,

  output logic         regfile_write,
  output logic [2:0]   regfile_row,
  output logic [191:0] regfile_data,
  output logic         fit_start,
  output logic [511:0] stencil_block
);

  localparam logic [1:0] MODE_X_TO_T = 2'd0;
  localparam logic [1:0] MODE_T_TO_X = 2'd1;
  localparam logic [1:0] MODE_LOAD_X = 2'd2;

  localparam logic [1:0] ACTION_T_ROW = 2'd0;
  localparam logic [1:0] ACTION_X_BEAT = 2'd1;
  localparam logic [1:0] ACTION_STENCIL = 2'd2;
  localparam logic [1:0] ACTION_ROW_LOAD = 2'd3;

  typedef struct packed {
    logic       valid;
    logic [1:0] action;
    logic       row;             // row of the pair, or stencil beat
    logic       right;           // X beat columns 4 to 7
    logic [1:0] pair;            // rows 2 pair and 2 pair + 1
    logic       from_x;
    logic       accumulate;
    logic       burst_last;
    logic       descriptor_last;
    logic       fit_last;
  } token_t;

  function automatic token_t token_of(input logic [1:0] action, input logic row, input logic right,
                                      input logic [1:0] pair, input logic from_x, input logic accumulate,
                                      input logic burst_last, input logic descriptor_last,
                                      input logic fit_last);
    token_of = {1'b1, action, row, right, pair, from_x, accumulate, burst_last, descriptor_last, fit_last};
  endfunction

  // READ ISSUE
  logic       active;
  logic [1:0] mode_q;
  logic [5:0] slot_q;
  logic [2:0] index;
  logic       last;
  logic       load_x;
  logic [1:0] pair;
  logic       pair_free;
  logic       stencil_free;
  logic       go;
  token_t [5:0] token;
  token_t [5:0] insert;

  assign load_x = mode_q == MODE_LOAD_X;
  assign last = (mode_q == MODE_T_TO_X) ? (index == 3'd7) : (index[1:0] == 2'd3);

  // T to X reads one Morton beat at a time: (y2, x2, y1) is pair (y2, y1), columns x2.
  assign pair = (mode_q == MODE_T_TO_X) ? {index[2], index[0]} : index[1:0];

  assign pair_free = ~token[3].valid & ~token[4].valid;
  assign stencil_free = ~token[5].valid;

  always_comb begin
    go = 1'b0;
    beat_reserve = 3'd0;
    case (mode_q)
      MODE_X_TO_T: begin
        if (last) begin
          go = pair_free & stencil_free & (beat_credits >= 4'd4);
          beat_reserve = 3'd4;
        end else begin
          go = pair_free & (beat_credits >= 4'd2);
          beat_reserve = 3'd2;
        end
      end
      MODE_T_TO_X: begin
        go = ~token[3].valid & (beat_credits != 4'd0) & ~plane_busy;
        beat_reserve = 3'd1;
      end
      default: begin
        go = pair_free;
      end
    endcase
    go = go & active & ~staging_busy;
    if (!go) begin
      beat_reserve = 3'd0;
    end
  end

  assign staging_read = go;
  assign staging_address = {slot_q, pair};
  assign plane_read = go & (mode_q == MODE_T_TO_X);
  assign plane_address = {slot_q, pair};
  assign ready = ~active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      index <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      index <= 3'd0;
    end else if (go) begin
      index <= index + 3'd1;
      if (last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mode_q <= mode;
      slot_q <= slot;
    end
  end

  // TOKENS
  // Read data arrives three cycles after the read, so a read places its tokens
  // two places ahead of the next cycle.
  always_comb begin
    for (int position = 0; position < 6; position++) begin
      insert[position] = '0;
    end
    if (go) begin
      case (mode_q)
        MODE_X_TO_T: begin
          insert[2] = token_of(ACTION_T_ROW, 1'b0, 1'b0, pair, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
          insert[3] = token_of(ACTION_T_ROW, 1'b1, 1'b0, pair, 1'b1, 1'b0, last, 1'b0, 1'b0);
          if (last) begin
            insert[4] = token_of(ACTION_STENCIL, 1'b0, 1'b0, pair, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
            insert[5] = token_of(ACTION_STENCIL, 1'b1, 1'b0, pair, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0);
          end
        end
        MODE_T_TO_X: begin
          insert[2] = token_of(ACTION_X_BEAT, 1'b0, index[1], pair, 1'b0, 1'b0, last, last, 1'b0);
        end
        default: begin
          insert[2] = token_of(ACTION_ROW_LOAD, 1'b0, 1'b0, pair, load_x, load_x, 1'b0, 1'b0, 1'b0);
          insert[3] = token_of(ACTION_ROW_LOAD, 1'b1, 1'b0, pair, load_x, 1'b0, 1'b0, 1'b0, last);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int position = 0; position < 6; position++) begin
        token[position] <= '0;
      end
    end else begin
      for (int position = 0; position < 5; position++) begin
        token[position] <= token[position + 1] | insert[position];
      end
      token[5] <= insert[5];
    end
  end

  assign idle = ~active & ~fit_start
                & ~(token[0].valid | token[1].valid | token[2].valid | token[3].valid
                    | token[4].valid | token[5].valid);

  // ROWS FROM STAGING
  // Slot word k holds rows 2k and 2k + 1. In X layout the half with columns 0
  // to 3 sits in bank y1 of that word.
  logic [255:0] left_beat;
  logic [255:0] right_beat;
  logic [23:0]  x_depth [2][8];
  logic [7:0]   x_stencil [2][8];
  logic [23:0]  t_depth [2][8];

  assign left_beat = token[0].pair[0] ? staging_data[511:256] : staging_data[255:0];
  assign right_beat = token[0].pair[0] ? staging_data[255:0] : staging_data[511:256];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 8; column++) begin
        logic [2:0]  word;
        logic [31:0] x_word;
        word = {column[1], row[0], column[0]};
        x_word = column[2] ? right_beat[32*word +: 32] : left_beat[32*word +: 32];
        x_depth[row][column] = x_word[23:0];
        x_stencil[row][column] = x_word[31:24];
        t_depth[row][column] = staging_data[256*row + 32*column +: 24];
      end
    end
  end

  // BEATS AND ROW WRITES
  always_comb begin
    beat_data = '0;
    regfile_data = '0;
    case (token[0].action)
      ACTION_T_ROW: begin
        for (int column = 0; column < 8; column++) begin
          beat_data[32*column +: 32] = {8'd0, x_depth[token[0].row][column]};
        end
      end
      ACTION_X_BEAT: begin
        for (int word = 0; word < 8; word++) begin
          logic       row;
          logic [2:0] column;
          row = word[1];
          column = {token[0].right, word[2], word[0]};
          beat_data[32*word +: 32] = {plane_data[8*{row, column} +: 8], t_depth[row][column]};
        end
      end
      ACTION_STENCIL: begin
        beat_data = token[0].row ? stencil_block[511:256] : stencil_block[255:0];
      end
      default: begin
      end
    endcase
    for (int column = 0; column < 8; column++) begin
      regfile_data[24*column +: 24] = token[0].from_x ? x_depth[token[0].row][column]
                                                      : t_depth[token[0].row][column];
    end
  end

  assign beat_push = token[0].valid & (token[0].action != ACTION_ROW_LOAD);
  assign beat_burst_last = token[0].burst_last;
  assign beat_descriptor_last = token[0].descriptor_last;
  assign regfile_write = token[0].valid & (token[0].action == ACTION_ROW_LOAD);
  assign regfile_row = {token[0].pair, token[0].row};

  // The fit starts one cycle after the last row write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_start <= 1'b0;
    end else begin
      fit_start <= token[0].valid & token[0].fit_last;
    end
  end

  // STENCIL ACCUMULATOR
  logic [3:0] quarter_clk;
  logic [3:0] quarter_enable;

  assign quarter_enable = {4{token[0].valid & token[0].accumulate}} & (4'b0001 << token[0].pair);

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    clock_gate u_quarter_gate (
      .clk         (clk),
      .enable      (quarter_enable[quarter]),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk[quarter])
    );

    logic [127:0] bytes;

    always_ff @(posedge quarter_clk[quarter]) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 8; column++) begin
          bytes[64*row + 8*column +: 8] <= x_stencil[row][column];
        end
      end
    end

    assign stencil_block[128*quarter +: 128] = bytes;
  end

endmodule
