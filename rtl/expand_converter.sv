// Plane record expansion into X or T write beats through the lanes.
module expand_converter #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 texture,                // P to T, else P to X
  input  logic [5:0]           slot,
  output logic                 ready,
  output logic                 idle,

  input  logic                 staging_busy,
  output logic                 staging_read,
  output logic [7:0]           staging_address,
  input  logic [511:0]         staging_data,

  output logic [3:0]           plane_load,
  output logic [383:0]         plane_data,
  output logic [LANES-1:0]     lane_issue,
  output logic [LANES*3-1:0]   lane_row,
  output logic [LANES*16-1:0]  lane_selectors,
  input  logic [LANES*192-1:0] lane_depth,

  input  logic [3:0]           beat_credits,
  output logic                 beat_reserve,
  output logic                 beat_push,
  output logic [255:0]         beat_data,
  output logic                 beat_burst_last,
  output logic                 beat_descriptor_last
);

  // RECORD AND STENCIL FETCH
  logic       fetch_active;
  logic       fetch_stencil;             // the record read is done, the stencil read is next
  logic       fetch_texture;
  logic [5:0] fetch_slot;
  logic       fetch_go;
  logic [2:0] read_valid;                // reads in flight, oldest in bit 2
  logic [2:0] read_is_stencil;
  logic       capture_record;
  logic       capture_stencil;
  logic       next_full;
  logic       next_texture;
  logic       fetch_last;
  logic       first_issue;               // the buffered tile's first lane issue

  assign fetch_go = fetch_active & ~staging_busy;
  assign fetch_last = fetch_texture | fetch_stencil;
  assign staging_read = fetch_go;
  assign staging_address = {fetch_slot, 1'b0, fetch_stencil};
  assign capture_record = read_valid[2] & ~read_is_stencil[2];
  assign capture_stencil = read_valid[2] & read_is_stencil[2];
  // The next tile may start in the cycle that the buffered one is taken,
  // since its own data arrives three cycles later.
  assign ready = ~fetch_active & ~(|read_valid) & (~next_full | first_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_stencil <= 1'b0;
      read_valid <= 3'd0;
    end else begin
      if (start) begin
        fetch_active <= 1'b1;
        fetch_stencil <= 1'b0;
      end else if (fetch_go) begin
        fetch_stencil <= 1'b1;
        if (fetch_last) begin
          fetch_active <= 1'b0;
        end
      end
      read_valid <= {read_valid[1:0], fetch_go};
    end
  end

  always_ff @(posedge clk) begin
    read_is_stencil <= {read_is_stencil[1:0], fetch_stencil};
    if (start) begin
      fetch_texture <= texture;
      fetch_slot <= slot;
    end
  end

  // NEXT TILE BUFFER
  logic [511:0] next_record;
  logic [511:0] next_stencil;
  logic         record_clk;
  logic         stencil_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (capture_record),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  clock_gate u_stencil_gate (
    .clk         (clk),
    .enable      (capture_stencil),
    .test_enable (scan_en),
    .gated_clk   (stencil_clk)
  );

  always_ff @(posedge record_clk) begin
    next_record <= staging_data;
  end

  always_ff @(posedge stencil_clk) begin
    next_stencil <= staging_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
    end else if ((capture_record & fetch_texture) | capture_stencil) begin
      next_full <= 1'b1;
    end else if (first_issue) begin
      next_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((capture_record & fetch_texture) | capture_stencil) begin
      next_texture <= fetch_texture;
    end
  end

  // LANE ISSUE
  // Every beat is one issue: lane 0 takes the beat's first row and lane 1 its
  // second, so the same schedule serves every lane count.
  logic         issuing;
  logic [2:0]   issue_index;
  logic         issue_texture;
  logic         issue;
  logic         later_issue;
  logic [127:0] active_selectors;
  logic [511:0] active_stencil;
  logic         active_clk;
  logic [127:0] selectors;
  logic [511:0] stencil;
  logic [2:0]   index;
  logic         texture_now;
  logic [2:0]   first_row;
  logic [2:0]   second_row;
  logic [63:0]  stencil_chunk;

  assign first_issue = ~issuing & next_full & (beat_credits != 4'd0);
  assign later_issue = issuing & (beat_credits != 4'd0);
  assign issue = first_issue | later_issue;
  assign beat_reserve = issue;

  assign index = first_issue ? 3'd0 : issue_index;
  assign texture_now = first_issue ? next_texture : issue_texture;
  assign selectors = first_issue ? next_record[511:384] : active_selectors;
  assign stencil = first_issue ? next_stencil : active_stencil;

  // X beat (y2, x2, y1) covers rows 4 y2 + 2 y1 and 4 y2 + 2 y1 + 1.
  assign first_row = texture_now ? index : {index[2], index[0], 1'b0};
  assign second_row = {first_row[2:1], 1'b1};

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      logic [2:0] source_row;
      source_row = (row == 0) ? first_row : second_row;
      stencil_chunk[32*row +: 32] = stencil[64*source_row + 32*index[1] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_index <= 3'd0;
    end else if (issue) begin
      issuing <= index != 3'd7;
      issue_index <= index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_issue) begin
      issue_texture <= next_texture;
    end
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (first_issue),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_selectors <= next_record[511:384];
    active_stencil <= next_stencil;
  end

  assign plane_load = {4{first_issue}};
  assign plane_data = next_record[383:0];

  always_comb begin
    lane_issue = '0;
    lane_row = '0;
    lane_selectors = '0;
    lane_issue[0] = issue;
    lane_issue[1] = issue & ~texture_now;
    lane_row[2:0] = first_row;
    lane_row[5:3] = second_row;
    lane_selectors[15:0] = selectors[16*first_row +: 16];
    lane_selectors[31:16] = selectors[16*second_row +: 16];
  end

  // BEAT ASSEMBLY
  // Lane results appear three cycles after the issue and are replaced by the
  // next issue's, so each beat is formed in that one cycle.
  logic [2:0]  stage_valid;
  logic [2:0]  stage_texture;
  logic [2:0]  stage_right;
  logic [2:0]  stage_last;
  logic [63:0] stage_stencil [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_texture <= {stage_texture[1:0], texture_now};
    stage_right <= {stage_right[1:0], index[1]};
    stage_last <= {stage_last[1:0], index == 3'd7};
    stage_stencil[0] <= stencil_chunk;
    stage_stencil[1] <= stage_stencil[0];
    stage_stencil[2] <= stage_stencil[1];
  end

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      logic       row;
      logic [2:0] column;
      row = word[1];
      column = {stage_right[2], word[2], word[0]};
      if (stage_texture[2]) begin
        beat_data[32*word +: 32] = {8'd0, lane_depth[24*word +: 24]};
      end else begin
        beat_data[32*word +: 32] = {stage_stencil[2][32*row + 8*column[1:0] +: 8],
                                    lane_depth[192*row + 24*column +: 24]};
      end
    end
  end

  assign beat_push = stage_valid[2];
  assign beat_burst_last = stage_last[2];
  assign beat_descriptor_last = stage_last[2];

  assign idle = ~fetch_active & ~(|read_valid) & ~next_full & ~issuing & ~(|stage_valid);

endmodule
