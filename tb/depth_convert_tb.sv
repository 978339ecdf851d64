module depth_convert_tb;

  parameter int LANES = 2;           // lanes of the design, bounds one re-fit iteration
  localparam int HISTORY = 4096;     // descriptors tracked at once
  localparam int CASE_MAX = 4096;
  localparam int QUEUE_DEPTH = 64;   // descriptors the block holds
  localparam real EXPAND_CYCLES = 8.0;   // cycles a tile, P to X stream
  localparam real TEXTURE_CYCLES = 10.0; // cycles a tile, X to T stream
  localparam int INTAKE_DELAY = 6;   // clk cycles for CONTROL to reach barrier_desc_ready
  localparam int COUNTER_DELAY = 7;  // clk cycles from a completion to its count, one spare
  localparam int REOPEN_DELAY = 3;   // clk edges from the response that ends a hold to barrier_desc_ready
  localparam int AXI_PATIENCE = 20000;
  localparam int STALL_CYCLES = 400; // a port held low in a stall round
  localparam int FORM_WINDOW = 8;    // cycles swept before a completion in the form sweep
  localparam int FAILURE_LIMIT = 20;
  localparam int WINDOW_SECTORS = 65536; // sectors that the L2 model holds

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TILES_DONE = 12'h008;
  localparam logic [11:0] FITS_FAILED = 12'h00C;
  localparam logic [11:0] SURFACE_TABLE = 12'h010;
  localparam logic [11:0] UNMAPPED [6] = '{12'h030, 12'h03C, 12'h100, 12'h4A8, 12'h800, 12'hFFC};

  localparam int P = 0;
  localparam int X = 1;
  localparam int T = 2;
  localparam int RESERVED = 3;

  // request codes: {valid, stencil, write, beats}
  localparam logic [7:0] READ_RECORD = 8'b1000_0010;
  localparam logic [7:0] READ_SLOT = 8'b1000_1000;
  localparam logic [7:0] READ_STENCIL = 8'b1100_0010;
  localparam logic [7:0] WRITE_RECORD = 8'b1010_0010;
  localparam logic [7:0] WRITE_SLOT = 8'b1010_1000;
  localparam logic [7:0] WRITE_STENCIL = 8'b1110_0010;

  // CLOCKS AND RESETS
  real     period_ns;
  logic    clk;
  logic    axi_clk;
  logic    rst_n;
  logic    axi_resetn;

  // DESIGN PORTS
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [39:0]  l2_req_data;
  logic         l2_rd_valid;
  logic         l2_rd_ready;
  logic [255:0] l2_rd_data;
  logic         l2_wr_valid;
  logic         l2_wr_ready;
  logic [255:0] l2_wr_data;
  logic [31:0]  l2_wr_strb;
  logic         barrier_desc_valid;
  logic         barrier_desc_ready;
  logic [63:0]  barrier_desc_data;
  logic         barrier_done_valid;
  logic         barrier_done_ready;
  logic [15:0]  barrier_done_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [511:0] pass_in_data;
  logic [23:0]  pass_in_ctrl;
  logic [511:0] pass_out_data;
  logic [23:0]  pass_out_ctrl;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // A build at another lane count defines LANES_OVERRIDE and sets LANES with -G. The sign-off
  // bench keeps the design's default, because a netlist has no parameter to override.
