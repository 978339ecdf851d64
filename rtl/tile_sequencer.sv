// Descriptor queue with in-order read, convert and completion engines.
module tile_sequencer #(
  parameter int TRACKS = 16                      // outstanding read requests
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_pin_n,             // checks only
  input  logic         scan_en,

  input  logic         axi_rst_n,
  input  logic         intake_enable,
  input  logic [255:0] table_registers,
  input  logic         load_request,
  output logic         load_acknowledge,
  output logic         busy,
  output logic [31:0]  tiles_done,
  output logic [31:0]  fits_failed,

  input  logic         barrier_desc_valid,
  output logic         barrier_desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  barrier_desc_data,     // reserved bits are ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic         barrier_done_valid,
  input  logic         barrier_done_ready,
  output logic [15:0]  barrier_done_data,

  output logic         read_request_push,
  output logic [38:0]  read_request_data,
  input  logic         read_request_space,
  output logic         write_request_push,
  output logic [38:0]  write_request_data,
  input  logic         write_request_space,
  input  logic         descriptor_written,

  input  logic         return_valid,
  output logic         return_pop,
  output logic         pair_hold,               // first beat of a pair, to the holding register
  output logic         pair_write,
  output logic [1:0]   land_kind,
  output logic [5:0]   land_slot,
  output logic [1:0]   land_pair,               // beat / 2
  output logic         plane_write,
  output logic [7:0]   plane_address,
  output logic         plane_half,

  output logic [5:0]   convert_slot,
  output logic         swizzle_start,
  output logic [1:0]   swizzle_mode,
  input  logic         swizzle_ready,
  input  logic         swizzle_idle,
  output logic         expand_start,
  output logic         expand_texture,
  input  logic         expand_ready,
  input  logic         expand_idle,
  input  logic         fit_done,
  input  logic         fit_success,
  output logic         pack_start,
  output logic         pack_stencil,
  input  logic         pack_idle
);

  localparam logic [1:0] LAYOUT_P = 2'd0;
  localparam logic [1:0] LAYOUT_X = 2'd1;
  localparam logic [1:0] LAYOUT_T = 2'd2;

  localparam logic [2:0] OP_P_TO_X = 3'd0;
  localparam logic [2:0] OP_P_TO_T = 3'd1;
  localparam logic [2:0] OP_X_TO_T = 3'd2;
  localparam logic [2:0] OP_T_TO_X = 3'd3;
  localparam logic [2:0] OP_X_TO_P = 3'd4;
  localparam logic [2:0] OP_T_TO_P = 3'd5;
  localparam logic [2:0] OP_SAME = 3'd6;
  localparam logic [2:0] OP_REJECT = 3'd7;

  localparam logic [2:0] LAND_X = 3'd0;
  localparam logic [2:0] LAND_T = 3'd1;
  localparam logic [2:0] LAND_RECORD = 3'd2;
  localparam logic [2:0] LAND_STENCIL = 3'd3;
  localparam logic [2:0] LAND_PLANE = 3'd4;

  localparam logic [1:0] SWIZZLE_X_TO_T = 2'd0;
  localparam logic [1:0] SWIZZLE_T_TO_X = 2'd1;
  localparam logic [1:0] SWIZZLE_LOAD_X = 2'd2;
  localparam logic [1:0] SWIZZLE_LOAD_T = 2'd3;

  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_EXPAND = 2'd1;
  localparam logic [1:0] CLASS_SWIZZLE = 2'd2;
  localparam logic [1:0] CLASS_FIT = 2'd3;

  // CROSSINGS FROM THE AXI SIDE
  logic intake_enable_q;
  logic request_seen;
  logic load_pending;
  logic table_load;
  logic toggle_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_enable_q <= 1'b0;
    end else begin
      intake_enable_q <= intake_enable;
    end
  end

  assign toggle_clear = ~rst_n | ~axi_rst_n;
  assign load_pending = request_seen != load_acknowledge;

  always_ff @(posedge clk) begin
    if (toggle_clear) begin
      request_seen <= 1'b0;
      load_acknowledge <= 1'b0;
    end else begin
      request_seen <= load_request;
      if (table_load) begin
        load_acknowledge <= request_seen;
      end
    end
  end

  // A core reset clears the copy, so intake stays closed until a load made
  // after the reset has replaced it, even with intake_enable still set.
  logic table_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (table_load) begin
      table_valid <= 1'b1;
    end
  end

  // SURFACE TABLE COPY
  logic [255:0] table_copy;
  logic         table_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      table_copy <= '0;
    end else begin
      table_copy <= table_registers;
    end
  end

  // INTAKE
  logic        intake_allow;
  logic        intake_accepted;
  logic        allocate;
  logic [41:0] descriptor_fields;       // tag, surface, tile, destination, source
  logic [41:0] intake_data;
  logic [6:0]  in_flight;
  logic        form;

  assign descriptor_fields = {barrier_desc_data[43:32], barrier_desc_data[5:4], barrier_desc_data[31:8],
                             barrier_desc_data[3:0]};
  assign intake_accepted = barrier_desc_valid & barrier_desc_ready;
  assign intake_allow = intake_enable_q & table_valid & ~load_pending
                        & (intake_accepted ? (in_flight <= 7'd62) : (in_flight <= 7'd63));

  input_skid #(.WIDTH(42)) u_intake (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (intake_allow),
    .in_valid  (barrier_desc_valid),
    .in_ready  (barrier_desc_ready),
    .in_data   (descriptor_fields),
    .out_valid (allocate),
    .out_data  (intake_data),
    .out_pop   (allocate)
  );

  // The queue never overruns, because in_flight also counts the skid buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 7'd0;
    end else begin
      in_flight <= in_flight + {6'd0, intake_accepted} - {6'd0, form};
    end
  end

  assign busy = in_flight != 7'd0;
  assign table_load = load_pending & (in_flight == 7'd0) & ~barrier_desc_ready;

  // LANDING STATE
  logic        track_valid;
  logic [9:0]  track_head;
  logic [5:0]  track_slot;
  logic [2:0]  track_kind;
  logic        track_last;
  logic        track_pop;
  logic [2:0]  beat;
  logic        half;
  logic        beat_done;
  logic        land_take;
  logic        plane_take;
  logic        land_done;
  logic [2:0]  land_beat;

  // QUEUE ENTRIES
  logic [63:0] entry_valid;
  logic [63:0] entry_settled;
  logic [63:0] entry_youngest;           // newest valid entry of its tile
  logic [63:0] entry_has_pred;           // an older entry of the tile is in flight
  logic [63:0] entry_landed;
  logic [63:0] entry_inherited;
  logic [63:0] entry_rejected;
  logic [5:0]  entry_pred [64];
  logic [1:0]  entry_source [64];
  logic [1:0]  entry_dest [64];
  logic [2:0]  entry_op [64];
  logic [25:0] entry_key [64];           // surface, tile
  logic [11:0] entry_tag [64];
  logic [63:0] entry_clk;
  logic [5:0]  tail;

  // SETTLE STAGE
  logic        new_valid;
  logic [5:0]  new_index;
  logic [25:0] new_key;
  logic [63:0] match;
  logic        match_any;
  logic [5:0]  match_index;
  logic [5:0]  form_slot;
  logic        form_pass_valid;
  logic [1:0]  form_pass_layout;
  logic        pred_forming;
  logic [63:0] form_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      tail <= 6'd0;
    end else begin
      new_valid <= allocate;
      if (allocate) begin
        tail <= tail + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      new_index <= tail;
      new_key <= intake_data[29:4];
    end
  end

  always_comb begin
    match_index = 6'd0;
    for (int entry = 0; entry < 64; entry++) begin
      match[entry] = entry_valid[entry] & entry_youngest[entry] & (entry_key[entry] == new_key);
      if (match[entry]) begin
        match_index = match_index | entry[5:0];
      end
    end
  end

  assign match_any = new_valid & (|match);
  assign pred_forming = |(match & form_select);

  // READ ENGINE STATE
  localparam logic [1:0] READ_WAIT = 2'd0;
  localparam logic [1:0] READ_DECIDE = 2'd1;
  localparam logic [1:0] READ_FIRST = 2'd2;
  localparam logic [1:0] READ_SECOND = 2'd3;

  logic [1:0]  read_state;
  logic [5:0]  read_pointer;
  logic        read_fetch;
  logic [2:0]  read_op;
  logic        read_op_write;
  logic        read_advance;
  logic        read_skip;

  // FETCH PORT
  // The read engine and the convert engine share one read port of the queue.
  logic        convert_fetch;
  logic [5:0]  fetch_index;
  logic [1:0]  fetch_source;
  logic [1:0]  fetch_dest;
  logic [25:0] fetch_key;
  logic [11:0] fetch_tag;
  logic [2:0]  fetch_op;
  logic        fetch_rejected;
  logic        fetch_inherited;

  assign fetch_index = read_fetch ? read_pointer : convert_slot;

  always_ff @(posedge clk) begin
    if (read_fetch | convert_fetch) begin
      fetch_source <= entry_source[fetch_index];
      fetch_dest <= entry_dest[fetch_index];
      fetch_key <= entry_key[fetch_index];
      fetch_tag <= entry_tag[fetch_index];
      fetch_op <= entry_op[fetch_index];
      fetch_rejected <= entry_rejected[fetch_index];
      fetch_inherited <= entry_inherited[fetch_index];
    end
  end

  // ENTRY UPDATE
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic allocate_here;
    logic release_here;
    logic settle_here;

    assign allocate_here = allocate & (tail == entry[5:0]);
    assign settle_here = new_valid & (new_index == entry[5:0]);
    assign form_select[entry] = form & (form_slot == entry[5:0]);
    assign release_here = form & entry_has_pred[entry] & (entry_pred[entry] == form_slot);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [25:0] key;
    logic [11:0] tag;
    logic        rejected;

    always_ff @(posedge entry_clk[entry]) begin
      key <= intake_data[29:4];
      tag <= intake_data[41:30];
      rejected <= (intake_data[1:0] == 2'd3) | (intake_data[3:2] == 2'd3);
    end

    assign entry_key[entry] = key;
    assign entry_tag[entry] = tag;
    assign entry_rejected[entry] = rejected;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_settled[entry] <= 1'b0;
        entry_youngest[entry] <= 1'b0;
        entry_has_pred[entry] <= 1'b0;
        entry_landed[entry] <= 1'b0;
        entry_inherited[entry] <= 1'b0;
      end else begin
        if (allocate_here) begin
          entry_valid[entry] <= 1'b1;
          entry_settled[entry] <= 1'b0;
          entry_youngest[entry] <= 1'b0;
          entry_has_pred[entry] <= 1'b0;
          entry_landed[entry] <= 1'b0;
          entry_inherited[entry] <= 1'b0;
        end

        if (settle_here) begin
          entry_settled[entry] <= 1'b1;
          entry_youngest[entry] <= 1'b1;
          entry_has_pred[entry] <= match_any & ~pred_forming;
          entry_inherited[entry] <= match_any & pred_forming & form_pass_valid;
        end else if (match_any & (match_index == entry[5:0])) begin
          entry_youngest[entry] <= 1'b0;
        end

        if (release_here) begin
          entry_has_pred[entry] <= 1'b0;
          if (form_pass_valid) begin
            entry_inherited[entry] <= 1'b1;
          end
        end

        if (form_select[entry]) begin
          entry_valid[entry] <= 1'b0;
          entry_youngest[entry] <= 1'b0;
        end

        if ((read_op_write & (read_pointer == entry[5:0]) & read_skip)
            | (land_done & (land_slot == entry[5:0]))) begin
          entry_landed[entry] <= 1'b1;
        end
      end
    end

    // A rejected entry reports its own source, so an inherited layout is kept
    // in its destination field, which it never uses.
    always_ff @(posedge clk) begin
      if (allocate_here) begin
        entry_source[entry] <= intake_data[1:0];
        entry_dest[entry] <= intake_data[3:2];
      end else if ((release_here | (settle_here & match_any & pred_forming)) & form_pass_valid) begin
        if (entry_rejected[entry]) begin
          entry_dest[entry] <= form_pass_layout;
        end else begin
          entry_source[entry] <= form_pass_layout;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (settle_here) begin
        entry_pred[entry] <= match_index;
      end
    end

    always_ff @(posedge clk) begin
      if (read_op_write & (read_pointer == entry[5:0])) begin
        entry_op[entry] <= read_op;
      end
    end
  end

  // READ ENGINE
  logic [32:0] read_depth_base;
  logic [32:0] read_stencil_base;
  logic        read_ready_here;
  logic        read_ready_q;
  logic        read_two_requests;
  logic [2:0]  read_first_kind;
  logic [2:0]  read_second_kind;
  logic        read_first_depth;           // first request covers the whole depth slot
  logic        track_push;
  logic [9:0]  track_push_data;
  logic        track_space;
  logic [2:0]  decided_op;
  logic [6:0]  read_waiting;              // allocated entries with no read issued

  // With all 64 entries allocated and read, the pointer comes round to the
  // oldest entry, which is still valid. The count of entries still to read
  // keeps the engine from reading it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 7'd0;
    end else begin
      read_waiting <= read_waiting + {6'd0, allocate} - {6'd0, read_advance};
    end
  end

  // The ready bit is registered to keep the queue's 64:1 muxes out of the fetch
  // path. A waiting entry's bit only rises, so a copy one cycle old is safe. It
  // is cleared whenever the pointer moves.
  assign read_ready_here = (read_waiting != 7'd0) & entry_valid[read_pointer] & entry_settled[read_pointer]
                           & ~entry_has_pred[read_pointer];
  assign read_fetch = (read_state == READ_WAIT) & read_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= read_ready_here & ~read_advance & ~read_fetch;
    end
  end

  always_comb begin
    if (fetch_rejected) begin
      decided_op = OP_REJECT;
    end else if (fetch_source == fetch_dest) begin
      decided_op = OP_SAME;
    end else begin
      case ({fetch_source, fetch_dest})
        {LAYOUT_P, LAYOUT_X}: decided_op = OP_P_TO_X;
        {LAYOUT_P, LAYOUT_T}: decided_op = OP_P_TO_T;
        {LAYOUT_X, LAYOUT_T}: decided_op = OP_X_TO_T;
        {LAYOUT_T, LAYOUT_X}: decided_op = OP_T_TO_X;
        {LAYOUT_X, LAYOUT_P}: decided_op = OP_X_TO_P;
        default: decided_op = OP_T_TO_P;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_DECIDE) begin
      read_op <= decided_op;
      read_depth_base <= {1'b0, table_copy[64*fetch_key[25:24] +: 32]} + {9'd0, fetch_key[23:0]};
      read_stencil_base <= {1'b0, table_copy[64*fetch_key[25:24] + 32 +: 32]} + {9'd0, fetch_key[23:0]};
    end
  end

  assign read_skip = (read_op == OP_SAME) | (read_op == OP_REJECT);
  assign read_two_requests = (read_op == OP_P_TO_X) | (read_op == OP_T_TO_X);
  assign read_first_depth = (read_op != OP_P_TO_X) & (read_op != OP_P_TO_T);

  always_comb begin
    case (read_op)
      OP_P_TO_X, OP_P_TO_T: read_first_kind = LAND_RECORD;
      OP_X_TO_T, OP_X_TO_P: read_first_kind = LAND_X;
      default: read_first_kind = LAND_T;
    endcase
  end

  assign read_second_kind = (read_op == OP_P_TO_X) ? LAND_STENCIL : LAND_PLANE;

  always_comb begin
    read_request_push = 1'b0;
    read_request_data = {3'd1, read_stencil_base, 3'd0};
    track_push = 1'b0;
    track_push_data = {read_pointer, read_second_kind, 1'b1};
    read_op_write = 1'b0;
    read_advance = 1'b0;
    case (read_state)
      READ_FIRST: begin
        if (read_skip) begin
          read_op_write = 1'b1;
          read_advance = 1'b1;
        end else if (read_request_space & track_space) begin
          read_request_push = 1'b1;
          track_push = 1'b1;
          read_op_write = 1'b1;
          read_advance = ~read_two_requests;
          track_push_data = {read_pointer, read_first_kind, ~read_two_requests};
          if (read_first_depth) begin
            read_request_data = {3'd7, read_depth_base, 3'd0};
          end else begin
            read_request_data = {3'd1, read_depth_base, 3'd0};
          end
        end
      end
      READ_SECOND: begin
        if (read_request_space & track_space) begin
          read_request_push = 1'b1;
          track_push = 1'b1;
          read_advance = 1'b1;
          read_request_data = {3'd1, 2'd0, read_stencil_base, 1'b0};
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_WAIT;
      read_pointer <= 6'd0;
    end else begin
      case (read_state)
        READ_WAIT: begin
          if (read_fetch) begin
            read_state <= READ_DECIDE;
          end
        end
        READ_DECIDE: begin
          read_state <= READ_FIRST;
        end
        READ_FIRST: begin
          if (read_advance) begin
            read_state <= READ_WAIT;
          end else if (read_request_push) begin
            read_state <= READ_SECOND;
          end
        end
        default: begin
          if (read_advance) begin
            read_state <= READ_WAIT;
          end
        end
      endcase
      if (read_advance) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // LANDING

  small_fifo #(.WIDTH(10), .DEPTH(TRACKS)) u_track (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset_pin_n (reset_pin_n),
    .scan_en   (scan_en),
    .push      (track_push),
    .push_data (track_push_data),
    .pop       (track_pop),
    .head_data (track_head),
    .not_empty (track_valid),
    .not_full  (track_space)
  );

  assign track_slot = track_head[9:4];
  assign track_kind = track_head[3:1];
  assign track_last = track_head[0];

  // A plane-store beat takes two cycles, one 128-bit word each.
  assign plane_take = return_valid & track_valid & (track_kind == LAND_PLANE);
  assign land_take = return_valid & track_valid & (track_kind != LAND_PLANE);
  assign return_pop = land_take | (plane_take & half);

  assign beat_done = (track_kind == LAND_X) | (track_kind == LAND_T) ? (beat == 3'd7) : (beat == 3'd1);
  assign track_pop = return_pop & beat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
      half <= 1'b0;
    end else begin
      if (plane_take) begin
        half <= ~half;
      end
      if (track_pop) begin
        beat <= 3'd0;
      end else if (return_pop) begin
        beat <= beat + 3'd1;
      end
    end
  end

  // LANDING REGISTERS
  // The landing acts one cycle after its pop, from these registers and the
  // word register in the L2 port. The two writes are the converters' busy
  // inputs, and the converters sit across the die from the track queue, so
  // those inputs must come straight from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_hold <= 1'b0;
      pair_write <= 1'b0;
      plane_write <= 1'b0;
      land_done <= 1'b0;
    end else begin
      pair_hold <= land_take & ~beat[0];
      pair_write <= land_take & beat[0];
      plane_write <= plane_take;
      land_done <= track_pop & track_last;
    end
  end

  always_ff @(posedge clk) begin
    land_kind <= track_kind[1:0];
    land_slot <= track_slot;
    land_beat <= beat;
    plane_half <= half;
  end

  assign land_pair = land_beat[2:1];
  assign plane_address = {land_slot, land_beat[0], plane_half};

  // CONVERT ENGINE
  localparam logic [2:0] CONVERT_WAIT = 3'd0;
  localparam logic [2:0] CONVERT_ADDRESS = 3'd1;
  localparam logic [2:0] CONVERT_DISPATCH = 3'd2;
  localparam logic [2:0] CONVERT_STENCIL = 3'd3;
  localparam logic [2:0] CONVERT_FIT = 3'd4;
  localparam logic [2:0] CONVERT_RESULT = 3'd5;
  localparam logic [2:0] CONVERT_FIT_STENCIL = 3'd6;

  logic [2:0]  convert_state;
  logic [2:0]  convert_op;
  logic [1:0]  convert_class;
  logic [1:0]  last_class;
  logic [32:0] convert_depth_base;
  logic [32:0] convert_stencil_base;
  logic [11:0] convert_tag;
  logic [1:0]  convert_source;
  logic [1:0]  convert_dest;
  logic        convert_rejected;
  logic        convert_inherited;
  logic        convert_advance;
  logic        convert_ready_q;
  logic        fit_passed;
  logic        all_idle;
  logic        class_free;
  logic        pending_push;
  logic [25:0] pending_push_data;
  logic        pending_space;
  logic [1:0]  pending_status;
  logic [1:0]  pending_layout;
  logic        pending_event;
  logic        pending_pass_valid;
  logic [1:0]  pending_pass_layout;

  assign convert_fetch = (convert_state == CONVERT_WAIT) & ~read_fetch & convert_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_ready_q <= 1'b0;
    end else begin
      convert_ready_q <= entry_valid[convert_slot] & entry_landed[convert_slot]
                         & ~convert_advance & ~convert_fetch;
    end
  end
  assign all_idle = swizzle_idle & expand_idle & pack_idle;

  always_comb begin
    case (convert_op)
      OP_P_TO_X, OP_P_TO_T: convert_class = CLASS_EXPAND;
      OP_X_TO_T, OP_T_TO_X: convert_class = CLASS_SWIZZLE;
      OP_X_TO_P, OP_T_TO_P: convert_class = CLASS_FIT;
      default: convert_class = CLASS_NONE;
    endcase
  end

  // A converter may take the next tile while it still drains the last one, but
  // a change of converter waits until every converter is idle, so write beats
  // stay in descriptor order.
  assign class_free = all_idle | (convert_class == last_class);

  always_ff @(posedge clk) begin
    if (convert_state == CONVERT_ADDRESS) begin
      convert_op <= fetch_op;
      convert_tag <= fetch_tag;
      convert_source <= fetch_source;
      convert_dest <= fetch_dest;
      convert_rejected <= fetch_rejected;
      convert_inherited <= fetch_inherited;
      convert_depth_base <= {1'b0, table_copy[64*fetch_key[25:24] +: 32]} + {9'd0, fetch_key[23:0]};
      convert_stencil_base <= {1'b0, table_copy[64*fetch_key[25:24] + 32 +: 32]} + {9'd0, fetch_key[23:0]};
    end
  end

  always_comb begin
    write_request_push = 1'b0;
    write_request_data = {3'd7, convert_depth_base, 3'd0};
    swizzle_start = 1'b0;
    swizzle_mode = SWIZZLE_X_TO_T;
    expand_start = 1'b0;
    expand_texture = convert_op == OP_P_TO_T;
    pack_start = 1'b0;
    pack_stencil = convert_op == OP_X_TO_P;
    pending_push = 1'b0;
    pending_status = 2'd0;
    pending_layout = convert_dest;
    pending_event = 1'b1;
    pending_pass_valid = 1'b1;
    convert_advance = 1'b0;
    case (convert_state)
      CONVERT_DISPATCH: begin
        case (convert_class)
          CLASS_NONE: begin
            pending_event = 1'b0;
            if (convert_op == OP_REJECT) begin
              pending_status = 2'd3;
              pending_layout = convert_source;
            end else begin
              pending_status = 2'd1;
              pending_layout = convert_source;
            end
            if (pending_space) begin
              pending_push = 1'b1;
              convert_advance = 1'b1;
            end
          end
          CLASS_EXPAND: begin
            if (class_free & expand_ready & write_request_space & pending_space) begin
              write_request_push = 1'b1;
              expand_start = 1'b1;
              pending_push = 1'b1;
              convert_advance = 1'b1;
            end
          end
          CLASS_SWIZZLE: begin
            swizzle_mode = (convert_op == OP_X_TO_T) ? SWIZZLE_X_TO_T : SWIZZLE_T_TO_X;
            if (class_free & swizzle_ready & write_request_space & pending_space) begin
              write_request_push = 1'b1;
              swizzle_start = 1'b1;
              pending_push = 1'b1;
              convert_advance = convert_op == OP_T_TO_X;
            end
          end
          default: begin
            swizzle_mode = (convert_op == OP_X_TO_P) ? SWIZZLE_LOAD_X : SWIZZLE_LOAD_T;
            swizzle_start = all_idle;
          end
        endcase
      end
      CONVERT_STENCIL: begin
        write_request_data = {3'd1, 2'd0, convert_stencil_base, 1'b0};
        if (write_request_space) begin
          write_request_push = 1'b1;
          convert_advance = 1'b1;
        end
      end
      CONVERT_RESULT: begin
        pending_layout = LAYOUT_P;
        write_request_data = {3'd1, convert_depth_base, 3'd0};
        if (!fit_passed) begin
          pending_status = 2'd2;
          pending_layout = convert_source;
          pending_event = 1'b0;
          if (pending_space) begin
            pending_push = 1'b1;
            convert_advance = 1'b1;
          end
        end else if (write_request_space & pending_space) begin
          write_request_push = 1'b1;
          pending_push = 1'b1;
          pack_start = convert_op == OP_T_TO_P;
          convert_advance = convert_op == OP_T_TO_P;
        end
      end
      CONVERT_FIT_STENCIL: begin
        write_request_data = {3'd1, 2'd0, convert_stencil_base, 1'b0};
        if (write_request_space) begin
          write_request_push = 1'b1;
          pack_start = 1'b1;
          convert_advance = 1'b1;
        end
      end
      default: begin
      end
    endcase
    if (convert_rejected) begin
      pending_pass_valid = convert_inherited;
      pending_pass_layout = convert_dest;
    end else begin
      pending_pass_layout = pending_layout;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_state <= CONVERT_WAIT;
      convert_slot <= 6'd0;
      last_class <= CLASS_NONE;
      fit_passed <= 1'b0;
    end else begin
      case (convert_state)
        CONVERT_WAIT: begin
          if (convert_fetch) begin
            convert_state <= CONVERT_ADDRESS;
          end
        end
        CONVERT_ADDRESS: begin
          convert_state <= CONVERT_DISPATCH;
        end
        CONVERT_DISPATCH: begin
          if (convert_advance) begin
            convert_state <= CONVERT_WAIT;
          end else if (swizzle_start & (convert_class == CLASS_FIT)) begin
            convert_state <= CONVERT_FIT;
          end else if (swizzle_start) begin
            convert_state <= CONVERT_STENCIL;
          end
          if (swizzle_start | expand_start) begin
            last_class <= convert_class;
          end
        end
        CONVERT_STENCIL: begin
          if (convert_advance) begin
            convert_state <= CONVERT_WAIT;
          end
        end
        CONVERT_FIT: begin
          if (fit_done) begin
            fit_passed <= fit_success;
            convert_state <= CONVERT_RESULT;
          end
        end
        CONVERT_RESULT: begin
          if (convert_advance) begin
            convert_state <= CONVERT_WAIT;
          end else if (pending_push) begin
            convert_state <= CONVERT_FIT_STENCIL;
          end
        end
        default: begin
          if (convert_advance) begin
            convert_state <= CONVERT_WAIT;
          end
        end
      endcase
      if (convert_advance) begin
        convert_slot <= convert_slot + 6'd1;
      end
    end
  end

  assign pending_push_data = {convert_slot, convert_tag, pending_status, pending_layout, pending_event,
                              pending_pass_valid, pending_pass_layout};

  // COMPLETION
  logic        pending_valid;
  logic [25:0] pending_head;
  logic        pending_head_event;
  logic [3:0]  written;                  // descriptors whose last beat has transferred
  logic        done_space;
  logic [15:0] done_head;
  logic        done_valid;
  logic        done_pop;
  logic        form_q;
  logic        form_failed_q;

  small_fifo #(.WIDTH(26), .DEPTH(8)) u_pending (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset_pin_n (reset_pin_n),
    .scan_en   (scan_en),
    .push      (pending_push),
    .push_data (pending_push_data),
    .pop       (form),
    .head_data (pending_head),
    .not_empty (pending_valid),
    .not_full  (pending_space)
  );

  assign pending_head_event = pending_head[3];
  assign form = pending_valid & done_space & (~pending_head_event | (written != 4'd0));
  assign form_slot = pending_head[25:20];
  assign form_pass_valid = pending_head[2];
  assign form_pass_layout = pending_head[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 4'd0;
      form_q <= 1'b0;
      form_failed_q <= 1'b0;
      tiles_done <= 32'd0;
      fits_failed <= 32'd0;
    end else begin
      written <= written + {3'd0, descriptor_written} - {3'd0, form & pending_head_event};
      form_q <= form;
      form_failed_q <= form & (pending_head[7:6] == 2'd2);
      if (form_q) begin
        tiles_done <= tiles_done + 32'd1;
      end
      if (form_failed_q) begin
        fits_failed <= fits_failed + 32'd1;
      end
    end
  end

  // completion word: status, layout, tag
  small_fifo #(.WIDTH(16), .DEPTH(2)) u_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset_pin_n (reset_pin_n),
    .scan_en   (scan_en),
    .push      (form),
    .push_data ({pending_head[7:6], pending_head[5:4], pending_head[19:8]}),
    .pop       (done_pop),
    .head_data (done_head),
    .not_empty (done_valid),
    .not_full  (done_space)
  );

  output_stage #(.WIDTH(16)) u_done_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .out_valid    (barrier_done_valid),
    .out_ready    (barrier_done_ready),
    .out_data     (barrier_done_data),
    .source_valid (done_valid),
    .source_data  (done_head),
    .source_pop   (done_pop)
  );

endmodule
