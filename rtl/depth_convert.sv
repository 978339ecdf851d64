// Depth-stencil tile format converter for one L2 slice.
module depth_convert #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_resetn,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [39:0]  l2_req_data,
  input  logic         l2_rd_valid,
  output logic         l2_rd_ready,
  input  logic [255:0] l2_rd_data,
  output logic         l2_wr_valid,
  input  logic         l2_wr_ready,
  output logic [255:0] l2_wr_data,
  output logic [31:0]  l2_wr_strb,

  input  logic         barrier_desc_valid,
  output logic         barrier_desc_ready,
  input  logic [63:0]  barrier_desc_data,
  output logic         barrier_done_valid,
  input  logic         barrier_done_ready,
  output logic [15:0]  barrier_done_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic [511:0] pass_in_data,
  input  logic [23:0]  pass_in_ctrl,
  output logic [511:0] pass_out_data,
  output logic [23:0]  pass_out_ctrl,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,                // connected by scan insertion
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // RESETS
  logic port_rst_n;                            // L2 strip and memories
  logic core_rst_n;                            // sequencer, converters, fit and lanes
  logic east_rst_n;                            // pass band and AXI-side toggles
  logic axi_rst_n;

  reset_stage u_port_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (port_rst_n)
  );

  reset_stage u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  reset_stage u_east_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (east_rst_n)
  );

  reset_stage u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_resetn),
    .reset_out_n (axi_rst_n)
  );

  // PASS-THROUGH STAGE
  pass_stage u_pass (
    .clk      (clk),
    .rst_n    (east_rst_n),
    .in_data  (pass_in_data),
    .in_ctrl  (pass_in_ctrl),
    .out_data (pass_out_data),
    .out_ctrl (pass_out_ctrl)
  );

  // AXI4-LITE REGISTERS
  logic         intake_enable;
  logic [255:0] table_registers;
  logic         load_request;
  logic         load_acknowledge;
  logic         busy;
  logic [31:0]  tiles_done;
  logic [31:0]  fits_failed;

  axi_registers u_registers (
    .axi_clk          (axi_clk),
    .rst_n            (axi_rst_n),
    .core_rst_n       (east_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .intake_enable    (intake_enable),
    .table_registers  (table_registers),
    .load_request     (load_request),
    .load_acknowledge (load_acknowledge),
    .busy             (busy),
    .tiles_done       (tiles_done),
    .fits_failed      (fits_failed)
  );

  // L2 PORT
  logic         read_request_push;
  logic [38:0]  read_request_data;
  logic         read_request_space;
  logic         write_request_push;
  logic [38:0]  write_request_data;
  logic         write_request_space;
  logic         return_valid;
  logic         return_pop;
  logic [255:0] return_word;
  logic [2:0]   beat_push;
  logic [767:0] beat_data;
  logic [2:0]   beat_burst_last;
  logic [2:0]   beat_descriptor_last;
  logic [2:0]   swizzle_reserve;
  logic         expand_reserve;
  logic         pack_reserve;
  logic [3:0]   beat_credits;
  logic         descriptor_written;

  l2_port u_l2_port (
    .clk                  (clk),
    .rst_n                (port_rst_n),
    .reset_pin_n          (rst_n),
    .scan_en              (scan_en),
    .l2_req_valid         (l2_req_valid),
    .l2_req_ready         (l2_req_ready),
    .l2_req_data          (l2_req_data),
    .l2_rd_valid          (l2_rd_valid),
    .l2_rd_ready          (l2_rd_ready),
    .l2_rd_data           (l2_rd_data),
    .l2_wr_valid          (l2_wr_valid),
    .l2_wr_ready          (l2_wr_ready),
    .l2_wr_data           (l2_wr_data),
    .l2_wr_strb           (l2_wr_strb),
    .read_request_push    (read_request_push),
    .read_request_data    (read_request_data),
    .read_request_space   (read_request_space),
    .write_request_push   (write_request_push),
    .write_request_data   (write_request_data),
    .write_request_space  (write_request_space),
    .return_valid         (return_valid),
    .return_pop           (return_pop),
    .return_word          (return_word),
    .beat_push            (beat_push),
    .beat_data            (beat_data),
    .beat_burst_last      (beat_burst_last),
    .beat_descriptor_last (beat_descriptor_last),
    .beat_reserve         (swizzle_reserve | {2'd0, expand_reserve} | {2'd0, pack_reserve}),
    .beat_credits         (beat_credits),
    .descriptor_written   (descriptor_written)
  );

  // TILE SEQUENCER
  logic       pair_hold;
  logic       pair_write;
  logic [1:0] land_kind;
  logic [5:0] land_slot;
  logic [1:0] land_pair;
  logic       plane_write;
  logic [7:0] plane_write_address;
  logic       plane_half;
  logic [5:0] convert_slot;
  logic       swizzle_start;
  logic [1:0] swizzle_mode;
  logic       swizzle_ready;
  logic       swizzle_idle;
  logic       expand_start;
  logic       expand_texture;
  logic       expand_ready;
  logic       expand_idle;
  logic       fit_done;
  logic       fit_success;
  logic       pack_start;
  logic       pack_stencil;
  logic       pack_idle;

  tile_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reset_pin_n         (rst_n),
    .scan_en             (scan_en),
    .axi_rst_n           (axi_rst_n),
    .intake_enable       (intake_enable),
    .table_registers     (table_registers),
    .load_request        (load_request),
    .load_acknowledge    (load_acknowledge),
    .busy                (busy),
    .tiles_done          (tiles_done),
    .fits_failed         (fits_failed),
    .barrier_desc_valid  (barrier_desc_valid),
    .barrier_desc_ready  (barrier_desc_ready),
    .barrier_desc_data   (barrier_desc_data),
    .barrier_done_valid  (barrier_done_valid),
    .barrier_done_ready  (barrier_done_ready),
    .barrier_done_data   (barrier_done_data),
    .read_request_push   (read_request_push),
    .read_request_data   (read_request_data),
    .read_request_space  (read_request_space),
    .write_request_push  (write_request_push),
    .write_request_data  (write_request_data),
    .write_request_space (write_request_space),
    .descriptor_written  (descriptor_written),
    .return_valid        (return_valid),
    .return_pop          (return_pop),
    .pair_hold           (pair_hold),
    .pair_write          (pair_write),
    .land_kind           (land_kind),
    .land_slot           (land_slot),
    .land_pair           (land_pair),
    .plane_write         (plane_write),
    .plane_address       (plane_write_address),
    .plane_half          (plane_half),
    .convert_slot        (convert_slot),
    .swizzle_start       (swizzle_start),
    .swizzle_mode        (swizzle_mode),
    .swizzle_ready       (swizzle_ready),
    .swizzle_idle        (swizzle_idle),
    .expand_start        (expand_start),
    .expand_texture      (expand_texture),
    .expand_ready        (expand_ready),
    .expand_idle         (expand_idle),
    .fit_done            (fit_done),
    .fit_success         (fit_success),
    .pack_start          (pack_start),
    .pack_stencil        (pack_stencil),
    .pack_idle           (pack_idle)
  );

  // STAGING AND PLANE STORE
  logic         swizzle_staging_read;
  logic [7:0]   swizzle_staging_address;
  logic         expand_staging_read;
  logic [7:0]   expand_staging_address;
  logic [7:0]   staging_address;
  logic [511:0] staging_data;
  logic         plane_read;
  logic [7:0]   plane_read_address;
  logic [127:0] plane_data;

  // The convert engine never runs the swizzle and expand converters at once.
  assign staging_address = swizzle_staging_read ? swizzle_staging_address : expand_staging_address;

  staging_buffer u_staging (
    .clk            (clk),
    .rst_n          (port_rst_n),
    .reset_pin_n    (rst_n),
    .scan_en        (scan_en),
    .pair_hold      (pair_hold),
    .pair_write     (pair_write),
    .land_kind      (land_kind),
    .land_slot      (land_slot),
    .land_pair      (land_pair),
    .land_data      (return_word),
    .read_request   (swizzle_staging_read | expand_staging_read),
    .read_address_0 (staging_address),
    .read_address_1 (staging_address),
    .read_data      (staging_data)
  );

  plane_store u_plane_store (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .reset_pin_n   (rst_n),
    .scan_en       (scan_en),
    .write_request (plane_write),
    .write_address (plane_write_address),
    .write_data    (plane_half ? return_word[255:128] : return_word[127:0]),
    .read_request  (plane_read),
    .read_address  (plane_read_address),
    .read_data     (plane_data)
  );

  // CONVERTERS
  logic                 regfile_write;
  logic [2:0]           regfile_row;
  logic [191:0]         regfile_data;
  logic                 fit_start;
  logic [511:0]         stencil_block;
  logic [3:0]           expand_plane_load;
  logic [383:0]         expand_plane_data;
  logic [LANES-1:0]     expand_lane_issue;
  logic [LANES*3-1:0]   expand_lane_row;
  logic [LANES*16-1:0]  expand_lane_selectors;
  logic [LANES*192-1:0] lane_depth;
  logic [511:0]         fit_record;

  swizzle_converter u_swizzle (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .start                (swizzle_start),
    .mode                 (swizzle_mode),
    .slot                 (convert_slot),
    .ready                (swizzle_ready),
    .idle                 (swizzle_idle),
    .staging_busy         (pair_write),
    .plane_busy           (plane_write),
    .staging_read         (swizzle_staging_read),
    .staging_address      (swizzle_staging_address),
    .staging_data         (staging_data),
    .plane_read           (plane_read),
    .plane_address        (plane_read_address),
    .plane_data           (plane_data),
    .beat_credits         (beat_credits),
    .beat_reserve         (swizzle_reserve),
    .beat_push            (beat_push[0]),
    .beat_data            (beat_data[255:0]),
    .beat_burst_last      (beat_burst_last[0]),
    .beat_descriptor_last (beat_descriptor_last[0]),
    .regfile_write        (regfile_write),
    .regfile_row          (regfile_row),
    .regfile_data         (regfile_data),
    .fit_start            (fit_start),
    .stencil_block        (stencil_block)
  );

  expand_converter #(.LANES(LANES)) u_expand (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .start                (expand_start),
    .texture              (expand_texture),
    .slot                 (convert_slot),
    .ready                (expand_ready),
    .idle                 (expand_idle),
    .staging_busy         (pair_write),
    .staging_read         (expand_staging_read),
    .staging_address      (expand_staging_address),
    .staging_data         (staging_data),
    .plane_load           (expand_plane_load),
    .plane_data           (expand_plane_data),
    .lane_issue           (expand_lane_issue),
    .lane_row             (expand_lane_row),
    .lane_selectors       (expand_lane_selectors),
    .lane_depth           (lane_depth),
    .beat_credits         (beat_credits),
    .beat_reserve         (expand_reserve),
    .beat_push            (beat_push[1]),
    .beat_data            (beat_data[511:256]),
    .beat_burst_last      (beat_burst_last[1]),
    .beat_descriptor_last (beat_descriptor_last[1])
  );

  pack_converter u_pack (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .start                (pack_start),
    .with_stencil         (pack_stencil),
    .record               (fit_record),
    .stencil_block        (stencil_block),
    .idle                 (pack_idle),
    .beat_credits         (beat_credits),
    .beat_reserve         (pack_reserve),
    .beat_push            (beat_push[2]),
    .beat_data            (beat_data[767:512]),
    .beat_burst_last      (beat_burst_last[2]),
    .beat_descriptor_last (beat_descriptor_last[2])
  );

  // FIT CORE
  logic [LANES*192-1:0] row_data;
  logic [17:0]          pixel_address;
  logic [71:0]          pixel_data;
  logic                 fit_busy;
  logic [3:0]           fit_plane_load;
  logic [383:0]         fit_plane_data;
  logic                 fit_lane_issue;
  logic [LANES*3-1:0]   fit_lane_row;
  logic [1:0]           test_plane;
  logic [LANES*8-1:0]   lane_match;
  logic [LANES-1:0]     lane_result_valid;
  logic [LANES*3-1:0]   lane_result_row;

  pixel_regfile #(.LANES(LANES)) u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (regfile_write),
    .write_row     (regfile_row),
    .write_data    (regfile_data),
    .row_address   (fit_lane_row),
    .row_data      (row_data),
    .pixel_address (pixel_address),
    .pixel_data    (pixel_data)
  );

  gradient_fit #(.LANES(LANES)) u_fit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reset_pin_n       (rst_n),
    .scan_en           (scan_en),
    .start             (fit_start),
    .busy              (fit_busy),
    .done              (fit_done),
    .success           (fit_success),
    .record            (fit_record),
    .pixel_address     (pixel_address),
    .pixel_data        (pixel_data),
    .plane_load        (fit_plane_load),
    .plane_data        (fit_plane_data),
    .lane_issue        (fit_lane_issue),
    .lane_row          (fit_lane_row),
    .test_plane        (test_plane),
    .lane_match        (lane_match),
    .lane_result_valid (lane_result_valid),
    .lane_result_row   (lane_result_row)
  );

  // PLANE-EVALUATION LANES
  // The fit drives the lanes while it is busy, the expand converter otherwise.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    plane_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .plane_load    (fit_busy ? fit_plane_load : expand_plane_load),
      .plane_data    (fit_busy ? fit_plane_data : expand_plane_data),
      .issue         (fit_busy ? fit_lane_issue : expand_lane_issue[lane]),
      .row           (fit_busy ? fit_lane_row[3*lane +: 3] : expand_lane_row[3*lane +: 3]),
      .test          (fit_busy),
      .test_plane    (test_plane),
      .row_selectors (expand_lane_selectors[16*lane +: 16]),
      .row_depth     (row_data[192*lane +: 192]),
      .result_valid  (lane_result_valid[lane]),
      .result_row    (lane_result_row[3*lane +: 3]),
      .result_depth  (lane_depth[192*lane +: 192]),
      .result_match  (lane_match[8*lane +: 8])
    );
  end

endmodule