`ifdef LANES_OVERRIDE
  depth_convert #(.LANES(LANES)) dut (
`else
  depth_convert dut (
`endif
    .clk                (clk),
    .axi_clk            (axi_clk),
    .rst_n              (rst_n),
    .axi_resetn         (axi_resetn),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_data        (l2_req_data),
    .l2_rd_valid        (l2_rd_valid),
    .l2_rd_ready        (l2_rd_ready),
    .l2_rd_data         (l2_rd_data),
    .l2_wr_valid        (l2_wr_valid),
    .l2_wr_ready        (l2_wr_ready),
    .l2_wr_data         (l2_wr_data),
    .l2_wr_strb         (l2_wr_strb),
    .barrier_desc_valid (barrier_desc_valid),
    .barrier_desc_ready (barrier_desc_ready),
    .barrier_desc_data  (barrier_desc_data),
    .barrier_done_valid (barrier_done_valid),
    .barrier_done_ready (barrier_done_ready),
    .barrier_done_data  (barrier_done_data),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .pass_in_data       (pass_in_data),
    .pass_in_ctrl       (pass_in_ctrl),
    .pass_out_data      (pass_out_data),
    .pass_out_ctrl      (pass_out_ctrl),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // BENCH STATE
  string  test_name;
  int     seed;
  int     failures;
  longint cycle;
  longint axi_cycle;
  longint cycle_limit;

  logic   core_low_1;    // rst_n sampled low one clk edge ago
  logic   core_low_2;
  logic   axi_low_1;     // axi_resetn sampled low one axi_clk edge ago
  logic   axi_low_2;
  logic   core_armed;
  logic   axi_armed;
  logic   l2_armed;
  logic   core_quiet;
  logic   axi_quiet;

  assign core_quiet = core_low_1 || core_low_2;
  assign axi_quiet = axi_low_1 || axi_low_2;

  // traffic settings
  int     request_ready_percent;
  int     write_ready_percent;
  int     read_gap_percent;
  int     latency_min;
  int     latency_max;
  int     done_ready_percent;
  int     descriptor_gap_percent;
  int     axi_ready_percent;
  bit     descriptor_serial;

  // descriptors by serial number
  logic [63:0] desc_word [HISTORY];
  logic [15:0] desc_done [HISTORY];
  int          desc_source [HISTORY];       // layout its traffic starts from, -1 for none
  bit          desc_fit_failed [HISTORY];
  bit          desc_needs_hold [HISTORY];    // its source comes from an older descriptor's completion
  int          desc_choices [HISTORY];
  logic [31:0] desc_depth_base [HISTORY][2];
  logic [31:0] desc_stencil_base [HISTORY][2];
  bit          desc_alive [HISTORY][2];
  int          desc_step [HISTORY][2];
  int          desc_epoch [HISTORY];
  bit          desc_settled [HISTORY];
  int          desc_beats_owed [HISTORY];
  longint      desc_accept_cycle [HISTORY];
  longint      desc_done_cycle [HISTORY];
  longint      desc_write_cycle [HISTORY];
  longint      pushed;
  longint      accepted;
  longint      completed;
  int          layout_of [longint];
  longint      write_owner [$];
  int          write_left [$];

  // counters as the design should report them
  int          accepted_since_reset;
  int          completions_since_reset;
  int          fails_since_reset;
  int          completion_history [16];
  int          fail_history [16];

  // surface table copy, with a second choice while a load may or may not have happened
  logic [31:0] copy_table [2][8];
  int          copy_count;
  bit          copy_settled;
  int          copy_epoch;
  bit          table_lost;       // core reset seen, no base write taken since
  bit          lost_reported;
  longint      reload_cycle;     // handshake of the base write that ended the last loss

  // AXI register shadow
  logic [31:0] shadow_table [8];
  logic        intake_shadow;
  longint      intake_cycle;
  bit          axi_write_open;
  bit          axi_read_open;
  bit          axi_table_write;
  bit          axi_table_abandoned;
  longint      axi_write_cycle;
  longint      axi_response_cycle;

  // pass-through history
  logic [511:0] pass_data_before;
  logic [23:0]  pass_ctrl_before;

  bit          polling;          // counters are read until this falls
  int          core_reset_edges; // rst_n edges sampled low in the reset sweeps
  int          axi_reset_edges;  // axi_resetn edges sampled low in the reset sweeps
  bit          watching_queue;
  longint      full_queue_cycles;

  // probes
  int          probe_tile;
  int          probe_tag;
  logic [31:0] table_a [8];
  logic [31:0] table_b [8];
  logic [31:0] zero_table [8];
  logic [255:0] far_image [int];   // sectors of the window that are not zero

  // case files
  string       case_name;
  logic [31:0] case_meta [0:2];
  logic [31:0] case_surfaces [0:15];
  logic [63:0] case_words [0:CASE_MAX-1];
  logic [15:0] case_done [0:CASE_MAX-1];
  logic [7:0]  case_iterations [0:CASE_MAX-1];
  logic [31:0] case_rounds [0:15];   // {stall kind, descriptors}
  int          case_count;
  int          case_first;
  longint      case_base;

  // L2 SLICE AND MONITORS
  logic [35:0] window_base;          // sector that the model holds at its sector 0
  logic [39:0] l2_window_request;
  int   l2_failures;
  int   reads_outstanding;
  int   writes_outstanding;
  int   monitor_failures [5];
  int   monitor_transfers [5];

  l2_slice_model l2 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .armed                 (l2_armed),
    .request_ready_percent (request_ready_percent),
    .write_ready_percent   (write_ready_percent),
    .read_gap_percent      (read_gap_percent),
    .latency_min           (latency_min),
    .latency_max           (latency_max),
    .req_valid             (l2_req_valid),
    .req_ready             (l2_req_ready),
    .req_data              (l2_window_request),
    .rd_valid              (l2_rd_valid),
    .rd_ready              (l2_rd_ready),
    .rd_data               (l2_rd_data),
    .wr_valid              (l2_wr_valid),
    .wr_ready              (l2_wr_ready),
    .wr_data               (l2_wr_data),
    .wr_strb               (l2_wr_strb),
    .failures              (l2_failures),
    .reads_outstanding     (reads_outstanding),
    .writes_outstanding    (writes_outstanding)
  );

  assign l2_window_request = {l2_req_data[39:36], l2_req_data[35:0] - window_base};

  handshake_monitor #(.WIDTH(40), .PORT("l2_req")) request_monitor (
    .clk (clk), .armed (core_armed), .quiet (core_quiet),
    .valid (l2_req_valid), .ready (l2_req_ready), .data (l2_req_data),
    .failures (monitor_failures[0]), .transfers (monitor_transfers[0])
  );

  handshake_monitor #(.WIDTH(288), .PORT("l2_wr")) write_monitor (
    .clk (clk), .armed (core_armed), .quiet (core_quiet),
    .valid (l2_wr_valid), .ready (l2_wr_ready), .data ({l2_wr_strb, l2_wr_data}),
    .failures (monitor_failures[1]), .transfers (monitor_transfers[1])
  );

  handshake_monitor #(.WIDTH(16), .PORT("barrier_done")) done_monitor (
    .clk (clk), .armed (core_armed), .quiet (core_quiet),
    .valid (barrier_done_valid), .ready (barrier_done_ready), .data (barrier_done_data),
    .failures (monitor_failures[2]), .transfers (monitor_transfers[2])
  );

  handshake_monitor #(.WIDTH(2), .PORT("s_axi_b")) response_monitor (
    .clk (axi_clk), .armed (axi_armed), .quiet (axi_quiet),
    .valid (s_axi_bvalid), .ready (s_axi_bready), .data (s_axi_bresp),
    .failures (monitor_failures[3]), .transfers (monitor_transfers[3])
  );

  handshake_monitor #(.WIDTH(34), .PORT("s_axi_r")) read_monitor (
    .clk (axi_clk), .armed (axi_armed), .quiet (axi_quiet),
    .valid (s_axi_rvalid), .ready (s_axi_rready), .data ({s_axi_rresp, s_axi_rdata}),
    .failures (monitor_failures[4]), .transfers (monitor_transfers[4])
  );

  // CLOCK GENERATION
  // Both clocks change in one step, so every axi_clk rising edge is a clk rising edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      axi_clk = !axi_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // HELPERS
  function automatic void fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    failures++;
  endfunction

  function automatic int all_failures();
    int total;
    total = failures + l2_failures;
    for (int k = 0; k < 5; k++) begin
      total += monitor_failures[k];
    end
    return total;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic longint tile_key(input logic [63:0] word);
    return longint'({word[5:4], word[31:8]});
  endfunction

  function automatic string describe(input longint serial);
    int id;
    id = int'(serial % HISTORY);
    return $sformatf("descriptor %0d (%016h, tag %03h)", serial, desc_word[id], desc_word[id][43:32]);
  endfunction

  // EXPECTED L2 TRAFFIC
  function automatic logic [7:0] request_code(input int source, input int destination, input bit fit_failed,
                                               input int step);
    logic [7:0] list [3];
    list[0] = '0;
    list[1] = '0;
    list[2] = '0;
    case ({source[1:0], destination[1:0]})
      {2'(P), 2'(X)}: begin
        list[0] = READ_RECORD;
        list[1] = READ_STENCIL;
        list[2] = WRITE_SLOT;
      end
      {2'(P), 2'(T)}: begin
        list[0] = READ_RECORD;
        list[1] = WRITE_SLOT;
      end
      {2'(X), 2'(T)}: begin
        list[0] = READ_SLOT;
        list[1] = WRITE_SLOT;
        list[2] = WRITE_STENCIL;
      end
      {2'(T), 2'(X)}: begin
        list[0] = READ_SLOT;
        list[1] = READ_STENCIL;
        list[2] = WRITE_SLOT;
      end
      {2'(X), 2'(P)}: begin
        list[0] = READ_SLOT;
        if (!fit_failed) begin
          list[1] = WRITE_RECORD;
          list[2] = WRITE_STENCIL;
        end
      end
      {2'(T), 2'(P)}: begin
        list[0] = READ_SLOT;
        if (!fit_failed) begin
          list[1] = WRITE_RECORD;
        end
      end
      default: ;
    endcase
    if (source < 0 || step > 2) begin
      return '0;
    end
    return list[step];
  endfunction

  function automatic logic [7:0] next_request(input int id, input int choice);
    return request_code(desc_source[id], int'(desc_word[id][3:2]), desc_fit_failed[id], desc_step[id][choice]);
  endfunction

  function automatic longint tile_sector(input logic [31:0] base, input longint tile, input bit stencil);
    if (stencil) begin
      return (((longint'(base) + tile) % (64'd1 << 35)) * 2) % (64'd1 << 36);
    end
    return ((longint'(base) + tile) % (64'd1 << 33)) * 8;
  endfunction

  function automatic longint request_sector(input int id, input int choice, input logic [7:0] code);
    longint tile;
    tile = longint'(desc_word[id][31:8]);
    return tile_sector(code[6] ? desc_stencil_base[id][choice] : desc_depth_base[id][choice], tile, code[6]);
  endfunction

  function automatic bit traffic_finished(input int id);
    if (desc_beats_owed[id] != 0) begin
      return 1'b0;
    end
    for (int choice = 0; choice < desc_choices[id]; choice++) begin
      if (desc_alive[id][choice] && !next_request(id, choice)[7]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // True when every descriptor of a full queue has had all its reads requested. Only
  // descriptors in the queue can have requested reads, and none of those with traffic
  // left has freed its entry.
  function automatic bit queue_full_and_read();
    int         unfinished;
    int         id;
    logic [7:0] code;
    unfinished = 0;
    for (longint serial = completed; serial < accepted; serial++) begin
      id = int'(serial % HISTORY);
      for (int choice = 0; choice < desc_choices[id]; choice++) begin
        code = next_request(id, choice);
        if (desc_alive[id][choice] && code[7] && !code[5]) begin
          return 1'b0;
        end
      end
      if (!traffic_finished(id)) begin
        unfinished++;
      end
    end
    return unfinished >= QUEUE_DEPTH;
  endfunction

  function automatic string request_kind(input bit write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  function automatic string expectation(input int id);
    logic [7:0] code;
    code = next_request(id, 0);
    if (!code[7]) begin
      return "no more requests";
    end
    return $sformatf("%s of %0d beats at sector %09h", request_kind(code[5]), code[4:0],
                     request_sector(id, 0, code));
  endfunction

  // DESCRIPTOR QUEUE
  function automatic void push_descriptor(input logic [63:0] word, input logic [15:0] done, input bit follow_layouts);
    int     id;
    int     source;
    int     destination;
    longint key;
    id = int'(pushed % HISTORY);
    source = int'(word[1:0]);
    destination = int'(word[3:2]);
    key = tile_key(word);
    desc_word[id] = word;
    desc_done[id] = done;
    desc_fit_failed[id] = done[15:14] == 2'd2;
    desc_needs_hold[id] = 1'b0;
    if (source == RESERVED || destination == RESERVED) begin
      desc_source[id] = -1;
    end else begin
      if (follow_layouts && layout_of.exists(key)) begin
        desc_needs_hold[id] = layout_of[key] != source;
        source = layout_of[key];
      end
      desc_source[id] = source == destination ? -1 : source;
      if (follow_layouts) begin
        layout_of[key] = int'(done[13:12]);
      end
    end
    pushed++;
  endfunction

  function automatic void push_tile_probe(input int surface, input int tile, input int source,
                                          input int destination);
    logic [63:0] word;
    logic [15:0] done;
    word = '0;
    word[1:0] = 2'(source);
    word[3:2] = 2'(destination);
    word[5:4] = 2'(surface);
    word[31:8] = 24'(tile);
    word[43:32] = 12'(probe_tag);
    if (source == RESERVED || destination == RESERVED) begin
      done = {2'd3, 2'(source), 12'(probe_tag)};
    end else begin
      done = {source == destination ? 2'd1 : 2'd0, 2'(destination), 12'(probe_tag)};
    end
    push_descriptor(word, done, 1'b0);
    probe_tag = (probe_tag + 1) % 4096;
  endfunction

  function automatic void push_probe(input int surface, input int source, input int destination);
    push_tile_probe(surface, probe_tile, source, destination);
    probe_tile = probe_tile == 'hFF ? 'h40 : probe_tile + 1;
  endfunction

  // SURFACE TABLE COPY
  function automatic void settle_copy(input logic [31:0] bases [8]);
    copy_table[0] = bases;
    copy_count = 1;
    copy_settled = 1'b0;
    copy_epoch++;
  endfunction

  function automatic void accept_descriptor();
    int id;
    int surface;
    id = int'(accepted % HISTORY);
    if (desc_needs_hold[id]) begin
      bit held;
      held = 1'b0;
      for (longint older = completed; older < accepted; older++) begin
        held |= tile_key(desc_word[older % HISTORY]) == tile_key(desc_word[id]);
      end
      if (!held) begin
        fail($sformatf("%s names a source that only a hold corrects, but nothing older for its tile is in flight",
                       describe(accepted)));
      end
    end
    surface = int'(desc_word[id][5:4]);
    desc_choices[id] = copy_count;
    desc_epoch[id] = copy_epoch;
    desc_settled[id] = copy_settled;
    for (int choice = 0; choice < 2; choice++) begin
      desc_depth_base[id][choice] = copy_table[choice][2*surface];
      desc_stencil_base[id][choice] = copy_table[choice][2*surface+1];
      desc_alive[id][choice] = choice < copy_count;
      desc_step[id][choice] = 0;
    end
    desc_beats_owed[id] = 0;
    desc_accept_cycle[id] = cycle;
    desc_write_cycle[id] = -1;
    accepted++;
    accepted_since_reset++;
  endfunction

  function automatic void match_request(input logic [39:0] request);
    bit         write;
    int         beats;
    longint     sector;
    longint     found;
    int         id;
    bit         hit [2];
    logic [7:0] code;
    write = request[39];
    beats = int'(request[38:36]) + 1;
    sector = longint'(request[35:0]);
    found = -1;
    for (longint serial = completed; serial < accepted && found < 0; serial++) begin
      id = int'(serial % HISTORY);
      for (int choice = 0; choice < desc_choices[id]; choice++) begin
        code = next_request(id, choice);
        if (desc_alive[id][choice] && code[7] && code[5] == write && int'(code[4:0]) == beats &&
            request_sector(id, choice, code) == sector) begin
          found = serial;
        end
      end
    end
    if (found < 0) begin
      if (completed < accepted) begin
        fail($sformatf("unexpected L2 %s of %0d beats at sector %09h; oldest in flight is %s, next %s",
                       request_kind(write), beats, sector, describe(completed),
                       expectation(int'(completed % HISTORY))));
      end else begin
        fail($sformatf("unexpected L2 %s of %0d beats at sector %09h with no descriptor in flight",
                       request_kind(write), beats, sector));
      end
      return;
    end
    id = int'(found % HISTORY);

    // same-tile hold
    if (desc_step[id][0] == 0 && desc_step[id][1] == 0) begin
      for (longint older = completed; older < found; older++) begin
        if (tile_key(desc_word[older % HISTORY]) == tile_key(desc_word[id]) &&
            !traffic_finished(int'(older % HISTORY))) begin
          fail($sformatf("%s issued its first request while older %s for the same tile was unfinished",
                         describe(found), describe(older)));
        end
      end
    end

    for (int choice = 0; choice < 2; choice++) begin
      code = next_request(id, choice);
      hit[choice] = desc_alive[id][choice] && choice < desc_choices[id] && code[7] &&
                    code[5] == write && int'(code[4:0]) == beats && request_sector(id, choice, code) == sector;
      if (hit[choice]) begin
        desc_step[id][choice]++;
      end else begin
        desc_alive[id][choice] = 1'b0;
      end
    end
    if (desc_choices[id] == 2 && desc_settled[id] && desc_epoch[id] == copy_epoch && hit[0] != hit[1]) begin
      settle_copy(copy_table[hit[0] ? 0 : 1]);
    end
    if (write) begin
      write_owner.push_back(found);
      write_left.push_back(beats);
      desc_beats_owed[id] += beats;
    end
  endfunction

  function automatic void take_write_beat();
    int id;
    if (write_owner.size() == 0) begin
      return;
    end
    id = int'(write_owner[0] % HISTORY);
    desc_beats_owed[id]--;
    desc_write_cycle[id] = cycle;
    write_left[0]--;
    if (write_left[0] == 0) begin
      void'(write_owner.pop_front());
      void'(write_left.pop_front());
    end
  endfunction

  function automatic void check_completion(input logic [15:0] data);
    int id;
    if (completed >= accepted) begin
      fail($sformatf("completion %04h with no descriptor in flight", data));
      return;
    end
    id = int'(completed % HISTORY);
    if (data !== desc_done[id]) begin
      fail($sformatf("completion %04h for %s, expected %04h", data, describe(completed), desc_done[id]));
    end
    if (!traffic_finished(id)) begin
      fail($sformatf("completion of %s before its L2 traffic ended (next %s, %0d write beats owed)",
                     describe(completed), expectation(id), desc_beats_owed[id]));
    end
    desc_done_cycle[id] = cycle;
    completed++;
    completions_since_reset++;
    if (data[15:14] == 2'd2) begin
      fails_since_reset++;
    end
  endfunction

  function automatic void drop_in_flight();
    completed = accepted;
    pushed = accepted;
    write_owner.delete();
    write_left.delete();
    layout_of.delete();
    settle_copy(zero_table);
    table_lost = 1'b1;
    lost_reported = 1'b0;
    if (axi_write_open && axi_table_write) begin
      axi_table_abandoned = 1'b1;
    end
    accepted_since_reset = 0;
    completions_since_reset = 0;
    fails_since_reset = 0;
  endfunction

  // AXI REGISTER SHADOW
  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int          offset;
    logic [31:0] merged;
    offset = int'(address & 12'hFFC);
    axi_table_write = 1'b0;
    axi_table_abandoned = 1'b0;
    axi_write_cycle = cycle;
    if (offset == int'(CONTROL) && strobe[0]) begin
      intake_shadow = data[0];
      intake_cycle = cycle;
    end
    if (offset >= int'(SURFACE_TABLE) && offset < int'(SURFACE_TABLE) + 32) begin
      merged = shadow_table[(offset - int'(SURFACE_TABLE)) / 4];
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          merged[8*lane +: 8] = data[8*lane +: 8];
        end
      end
      shadow_table[(offset - int'(SURFACE_TABLE)) / 4] = merged;
      axi_table_write = 1'b1;
      copy_table[1] = shadow_table;
      copy_count = 2;
      copy_settled = 1'b0;
      copy_epoch++;
    end
  endfunction

  task automatic watch_axi(input logic low);
    if (axi_armed && axi_quiet && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail($sformatf("AXI ready high inside an AXI reset (awready %b, wready %b, arready %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready));
    end
    if (axi_armed && s_axi_awvalid && s_axi_wvalid && s_axi_awready != s_axi_wready) begin
      fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    end
    if (axi_armed && s_axi_bvalid && !axi_write_open) begin
      fail("bvalid with no AXI write waiting");
    end
    if (axi_armed && s_axi_bvalid && s_axi_bresp != 2'b00) begin
      fail($sformatf("bresp %0d", s_axi_bresp));
    end
    if (axi_armed && s_axi_rvalid && !axi_read_open) begin
      fail("rvalid with no AXI read waiting");
    end
    if (axi_armed && s_axi_rvalid && s_axi_rresp != 2'b00) begin
      fail($sformatf("rresp %0d", s_axi_rresp));
    end

    if (s_axi_bvalid && s_axi_bready && axi_write_open) begin
      axi_write_open = 1'b0;
      axi_response_cycle = cycle;
      if (axi_table_write && !axi_table_abandoned) begin
        settle_copy(shadow_table);
      end
    end
    if (s_axi_rvalid && s_axi_rready) begin
      axi_read_open = 1'b0;
    end
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
      axi_write_open = 1'b1;
      shadow_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
    end
    if (s_axi_arvalid && s_axi_arready) begin
      axi_read_open = 1'b1;
    end

    // The AXI reset abandons a load that may already have happened.
    if (low) begin
      if (axi_write_open && axi_table_write && !axi_table_abandoned) begin
        copy_settled = 1'b1;
        copy_epoch++;
      end
      axi_write_open = 1'b0;
      axi_read_open = 1'b0;
      for (int index = 0; index < 8; index++) begin
        shadow_table[index] = '0;
      end
      intake_shadow = 1'b0;
      intake_cycle = cycle;
    end
  endtask

  task automatic watch_core(input logic low);
    if (core_armed && core_quiet && (barrier_desc_ready || l2_rd_ready)) begin
      fail($sformatf("ready high inside a core reset (barrier_desc_ready %b, l2_rd_ready %b)",
                     barrier_desc_ready, l2_rd_ready));
    end
    if (core_armed && pass_out_data !== pass_data_before) begin
      fail($sformatf("pass_out_data %h, expected %h", pass_out_data, pass_data_before));
    end
    if (cycle >= 2 && pass_out_ctrl !== (core_low_2 ? 24'h0 : pass_ctrl_before)) begin
      fail($sformatf("pass_out_ctrl %06h, expected %06h", pass_out_ctrl, core_low_2 ? 24'h0 : pass_ctrl_before));
    end
    if (core_armed && !intake_shadow && cycle > intake_cycle + INTAKE_DELAY && barrier_desc_ready) begin
      fail("barrier_desc_ready high while CONTROL.intake_enable is 0");
    end
    if (core_armed && table_lost && barrier_desc_ready && !lost_reported) begin
      fail("barrier_desc_ready high after a core reset with no base write taken since");
      lost_reported = 1'b1;
    end

    if (l2_wr_valid && l2_wr_ready) begin
      take_write_beat();
    end
    if (l2_req_valid && l2_req_ready) begin
      match_request(l2_req_data);
    end
    if (barrier_done_valid && barrier_done_ready) begin
      check_completion(barrier_done_data);
    end
    if (barrier_desc_valid && barrier_desc_ready) begin
      accept_descriptor();
    end
    if (low) begin
      drop_in_flight();
    end
    // A table write taken on edge B meets load toggles that are still held by the registered
    // reset, so its load is lost like that of a write taken inside the reset.
    if (!low && core_low_1 && axi_write_open && axi_table_write && axi_write_cycle == cycle) begin
      axi_table_abandoned = 1'b1;
      settle_copy(zero_table);
    end
    // A base write taken from edge B + 1 on loads all eight registers before intake reopens, so
    // the cleared copy is never used again. Intake can reopen ahead of the write response, so the
    // handshake ends the loss.
    if (table_lost && axi_write_open && axi_table_write && !axi_table_abandoned && axi_write_cycle == cycle) begin
      table_lost = 1'b0;
      reload_cycle = cycle;
      settle_copy(shadow_table);
    end
    if (watching_queue && queue_full_and_read()) begin
      full_queue_cycles++;
    end
    completion_history[cycle % 16] = completions_since_reset;
    fail_history[cycle % 16] = fails_since_reset;
  endtask

  task automatic drive_core(input logic low);
    pass_data_before <= pass_in_data;
    pass_ctrl_before <= pass_in_ctrl;
    pass_in_data <= random_wide();
    pass_in_ctrl <= 24'($urandom);
    barrier_done_ready <= !low && chance(done_ready_percent);

    if (low) begin
      barrier_desc_valid <= 1'b0;
    end else if (barrier_desc_valid && !barrier_desc_ready) begin
      barrier_desc_valid <= 1'b1;
    end else if (accepted < pushed && (!descriptor_serial || completed == accepted) &&
                 !chance(descriptor_gap_percent)) begin
      barrier_desc_valid <= 1'b1;
      barrier_desc_data <= desc_word[accepted % HISTORY];
    end else begin
      barrier_desc_valid <= 1'b0;
      barrier_desc_data <= {$urandom, $urandom};
    end
  endtask

  always @(posedge clk) begin
    logic core_low;
    logic axi_low;
    core_low = !rst_n;
    axi_low = !axi_resetn;

    if (axi_clk) begin
      watch_axi(axi_low);
      axi_low_1 <= axi_low;
      axi_low_2 <= axi_low_1;
      axi_armed <= 1'b1;
      axi_cycle++;
    end
    watch_core(core_low);
    drive_core(core_low);
    core_low_1 <= core_low;
    core_low_2 <= core_low_1;
    core_armed <= 1'b1;
    cycle++;

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (all_failures() >= FAILURE_LIMIT) begin
      finish_run();
    end
  end

  // AXI4-LITE ACCESSES
  // Inputs driven from tasks change on a falling clk edge. Verilator lets an assignment made by a
  // task at a rising edge reach the design at that same edge, so the rising edge is avoided.
  task automatic axi_align();
    do begin
      @(negedge clk);
    end while (!axi_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit answered);
    longint start;
    bit     reset_seen;
    answered = 1'b0;
    reset_seen = 1'b0;
    axi_align();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = chance(axi_ready_percent);
    start = axi_cycle;
    forever begin
      @(posedge axi_clk);
      if (!axi_resetn || axi_cycle - start > AXI_PATIENCE) begin
        reset_seen = !axi_resetn;
        break;
      end
      if (s_axi_awready && s_axi_wready) begin
        answered = 1'b1;
        break;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    if (answered) begin
      answered = 1'b0;
      forever begin
        @(posedge axi_clk);
        if (!axi_resetn || axi_cycle - start > AXI_PATIENCE) begin
          reset_seen = !axi_resetn;
          break;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          answered = 1'b1;
          break;
        end
        @(negedge clk);
        s_axi_bready = chance(axi_ready_percent);
      end
      @(negedge clk);
    end
    s_axi_bready = 1'b0;
    // A reset of two axi_clk edges can end before this check, so the reset is remembered.
    if (!reset_seen && !answered) begin
      fail($sformatf("AXI write of %08h to %03h got no response in %0d axi_clk cycles", data, address, AXI_PATIENCE));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output longint taken);
    longint start;
    longint start_read;
    bit     accepted_address;
    bit     reset_seen;
    data = '0;
    reset_seen = 1'b0;
    taken = -1;
    start_read = -1;
    accepted_address = 1'b0;
    axi_align();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = chance(axi_ready_percent);
    start = axi_cycle;
    forever begin
      @(posedge axi_clk);
      if (!axi_resetn || axi_cycle - start > AXI_PATIENCE) begin
        reset_seen = !axi_resetn;
        break;
      end
      if (s_axi_arready) begin
        accepted_address = 1'b1;
        start_read = cycle;
        break;
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    if (accepted_address) begin
      forever begin
        @(posedge axi_clk);
        if (!axi_resetn || axi_cycle - start > AXI_PATIENCE) begin
          reset_seen = !axi_resetn;
          break;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          taken = start_read;
          break;
        end
        @(negedge clk);
        s_axi_rready = chance(axi_ready_percent);
      end
      @(negedge clk);
    end
    s_axi_rready = 1'b0;
    if (!reset_seen && taken < 0) begin
      fail($sformatf("AXI read of %03h got no data in %0d axi_clk cycles", address, AXI_PATIENCE));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit answered;
    axi_write(address, data, 4'hF, answered);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    longint      taken;
    axi_read(address, data, taken);
    if (taken >= 0 && (data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  // A count must include every completion taken COUNTER_DELAY cycles before the read.
  task automatic check_counters();
    logic [31:0] data;
    longint      taken;
    int          floor;
    int          ceiling;
    axi_read(TILES_DONE, data, taken);
    if (taken < 0) begin
      return;
    end
    floor = completion_history[(taken - COUNTER_DELAY) % 16];
    ceiling = accepted_since_reset;
    if (int'(data) < floor || int'(data) > ceiling) begin
      fail($sformatf("TILES_DONE reads %0d, expected %0d to %0d", data, floor, ceiling));
    end
    axi_read(FITS_FAILED, data, taken);
    if (taken < 0) begin
      return;
    end
    floor = fail_history[(taken - COUNTER_DELAY) % 16];
    ceiling = fails_since_reset;
    for (longint serial = completed; serial < accepted; serial++) begin
      ceiling += int'(desc_fit_failed[serial % HISTORY]);
    end
    if (int'(data) < floor || int'(data) > ceiling) begin
      fail($sformatf("FITS_FAILED reads %0d, expected %0d to %0d", data, floor, ceiling));
    end
  endtask

  task automatic program_table(input logic [31:0] bases [8]);
    for (int index = 0; index < 8; index++) begin
      write_register(SURFACE_TABLE + 12'(4 * index), bases[index]);
    end
  endtask

  task automatic set_intake(input bit enable);
    write_register(CONTROL, {31'b0, enable});
  endtask

  // RESETS
  // Edge A of a core reset falls on an axi_clk edge for phase 0 and between them for phase 1.
  task automatic core_reset(input int phase, input bit probe_after);
    @(negedge clk);
    while (axi_clk == (phase == 0)) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (probe_after) begin
      push_probe(int'($urandom_range(3)), X, T);
    end
  endtask

  task automatic axi_reset();
    axi_align();
    axi_resetn = 1'b0;
    repeat (2) @(posedge axi_clk);
    @(negedge clk);
    axi_resetn = 1'b1;
    @(posedge axi_clk);
  endtask

  task automatic both_reset();
    @(negedge clk);
    while (axi_clk) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    axi_resetn = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    axi_resetn = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // WAITS
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input string what, input int patience);
    longint start;
    start = cycle;
    while ((completed < pushed || reads_outstanding != 0 || writes_outstanding != 0) && cycle - start < patience) begin
      @(posedge clk);
    end
    if (completed < pushed) begin
      fail($sformatf("%s: %0d of %0d descriptors completed after %0d cycles, %0d taken; next %s",
                     what, completed - case_base, pushed - case_base, patience, accepted - case_base,
                     accepted > completed ? describe(completed) : "none taken"));
    end else if (reads_outstanding != 0 || writes_outstanding != 0) begin
      fail($sformatf("%s: L2 still owes %0d read beats and %0d write requests after the last completion",
                     what, reads_outstanding, writes_outstanding));
    end
    wait_clk(4);
    @(negedge clk);
  endtask

  task automatic wait_until_in_flight(input int done_at_least, input int in_flight_at_least);
    longint start;
    start = cycle;
    while (!(completed - case_base >= done_at_least && accepted - completed >= in_flight_at_least &&
             reads_outstanding + writes_outstanding > 0) && cycle - start < 20000) begin
      @(posedge clk);
    end
    if (cycle - start >= 20000) begin
      fail($sformatf("traffic never reached %0d completions with %0d in flight", done_at_least, in_flight_at_least));
    end
  endtask

  // CASES
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    case_count = 0;
    case_first = 0;
    if (!readable({folder, "meta.hex"}) || !readable({folder, "surfaces.hex"}) ||
        !readable({folder, "descriptors.hex"}) || !readable({folder, "completions.hex"})) begin
      return;
    end
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "surfaces.hex"}, case_surfaces);
    $readmemh({folder, "descriptors.hex"}, case_words);
    $readmemh({folder, "completions.hex"}, case_done);
    case_count = int'(case_meta[0]);
    case_first = int'(case_meta[1]);
    if (case_count > CASE_MAX || case_first > case_count) begin
      fail($sformatf("%s: meta.hex gives %0d descriptors, %0d in the first part", name, case_count, case_first));
      case_count = 0;
      case_first = 0;
    end
    l2.load({folder, "mem_init.hex"});
  endtask

  function automatic void case_table(input int which, output logic [31:0] bases [8]);
    for (int index = 0; index < 8; index++) begin
      bases[index] = case_surfaces[8 * which + index];
    end
  endfunction

  function automatic void push_case(input int first, input int last);
    for (int index = first; index < last; index++) begin
      push_descriptor(case_words[index], case_done[index], 1'b1);
    end
  endfunction

  task automatic check_memory();
    int differing;
    l2.compare({"tests/cases/", case_name, "/mem_expect.hex"}, differing);
    if (differing != 0) begin
      fail($sformatf("%s: %0d sectors of L2 differ from mem_expect.hex", case_name, differing));
    end
  endtask

  // Loads a case into a clean memory, programs its first table and offers its descriptors.
  task automatic start_case(input string name, input bit whole);
    logic [31:0] bases [8];
    load_case(name);
    @(negedge clk);
    layout_of.delete();
    case_base = pushed;
    case_table(0, bases);
    program_table(bases);
    set_intake(1'b1);
    @(negedge clk);
    push_case(0, whole ? case_count : case_first);
  endtask

  // Runs a whole case, switching tables between its two parts.
  task automatic run_case(input string name);
    logic [31:0] bases [8];
    start_case(name, 1'b0);
    if (case_first < case_count) begin
      while (accepted < pushed) begin
        @(posedge clk);
      end
      case_table(1, bases);
      program_table(bases);
      @(negedge clk);
      layout_of.delete();
      push_case(case_first, case_count);
    end
    wait_idle(name, 40 * case_count + 4000);
    check_memory();
  endtask

  // Four X to T probes, one on each surface, check the bases that the copy holds.
  task automatic offer_probes();
    @(negedge clk);
    case_base = pushed;
    for (int surface = 0; surface < 4; surface++) begin
      push_probe(surface, X, T);
    end
  endtask

  task automatic probe_table(input string what);
    offer_probes();
    wait_idle(what, 4000);
  endtask

  // Descriptors offered after a core reset wait at the port for as long as no base write follows.
  task automatic hold_intake(input string what, input int cycles);
    longint start;
    longint raised;
    start = cycle;
    raised = -1;
    repeat (cycles) begin
      @(posedge clk);
      if (barrier_desc_ready && raised < 0) begin
        raised = cycle;
      end
    end
    if (raised >= 0) begin
      fail($sformatf("%s: barrier_desc_ready rose on cycle %0d of %0d with no base write since the core reset",
                     what, raised - start, cycles));
    end
  endtask

  // One base write loads the copy from all eight registers, which the core reset keeps.
  task automatic reload_after_reset(input string what, input logic [11:0] address, input logic [31:0] value,
                                    input int cycles);
    if (table_lost) begin
      hold_intake(what, cycles);
      write_register(address, value);
    end
  endtask

  task automatic set_traffic(input int request_ready, input int write_ready, input int read_gap, input int lowest,
                             input int highest, input int done_ready, input int descriptor_gap, input int axi_ready);
    request_ready_percent = request_ready;
    write_ready_percent = write_ready;
    read_gap_percent = read_gap;
    latency_min = lowest;
    latency_max = highest;
    done_ready_percent = done_ready;
    descriptor_gap_percent = descriptor_gap;
    axi_ready_percent = axi_ready;
  endtask

  task automatic power_on();
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge axi_clk);
        @(negedge clk);
        axi_resetn = 1'b1;
      end
    join
    wait_clk(2);
    l2_armed = 1'b1;
  endtask

  // TESTS
  task automatic test_hazard();
    set_traffic(100, 100, 0, 10, 10, 100, 0, 100);
    run_case("hazard");
    set_traffic(60, 60, 30, 2, 40, 70, 0, 70);
    run_case("hazard");
    set_traffic(100, 100, 0, 10, 10, 100, 0, 100);
    run_case("hazard_sweep");
    run_form_sweep();
  endtask

  // A rejected descriptor that settles in the cycle in which the older descriptor for its tile
  // forms its completion must still pass that layout on. A round offers a T to T for a tile, then
  // a rejected descriptor and another T to T for that tile, none of which makes L2 traffic. The
  // rejected descriptor is taken from FORM_WINDOW cycles before the first completion to the cycle
  // of it, and at each of those offsets it falls into every queue entry once.
  task automatic run_form_sweep();
    longint latency;
    longint lag;
    set_intake(1'b1);
    latency = 0;
    lag = 0;
    for (int round = -1; round < (FORM_WINDOW + 1) * QUEUE_DEPTH; round++) begin
      longint older;
      longint offset;
      longint taken;
      longint pushed_at;
      int     surface;
      int     tile;
      @(negedge clk);
      case_base = pushed;
      older = pushed;
      surface = round & 3;
      tile = probe_tile;
      probe_tile = probe_tile == 'hFF ? 'h40 : probe_tile + 1;
      push_tile_probe(surface, tile, T, T);
      do begin
        @(negedge clk);
      end while (accepted <= older);
      offset = round < 0 ? 0 : longint'(round / QUEUE_DEPTH - FORM_WINDOW);
      while (round >= 0 && cycle < desc_accept_cycle[older % HISTORY] + latency + offset - lag) begin
        @(negedge clk);
      end
      pushed_at = cycle;
      push_tile_probe(surface, tile, T, RESERVED);
      push_tile_probe(surface, tile, T, T);
      wait_idle($sformatf("form sweep round %0d", round), 4000);
      taken = desc_accept_cycle[(older + 1) % HISTORY];
      if (round < 0) begin
        latency = desc_done_cycle[older % HISTORY] - desc_accept_cycle[older % HISTORY];
        lag = taken - pushed_at;
        if (latency - lag < FORM_WINDOW) begin
          fail($sformatf("form sweep: a T to T completes %0d cycles after it is taken, too soon to sweep",
                         latency));
        end
      end else if (taken - desc_done_cycle[older % HISTORY] != offset) begin
        fail($sformatf("form sweep round %0d: rejected descriptor taken %0d cycles from the older completion, not %0d",
                       round, taken - desc_done_cycle[older % HISTORY], offset));
      end
    end
  endtask

  // The full_queue case must hold all 64 entries with every read issued, so that the
  // next entry in the read order is the oldest one, still writing.
  task automatic test_mixed_ready();
    set_traffic(100, 100, 0, 8, 8, 100, 0, 100);
    run_case("mixed");

    full_queue_cycles = 0;
    watching_queue = 1'b1;
    run_case("full_queue");
    watching_queue = 1'b0;
    $display("full_queue: %0d cycles with %0d descriptors in flight and every read requested",
             full_queue_cycles, QUEUE_DEPTH);
    if (full_queue_cycles == 0) begin
      fail($sformatf("full_queue never had %0d descriptors in flight with every read requested", QUEUE_DEPTH));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] bases [8];
    set_traffic(80, 80, 20, 4, 30, 80, 20, 80);
    start_case("mixed", 1'b1);
    case_table(0, bases);
    wait_until_in_flight(30, 8);

    // L2 and the issuer stall, so offers are pending at edge A
    set_traffic(0, 0, 20, 4, 30, 0, 20, 80);
    wait_clk(80);
    core_reset(int'($urandom_range(1)), 1'b1);
    set_traffic(80, 80, 20, 4, 30, 80, 20, 80);

    // the probe waits until the table is written again
    hold_intake("descriptor after the core reset", 200);
    expect_register(CONTROL, 32'h1, 32'h1);
    expect_register(STATUS, 32'h3, 32'h0);
    program_table(bases);
    wait_idle("descriptor after the core reset", 4000);
    wait_clk(8);
    expect_register(TILES_DONE, 32'hFFFF_FFFF, 32'd1);
    expect_register(FITS_FAILED, 32'hFFFF_FFFF, 32'd0);
    expect_register(STATUS, 32'h3, 32'h0);
    run_case("ops");
  endtask

  // FAR TILES
  function automatic longint window_sector(input logic [31:0] base, input int tile, input bit stencil);
    return tile_sector(base, tile, stencil) - longint'(window_base);
  endfunction

  function automatic int morton(input int index);
    int x;
    int y;
    x = index % 8;
    y = index / 8;
    return (x & 1) | ((y & 1) << 1) | ((x & 2) << 1) | ((y & 2) << 2) | ((x & 4) << 2) | ((y & 4) << 3);
  endfunction

  // Planes 0 to 2 stay in range, clamp high and clamp low, and plane 3 is random.
  function automatic logic [511:0] random_record();
    logic [511:0] record;
    record = '0;
    record[95:0] = {32'hFFFF_FDC0, 32'h0000_0180, 32'h0012_3400};
    record[191:96] = {32'h0000_0000, 32'h0004_0000, 32'hFFFF_F000};
    record[287:192] = {32'hFFFF_F800, 32'hFFFF_FD00, 32'h0000_0010};
    record[383:288] = {32'($urandom_range(32'h1_FFFF)) - 32'h1_0000, 32'($urandom_range(32'h1_FFFF)) - 32'h1_0000,
                       32'($urandom_range(32'hFF00_0000))};
    for (int index = 0; index < 64; index++) begin
      record[384 + 2 * index +: 2] = 2'($urandom);
    end
    return record;
  endfunction

  function automatic logic [23:0] record_depth(input logic [511:0] record, input int index);
    logic [95:0] plane;
    longint      total;
    plane = record[96 * int'(record[384 + 2 * index +: 2]) +: 96];
    total = longint'(plane[31:0]) + longint'(index % 8) * longint'($signed(plane[63:32])) +
            longint'(index / 8) * longint'($signed(plane[95:64])) + 64'd128;
    total = total >>> 8;
    if (total < 0) begin
      return '0;
    end
    if (total > 64'hFF_FFFF) begin
      return 24'hFF_FFFF;
    end
    return 24'(total);
  endfunction

  function automatic logic [2047:0] expanded(input logic [511:0] record, input logic [511:0] stencil);
    logic [2047:0] words;
    for (int index = 0; index < 64; index++) begin
      words[32 * morton(index) +: 32] = {stencil[8 * index +: 8], record_depth(record, index)};
    end
    return words;
  endfunction

  function automatic logic [2047:0] texture(input logic [511:0] record);
    logic [2047:0] words;
    for (int index = 0; index < 64; index++) begin
      words[32 * index +: 32] = {8'h00, record_depth(record, index)};
    end
    return words;
  endfunction

  function automatic void expect_far(input longint sector, input int beats, input logic [2047:0] data);
    for (int beat = 0; beat < beats; beat++) begin
      far_image[int'(sector) + beat] = data[256 * beat +: 256];
    end
  endfunction

  task automatic place_far(input longint sector, input int beats, input logic [2047:0] data);
    for (int beat = 0; beat < beats; beat++) begin
      l2.memory[int'(sector) + beat] = data[256 * beat +: 256];
    end
    expect_far(sector, beats, data);
  endtask

  task automatic check_far_memory(input string what);
    logic [255:0] wanted;
    int           differing;
    differing = 0;
    for (int sector = 0; sector < WINDOW_SECTORS; sector++) begin
      wanted = '0;
      if (far_image.exists(sector)) begin
        wanted = far_image[sector];
      end
      if (l2.memory[sector] !== wanted) begin
        if (differing < 4) begin
          fail($sformatf("%s: sector %09h holds %064h, expected %064h", what, longint'(sector) + window_base,
                         l2.memory[sector], wanted));
        end
        differing++;
      end
    end
    if (differing > 4) begin
      fail($sformatf("%s: %0d sectors differ in all", what, differing));
    end
  endtask

  // CORE RESET WITH INTAKE ENABLED
  // Tile 0x100001 lies far above the model's 2 MB, so the window starts at sector 0x800000 here
  // and every stencil base carries 0x300000. Tile 0x100000 + k then takes the sectors that tile k
  // takes with the probe tables.
  task automatic test_reset_intake();
    logic [31:0]  bases_before [8];
    logic [31:0]  bases_after [8];
    logic [511:0] record [2];
    logic [511:0] stencil;
    longint       serial;
    int           tile;
    int           span;

    set_traffic(100, 100, 0, 8, 8, 100, 0, 100);
    window_base = 36'h80_0000;
    tile = 'h100001;
    for (int surface = 0; surface < 4; surface++) begin
      bases_before[2*surface] = table_a[2*surface];
      bases_before[2*surface+1] = table_a[2*surface+1] + 32'h30_0000;
    end
    bases_after = bases_before;
    bases_after[0] = table_b[0];

    // a record in the slot of each table, one stencil block
    l2.clear_memory();
    far_image.delete();
    record[0] = random_record();
    record[1] = random_record();
    stencil = random_wide();
    place_far(window_sector(bases_before[0], tile, 1'b0), 2, 2048'(record[0]));
    place_far(window_sector(bases_after[0], tile, 1'b0), 2, 2048'(record[1]));
    place_far(window_sector(bases_before[1], tile, 1'b1), 2, 2048'(stencil));

    // core reset alone in X to T traffic on empty tiles
    program_table(bases_before);
    set_intake(1'b1);
    @(negedge clk);
    case_base = pushed;
    for (int count = 0; count < 16; count++) begin
      push_tile_probe(count % 4, 'h100000 + probe_tile, X, T);
      probe_tile = probe_tile == 'hFF ? 'h40 : probe_tile + 1;
    end
    wait_until_in_flight(4, 2);
    core_reset(int'($urandom_range(1)), 1'b0);
    serial = pushed;
    push_tile_probe(0, tile, P, X);

    hold_intake("P to X of tile 100001 after a core reset", 600);
    expect_register(CONTROL, 32'h1, 32'h1);
    expect_register(STATUS, 32'h3, 32'h0);

    // table written again with a new depth base for surface 0
    write_register(SURFACE_TABLE, bases_after[0]);
    span = int'(axi_response_cycle - axi_write_cycle);
    program_table(bases_after);
    set_intake(1'b1);
    wait_idle("P to X of tile 100001 after a core reset", 4000);
    if (accepted > serial) begin
      $display("tile 100001 taken %0d cycles after the base write's handshake, its response %0d cycles after it",
               desc_accept_cycle[serial % HISTORY] - reload_cycle, span);
      if (desc_accept_cycle[serial % HISTORY] - reload_cycle > span + REOPEN_DELAY) begin
        fail($sformatf("tile 100001 taken %0d cycles after the write response that reopens intake",
                       desc_accept_cycle[serial % HISTORY] - reload_cycle - span));
      end
    end
    expect_far(window_sector(bases_after[0], tile, 1'b0), 8, expanded(record[1], stencil));
    check_far_memory("P to X of tile 100001 after a core reset");

    // both resets, as at power-on
    // CONTROL is set ahead of the table, against the order software keeps, so that only the
    // missing load holds intake closed.
    both_reset();
    expect_register(CONTROL, 32'h1, 32'h0);
    set_intake(1'b1);
    @(negedge clk);
    push_tile_probe(0, tile, P, T);
    hold_intake("P to T of tile 100001 after both resets", 600);
    write_register(SURFACE_TABLE, bases_before[0]);
    wait_idle("P to T of tile 100001 after both resets", 4000);
    expect_far(window_sector(bases_before[0], tile, 1'b0), 8, texture(record[0]));
    check_far_memory("P to T of tile 100001 after both resets");
    window_base = '0;
  endtask

  task automatic test_reset_axi();
    logic [31:0] bases [8];
    bit          reader_done;
    set_traffic(70, 70, 20, 4, 30, 80, 10, 80);
    start_case("mixed", 1'b1);
    case_table(0, bases);

    // intake closed until CONTROL alone is written, copy kept
    wait_until_in_flight(40, 8);
    reader_done = 1'b0;
    fork
      begin
        check_counters();
        reader_done = 1'b1;
      end
    join_none
    axi_reset();
    wait (reader_done);
    expect_register(CONTROL, 32'h1, 32'h0);
    wait_clk(50);
    while (completed < accepted) begin
      @(posedge clk);
    end
    check_counters();
    expect_register(SURFACE_TABLE, 32'hFFFF_FFFF, 32'h0);
    set_intake(1'b1);

    // table written again from the first cycle after the reset
    wait_until_in_flight(120, 8);
    axi_reset();
    program_table(bases);
    set_intake(1'b1);
    wait_idle("mixed", 40 * case_count + 4000);
    check_memory();
    check_counters();
  endtask

  task automatic test_reset_both();
    logic [31:0] current [8];
    logic [31:0] moved [8];
    bit          answered;
    bit          use_b;
    bit          writer_done;
    int          span;

    // both resets together in mid-traffic, then a clean run
    set_traffic(70, 70, 20, 4, 30, 80, 20, 80);
    start_case("ops", 1'b1);
    wait_until_in_flight(6, 4);
    both_reset();
    expect_register(CONTROL, 32'h1, 32'h0);
    expect_register(TILES_DONE, 32'hFFFF_FFFF, 32'h0);
    expect_register(SURFACE_TABLE + 12'h4, 32'hFFFF_FFFF, 32'h0);
    run_case("ops");

    // each reset alone after an even and an odd number of loads
    set_traffic(100, 100, 0, 6, 6, 100, 0, 100);
    for (int kind = 0; kind < 2; kind++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int phase = 0; phase < 2 - kind; phase++) begin
          current = (parity ^ phase) ? table_b : table_a;
          program_table(current);
          if (parity) begin
            write_register(SURFACE_TABLE, current[0]);
          end
          set_intake(1'b1);
          probe_table("probe before the reset");
          if (kind == 0) begin
            core_reset(phase, 1'b1);
            reload_after_reset("descriptor after a core reset", SURFACE_TABLE, current[0], 64);
            wait_idle("descriptor after the core reset", 4000);
            probe_table("probe after a core reset");
          end else begin
            axi_reset();
            set_intake(1'b1);
            probe_table("probe after an AXI reset");
          end
        end
      end
    end

    // the load handshake's length with nothing in flight
    program_table(table_a);
    set_intake(1'b1);
    write_register(SURFACE_TABLE + 12'h4, table_b[1]);
    span = int'(axi_response_cycle - axi_write_cycle);
    if (span <= 0 || span > 200) begin
      fail($sformatf("a table load took %0d cycles from write to response", span));
      span = 10;
    end
    $display("table load handshake: %0d clk cycles from write to response", span);

    // each reset alone in every cycle of the load handshake
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = kind + 1; offset <= span + 2; offset += kind + 1) begin
        program_table(table_a);
        set_intake(1'b1);
        writer_done = 1'b0;
        fork
          begin
            axi_write(SURFACE_TABLE + 12'h8, table_b[2], 4'hF, answered);
            writer_done = 1'b1;
          end
        join_none
        do begin
          @(posedge clk);
        end while (!(axi_clk && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
        if (kind == 0) begin
          // edge A falls offset clk edges after the write is taken
          repeat (offset - 1) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b0;
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          wait (writer_done);
          wait_clk(2);
          offer_probes();
          reload_after_reset("probe after a core reset in a load", SURFACE_TABLE + 12'h8, table_b[2], 32);
          wait_idle($sformatf("probe after a core reset %0d cycles into a load", offset), 4000);
        end else begin
          // edge A falls offset clk edges after the write is taken
          repeat (offset / 2 - 1) @(posedge axi_clk);
          @(negedge clk);
          axi_resetn = 1'b0;
          repeat (2) @(posedge axi_clk);
          @(negedge clk);
          axi_resetn = 1'b1;
          wait (writer_done);
          set_intake(1'b1);
          probe_table($sformatf("probe after an AXI reset %0d cycles into a load", offset));
        end
      end
    end

    // back-to-back table writes with descriptors in flight
    set_traffic(80, 80, 10, 3, 12, 90, 20, 100);
    use_b = 1'b0;
    for (int delay = 0; delay < 4; delay++) begin
      current = use_b ? table_b : table_a;
      moved = use_b ? table_a : table_b;
      program_table(current);
      set_intake(1'b1);
      @(negedge clk);
      case_base = pushed;
      for (int count = 0; count < 8; count++) begin
        push_probe(count % 4, X, T);
      end
      wait_clk(delay);
      program_table(moved);
      wait_idle("probes during table writes", 4000);
      probe_table("probe after table writes");
      use_b = !use_b;
    end
  endtask

  task automatic test_workload();
    real expand_rate;
    real texture_rate;
    real start_ns;
    real end_ns;
    set_traffic(100, 100, 0, 20, 20, 100, 0, 100);
    run_case("expand_stream");
    expand_rate = stream_rate();
    start_ns = (real'(desc_write_cycle[case_base % HISTORY]) + 0.5) * period_ns;
    run_case("texture_stream");
    texture_rate = stream_rate();
    end_ns = (real'(desc_write_cycle[(pushed - 1) % HISTORY]) + 0.5) * period_ns;
    $display("FIGURE expand_cycles_per_tile %0.3f", expand_rate);
    $display("FIGURE texture_cycles_per_tile %0.3f", texture_rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);

    // THROUGHPUT TARGETS
    if (expand_rate > EXPAND_CYCLES) begin
      fail($sformatf("expand stream takes %0.3f cycles a tile, over %0.1f", expand_rate, EXPAND_CYCLES));
    end
    if (texture_rate > TEXTURE_CYCLES) begin
      fail($sformatf("texture stream takes %0.3f cycles a tile, over %0.1f", texture_rate, TEXTURE_CYCLES));
    end
  endtask

  // Cycles between the final write beats of the first and last tile of the case just run.
  function automatic real stream_rate();
    longint first;
    longint last;
    first = desc_write_cycle[case_base % HISTORY];
    last = desc_write_cycle[(pushed - 1) % HISTORY];
    if (pushed - case_base < 2 || first < 0 || last <= first) begin
      fail($sformatf("%s: no steady stream to measure", case_name));
      return 0.0;
    end
    return real'(last - first) / real'(pushed - case_base - 1);
  endfunction

  task automatic test_refit();
    real    total [5];
    int     count [5];
    longint shortest [5];
    longint longest [5];
    real    iteration_cycles;
    real    limit;
    string  folder;

    set_traffic(100, 100, 0, 10, 10, 100, 0, 100);
    descriptor_serial = 1'b1;
    folder = "tests/cases/refit_timing/";
    if (readable({folder, "iterations.hex"})) begin
      $readmemh({folder, "iterations.hex"}, case_iterations);
    end
    run_case("refit_timing");
    descriptor_serial = 1'b0;

    for (int planes = 0; planes < 5; planes++) begin
      total[planes] = 0.0;
      count[planes] = 0;
      shortest[planes] = 1 << 30;
      longest[planes] = 0;
    end
    for (int index = 0; index < case_count; index++) begin
      int     id;
      int     planes;
      longint latency;
      id = int'((case_base + index) % HISTORY);
      planes = int'(case_iterations[index]);
      latency = desc_done_cycle[id] - desc_accept_cycle[id];
      if (planes >= 1 && planes <= 4 && desc_done[id][15:14] == 2'd0) begin
        total[planes] += real'(latency);
        count[planes]++;
        shortest[planes] = latency < shortest[planes] ? latency : shortest[planes];
        longest[planes] = latency > longest[planes] ? latency : longest[planes];
      end
    end
    if (count[1] == 0 || count[4] == 0) begin
      fail("refit_timing has no fitted tiles of both one and four iterations");
    end else begin
      iteration_cycles = (total[4] / count[4] - total[1] / count[1]) / 3.0;
      limit = 10.0 + 8.0 / LANES;
      $display("re-fit latency: one plane %0d to %0d cycles, four planes %0d to %0d cycles",
               shortest[1], longest[1], shortest[4], longest[4]);
      $display("FIGURE refit_iteration_cycles %0.3f", iteration_cycles);
      if (iteration_cycles > limit) begin
        fail($sformatf("a re-fit iteration takes %0.3f cycles, over the %0.3f allowed", iteration_cycles, limit));
      end
    end

    set_traffic(70, 70, 20, 4, 30, 25, 10, 80);
    run_case("ops");
    run_stall_case();
  endtask

  // Each round runs alone. A completion round holds barrier_done_ready low, so its last
  // descriptor meets a full completion path. A request round holds l2_req_ready low once
  // its reads are out, so the write requests of its fits and textures fill their queue.
  task automatic run_stall_case();
    string  folder;
    int     first;
    int     size;
    longint requests;
    logic [31:0] bases [8];

    folder = "tests/cases/stall/";
    for (int index = 0; index < 16; index++) begin
      case_rounds[index] = '0;
    end
    load_case("stall");
    if (readable({folder, "rounds.hex"})) begin
      $readmemh({folder, "rounds.hex"}, case_rounds);
    end
    @(negedge clk);
    layout_of.delete();
    case_base = pushed;
    case_table(0, bases);
    program_table(bases);
    set_intake(1'b1);
    set_traffic(100, 100, 0, 10, 10, 100, 0, 100);

    first = 0;
    for (int index = 0; index < 16 && case_rounds[index] != '0; index++) begin
      size = int'(case_rounds[index][15:0]);
      requests = longint'(monitor_transfers[0]);
      @(negedge clk);
      case (case_rounds[index][31:16])
        16'd1: begin
          done_ready_percent = 0;
          push_case(first, first + size);
          wait_clk(STALL_CYCLES);
          if (accepted < pushed) begin
            fail($sformatf("stall round %0d: %0d of %0d descriptors taken with completions held",
                           index, accepted - case_base - first, size));
          end
          done_ready_percent = 100;
        end
        16'd2: begin
          push_case(first, first + size);
          repeat (4000) begin
            if (longint'(monitor_transfers[0]) - requests >= size) begin
              break;
            end
            @(posedge clk);
          end
          if (longint'(monitor_transfers[0]) - requests < size) begin
            fail($sformatf("stall round %0d: its %0d reads were never requested", index, size));
          end
          request_ready_percent = 0;
          wait_clk(STALL_CYCLES);
          request_ready_percent = 100;
        end
        default: begin
          fail($sformatf("rounds.hex line %0d: unknown stall kind %0h", index, case_rounds[index][31:16]));
        end
      endcase
      wait_idle($sformatf("stall round %0d", index), 4000);
      first += size;
    end
    if (first != case_count) begin
      fail($sformatf("stall: rounds cover %0d of %0d descriptors", first, case_count));
    end
    check_memory();
  endtask

  task automatic test_axi();
    logic [31:0] patterns [8];
    logic [31:0] expected;
    bit          answered;
    bit          writer_done;
    bit          reader_done;
    set_traffic(100, 100, 0, 8, 8, 100, 0, 70);

    // reset values
    expect_register(CONTROL, 32'h1, 32'h0);
    expect_register(STATUS, 32'h3, 32'h0);
    expect_register(TILES_DONE, 32'hFFFF_FFFF, 32'h0);
    expect_register(FITS_FAILED, 32'hFFFF_FFFF, 32'h0);
    for (int index = 0; index < 8; index++) begin
      expect_register(SURFACE_TABLE + 12'(4 * index), 32'hFFFF_FFFF, 32'h0);
    end

    // every base register holds its own value
    for (int index = 0; index < 8; index++) begin
      patterns[index] = {$urandom} ^ (32'h0101_0101 << index);
    end
    program_table(patterns);
    for (int index = 0; index < 8; index++) begin
      expect_register(SURFACE_TABLE + 12'(4 * index), 32'hFFFF_FFFF, patterns[index]);
    end

    // byte strobes and ignored address bits
    for (int index = 0; index < 8; index++) begin
      logic [3:0]  strobe;
      logic [31:0] value;
      strobe = 4'(index + 3);
      value = $urandom;
      axi_write(SURFACE_TABLE + 12'(4 * index) + 12'(index % 4), value, strobe, answered);
      expected = patterns[index];
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          expected[8*lane +: 8] = value[8*lane +: 8];
        end
      end
      patterns[index] = expected;
      expect_register(SURFACE_TABLE + 12'(4 * index) + 12'(3 - index % 4), 32'hFFFF_FFFF, expected);
    end
    write_register(CONTROL, 32'h1);
    axi_write(CONTROL, 32'h0, 4'b1110, answered);
    expect_register(CONTROL, 32'h1, 32'h1);
    axi_write(CONTROL, 32'h0, 4'b0001, answered);
    expect_register(CONTROL, 32'h1, 32'h0);

    // read-only and unmapped offsets
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(TILES_DONE, 32'hFFFF_FFFF);
    write_register(FITS_FAILED, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h3, 32'h0);
    expect_register(TILES_DONE, 32'hFFFF_FFFF, 32'h0);
    expect_register(FITS_FAILED, 32'hFFFF_FFFF, 32'h0);
    foreach (UNMAPPED[index]) begin
      write_register(UNMAPPED[index], 32'hFFFF_FFFF);
      expect_register(UNMAPPED[index], 32'hFFFF_FFFF, 32'h0);
    end
    expect_register(CONTROL, 32'h1, 32'h0);
    for (int index = 0; index < 8; index++) begin
      expect_register(SURFACE_TABLE + 12'(4 * index), 32'hFFFF_FFFF, patterns[index]);
    end

    // STATUS while a descriptor waits on L2 and a load waits on it
    program_table(table_a);
    set_intake(1'b1);
    request_ready_percent = 0;
    @(negedge clk);
    case_base = pushed;
    push_probe(1, X, T);
    wait_clk(30);
    expect_register(STATUS, 32'h3, 32'h1);
    writer_done = 1'b0;
    fork
      begin
        axi_write(SURFACE_TABLE, table_a[0], 4'hF, answered);
        writer_done = 1'b1;
      end
    join_none
    wait_clk(30);
    expect_register(STATUS, 32'h3, 32'h3);
    @(negedge clk);
    push_probe(2, X, T);
    repeat (30) begin
      @(posedge clk);
      if (barrier_desc_ready) begin
        fail("barrier_desc_ready high while a surface-table load waits");
      end
    end
    request_ready_percent = 100;
    wait (writer_done);
    wait_idle("descriptors around a table load", 4000);
    expect_register(STATUS, 32'h3, 32'h0);

    // counters through the fit case
    polling = 1'b1;
    reader_done = 1'b0;
    fork
      begin
        while (polling) begin
          check_counters();
        end
        reader_done = 1'b1;
      end
    join_none
    set_traffic(80, 80, 10, 4, 20, 80, 10, 80);
    run_case("fit");
    polling = 1'b0;
    wait (reader_done);
    wait_clk(COUNTER_DELAY + 2);
    expect_register(TILES_DONE, 32'hFFFF_FFFF, 32'(completions_since_reset));
    expect_register(FITS_FAILED, 32'hFFFF_FFFF, case_meta[2]);
  endtask

  // RESET SWEEPS
  // Called at a falling clk edge. Each reset starts its own number of clk edges later and is
  // sampled low on exactly core_reset_edges clk edges or axi_reset_edges axi_clk edges. A start
  // below zero leaves that reset alone.
  task automatic pulse_resets(input int core_start, input int axi_start);
    int core_left;
    int axi_left;
    core_left = core_start < 0 ? 0 : core_reset_edges;
    axi_left = axi_start < 0 ? 0 : axi_reset_edges;
    while (core_left > 0 || axi_left > 0) begin
      if (core_start == 0 && core_left > 0) begin
        rst_n = 1'b0;
      end
      if (axi_start == 0 && axi_left > 0 && !axi_clk) begin
        axi_resetn = 1'b0;
      end
      @(posedge clk);
      if (!rst_n) begin
        core_left--;
      end
      if (!axi_resetn && axi_clk) begin
        axi_left--;
      end
      core_start = core_start > 0 ? core_start - 1 : core_start;
      axi_start = axi_start > 0 ? axi_start - 1 : axi_start;
      @(negedge clk);
      if (core_left == 0) begin
        rst_n = 1'b1;
      end
      if (axi_left == 0) begin
        axi_resetn = 1'b1;
      end
    end
  endtask

  // One base write, behind a descriptor that holds its load when busy. Clk edges count from an
  // aligned falling edge, so that edge A of the reset can fall before valid rises. Edge A is on
  // edge at_edge (0 for no reset). Returns the edge of the handshake and the cycles from the
  // handshake to the response.
  task automatic swept_write(input int kind, input bit busy, input int at_edge, output int handshake_edge,
                             output int span);
    bit     answered;
    bit     writer_done;
    bit     pulse_done;
    longint start;
    handshake_edge = 0;
    span = 0;
    if (busy) begin
      request_ready_percent = 0;
      @(negedge clk);
      push_probe(1, X, T);
      wait_clk(20);
    end
    axi_align();
    start = cycle;
    writer_done = 1'b0;
    pulse_done = 1'b0;
    fork
      begin
        wait_clk(8);
        axi_write(SURFACE_TABLE + 12'h8, table_b[2], 4'hF, answered);
        writer_done = 1'b1;
      end
      begin
        if (busy) begin
          wait_clk(50);
          request_ready_percent = 100;
        end
      end
      begin
        case (kind)
          0: pulse_resets(at_edge - 1, -1);
          1: pulse_resets(-1, at_edge - 1);
          default: pulse_resets(at_edge - 1, at_edge - 1);
        endcase
        // a descriptor offered from edge B on
        if (at_edge > 0 && kind != 1) begin
          push_probe(int'($urandom_range(3)), X, T);
        end
        pulse_done = 1'b1;
      end
    join_none
    wait (writer_done);
    wait (pulse_done);
    request_ready_percent = 100;
    handshake_edge = int'(axi_write_cycle - start) + 1;
    span = int'(axi_response_cycle - axi_write_cycle);
  endtask

  // Each reset alone, or both, with edge A on every clk edge from eight before the base write's
  // handshake to three after its response, idle and behind a descriptor in flight, after an even
  // and an odd number of loads. An AXI reset alone starts on axi_clk edges only.
  task automatic test_reset_load(input int kind);
    string name;
    int    handshake_edge [2];
    int    span [2];
    int    ignored [2];
    int    edge_a;
    name = kind == 0 ? "core" : kind == 1 ? "AXI" : "both";
    set_traffic(100, 100, 0, 6, 6, 100, 0, 100);
    cycle_limit = 4000000;

    // handshake lengths
    for (int busy = 0; busy < 2; busy++) begin
      program_table(table_a);
      set_intake(1'b1);
      @(negedge clk);
      case_base = pushed;
      swept_write(kind, busy, 0, handshake_edge[busy], span[busy]);
      wait_idle("calibration", 4000);
      if (handshake_edge[busy] < 2 || span[busy] <= 0 || span[busy] > 400) begin
        fail($sformatf("a table write took %0d edges to its handshake and %0d cycles to its response",
                       handshake_edge[busy], span[busy]));
        return;
      end
      $display("table load, %s: handshake on edge %0d, response %0d cycles later",
               busy ? "behind a descriptor" : "idle", handshake_edge[busy], span[busy]);
    end

    for (int busy = 0; busy < 2; busy++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = -8; offset <= span[busy] + 3; offset++) begin
          edge_a = handshake_edge[busy] + offset;
          if (edge_a < 1) begin
            continue;
          end
          // counting starts while axi_clk is high, so an even edge is an axi_clk edge
          if (kind == 1 && edge_a % 2 != 0) begin
            continue;
          end
          program_table(table_a);
          if (parity) begin
            write_register(SURFACE_TABLE, table_a[0]);
          end
          set_intake(1'b1);
          @(negedge clk);
          case_base = pushed;
          swept_write(kind, busy, edge_a, ignored[0], ignored[1]);

          if (kind != 0) begin
            expect_register(CONTROL, 32'h1, 32'h0);
            set_intake(1'b1);
          end else begin
            expect_register(CONTROL, 32'h1, 32'h1);
          end
          reload_after_reset($sformatf("%s reset on edge %0d of a load", name, offset), SURFACE_TABLE + 12'h8,
                             table_b[2], 32);
          wait_idle($sformatf("%s reset on edge %0d of a load (%s, %s)", name, offset,
                              busy ? "busy" : "idle", parity ? "odd" : "even"), 4000);
          probe_table($sformatf("probe after a %s reset on edge %0d of a load", name, offset));

          // the toggles still pair up
          program_table(table_b);
          set_intake(1'b1);
          probe_table($sformatf("probe after a load that follows a %s reset", name));
          expect_register(STATUS, 32'h3, 32'h0);
        end
      end
    end
  endtask

  // Both resets at their minimum length, from random traffic, with random start edges.
  task automatic test_reset_random();
    bit answered;
    bit writer_done;
    int core_start;
    int axi_start;
    cycle_limit = 4000000;
    for (int round = 0; round < 12; round++) begin
      set_traffic(int'($urandom_range(30, 100)), int'($urandom_range(30, 100)), int'($urandom_range(40)), 2,
                  int'($urandom_range(2, 40)), int'($urandom_range(30, 100)), int'($urandom_range(40)),
                  int'($urandom_range(30, 100)));
      start_case("mixed", 1'b1);
      wait_clk(int'($urandom_range(3000)));
      writer_done = 1'b1;
      if (chance(50)) begin
        writer_done = 1'b0;
        fork
          begin
            axi_write(SURFACE_TABLE + 12'(4 * $urandom_range(7)), $urandom, 4'hF, answered);
            writer_done = 1'b1;
          end
        join_none
        wait_clk(int'($urandom_range(24)));
      end
      @(negedge clk);
      core_start = int'($urandom_range(3));
      axi_start = int'($urandom_range(3));
      $display("round %0d: rst_n from cycle %0d, axi_resetn from cycle %0d, %0d descriptors in flight", round,
               cycle + core_start, cycle + axi_start, accepted - completed);
      pulse_resets(core_start, axi_start);
      wait (writer_done);

      expect_register(CONTROL, 32'h1, 32'h0);
      expect_register(STATUS, 32'h3, 32'h0);
      expect_register(TILES_DONE, 32'hFFFF_FFFF, 32'h0);
      expect_register(FITS_FAILED, 32'hFFFF_FFFF, 32'h0);
      expect_register(SURFACE_TABLE + 12'(4 * $urandom_range(7)), 32'hFFFF_FFFF, 32'h0);
      set_traffic(80, 80, 20, 4, 30, 80, 30, 80);
      run_case("ops");
    end
  endtask

  // RUN
  task automatic finish_run();
    if (all_failures() == 0) begin
      $display("%s: %0d requests, %0d write beats and %0d completions in %0d cycles", test_name,
               monitor_transfers[0], monitor_transfers[1], monitor_transfers[2], cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, all_failures());
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ops";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("core_reset_edges=%d", core_reset_edges)) begin
      core_reset_edges = 4;
    end
    if (!$value$plusargs("axi_reset_edges=%d", axi_reset_edges)) begin
      axi_reset_edges = 2;
    end
    void'($urandom(seed));

    failures = 0;
    cycle = 0;
    axi_cycle = 0;
    cycle_limit = 400000;
    core_low_1 = 1'b0;
    core_low_2 = 1'b0;
    axi_low_1 = 1'b0;
    axi_low_2 = 1'b0;
    core_armed = 1'b0;
    axi_armed = 1'b0;
    l2_armed = 1'b0;
    descriptor_serial = 1'b0;
    watching_queue = 1'b0;
    full_queue_cycles = 0;
    set_traffic(100, 100, 0, 8, 8, 100, 0, 100);

    pushed = 0;
    accepted = 0;
    completed = 0;
    case_base = 0;
    accepted_since_reset = 0;
    completions_since_reset = 0;
    fails_since_reset = 0;
    for (int index = 0; index < 16; index++) begin
      completion_history[index] = 0;
      fail_history[index] = 0;
    end
    copy_epoch = 0;
    axi_write_open = 1'b0;
    axi_read_open = 1'b0;
    axi_table_write = 1'b0;
    axi_table_abandoned = 1'b0;
    axi_write_cycle = 0;
    axi_response_cycle = 0;
    intake_shadow = 1'b0;
    intake_cycle = 0;
    probe_tile = 'h40;
    probe_tag = 0;

    // Probe tables keep every depth slot and stencil block apart for tiles 0x40 to 0xFF.
    for (int surface = 0; surface < 4; surface++) begin
      table_a[2*surface] = 32'h100 + 32'h200 * surface;
      table_a[2*surface+1] = 32'h4000 + 32'h200 * surface;
      table_b[2*surface] = 32'h900 + 32'h200 * surface;
      table_b[2*surface+1] = 32'h4800 + 32'h200 * surface;
      zero_table[2*surface] = '0;
      zero_table[2*surface+1] = '0;
    end
    shadow_table = zero_table;
    settle_copy(zero_table);
    table_lost = 1'b1;
    lost_reported = 1'b0;
    reload_cycle = -1;
    window_base = '0;

    rst_n = 1'b0;
    axi_resetn = 1'b0;
    barrier_desc_valid = 1'b0;
    barrier_desc_data = '0;
    barrier_done_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    pass_in_data = random_wide();
    pass_in_ctrl = 24'($urandom);
    pass_data_before = '0;
    pass_ctrl_before = '0;
    scan_en = 1'b0;
    scan_in = '0;

    power_on();
    case (test_name)
      "ops": begin
        set_traffic(80, 80, 20, 4, 30, 80, 30, 80);
        run_case("ops");
      end
      "fit": begin
        set_traffic(100, 100, 0, 12, 12, 100, 0, 100);
        run_case("fit");
      end
      "hazard": test_hazard();
      "mixed_random": begin
        set_traffic(60, 60, 30, 2, 40, 60, 30, 60);
        run_case("mixed");
      end
      "mixed_ready": test_mixed_ready();
      "surface_change": begin
        set_traffic(75, 75, 20, 4, 24, 80, 10, 80);
        run_case("surface_change");
      end
      "reset_core": begin
        test_reset_intake();
        test_reset_core();
      end
      "reset_intake": test_reset_intake();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "workload": test_workload();
      "refit": test_refit();
      "axi": test_axi();
      "reset_load_core": test_reset_load(0);
      "reset_load_axi": test_reset_load(1);
      "reset_load_both": test_reset_load(2);
      "reset_random": test_reset_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
