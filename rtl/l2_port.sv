// L2 request arbiter, read return buffer and write-beat path.
module l2_port #(
  parameter int BEATS = 8                          // write-beat buffer entries
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_pin_n,             // checks only
  input  logic         scan_en,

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

  input  logic         read_request_push,
  input  logic [38:0]  read_request_data,        // beats - 1, sector address
  output logic         read_request_space,
  input  logic         write_request_push,
  input  logic [38:0]  write_request_data,
  output logic         write_request_space,

  output logic         return_valid,
  input  logic         return_pop,
  output logic [255:0] return_word,              // head word of the cycle before

  input  logic [2:0]   beat_push,                // swizzle, expand, pack
  input  logic [767:0] beat_data,
  input  logic [2:0]   beat_burst_last,
  input  logic [2:0]   beat_descriptor_last,
  input  logic [2:0]   beat_reserve,
  output logic [3:0]   beat_credits,
  output logic         descriptor_written
);

  // REQUEST QUEUES
  logic        read_queue_valid;
  logic [38:0] read_queue_head;
  logic        read_queue_pop;
  logic        write_queue_valid;
  logic [38:0] write_queue_head;
  logic        write_queue_pop;

  small_fifo #(.WIDTH(39), .DEPTH(2)) u_read_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset_pin_n (reset_pin_n),
    .scan_en   (scan_en),
    .push      (read_request_push),
    .push_data (read_request_data),
    .pop       (read_queue_pop),
    .head_data (read_queue_head),
    .not_empty (read_queue_valid),
    .not_full  (read_request_space)
  );

  small_fifo #(.WIDTH(39), .DEPTH(4)) u_write_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset_pin_n (reset_pin_n),
    .scan_en   (scan_en),
    .push      (write_request_push),
    .push_data (write_request_data),
    .pop       (write_queue_pop),
    .head_data (write_queue_head),
    .not_empty (write_queue_valid),
    .not_full  (write_request_space)
  );

  // REQUEST ARBITER
  logic        prefer_write;
  logic        choose_write;
  logic        request_pop;
  logic        request_transfer;
  logic [39:0] request_next;

  assign choose_write = write_queue_valid & (prefer_write | ~read_queue_valid);
  assign request_next = choose_write ? {1'b1, write_queue_head} : {1'b0, read_queue_head};
  assign read_queue_pop = request_pop & ~choose_write;
  assign write_queue_pop = request_pop & choose_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_write <= 1'b0;
    end else if (request_pop) begin
      prefer_write <= ~choose_write;
    end
  end

  output_stage #(.WIDTH(40)) u_request_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .out_valid    (l2_req_valid),
    .out_ready    (l2_req_ready),
    .out_data     (l2_req_data),
    .source_valid (read_queue_valid | write_queue_valid),
    .source_data  (request_next),
    .source_pop   (request_pop)
  );

  // READ RETURN
  logic [255:0] return_head;
  logic         word_clk;

  input_skid #(.WIDTH(256)) u_return (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (1'b1),
    .in_valid  (l2_rd_valid),
    .in_ready  (l2_rd_ready),
    .in_data   (l2_rd_data),
    .out_valid (return_valid),
    .out_data  (return_head),
    .out_pop   (return_pop)
  );

  // The landing writes a popped word one cycle after its pop, so the head is
  // registered for it here, beside the return buffer.
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    return_word <= return_head;
  end

  // WRITE BEATS
  // Only one converter pushes at a time, so the beat mux is an AND-OR.
  logic         push;
  logic [257:0] push_word;
  logic [257:0] beat_head;
  logic         beat_valid;
  logic         beat_space;
  logic         beat_pop;
  logic [3:0]   granted;                         // write requests sent ahead of their beats
  logic         write_transfer;
  logic [256:0] write_word;
  logic         burst_end;
  logic [3:0]   credit_base;

  always_comb begin
    push_word = '0;
    for (int source = 0; source < 3; source++) begin
      push_word |= {258{beat_push[source]}}
                   & {beat_descriptor_last[source], beat_burst_last[source], beat_data[256*source +: 256]};
    end
  end

  assign push = |beat_push;

  small_fifo #(.WIDTH(258), .DEPTH(BEATS)) u_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset_pin_n (reset_pin_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_word),
    .pop       (beat_pop),
    .head_data (beat_head),
    .not_empty (beat_valid),
    .not_full  (beat_space)
  );

  // A beat leaves only after its write request has transferred.
  output_stage #(.WIDTH(257)) u_write_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .out_valid    (l2_wr_valid),
    .out_ready    (l2_wr_ready),
    .out_data     (write_word),
    .source_valid (beat_valid & (granted != 4'd0)),
    .source_data  ({beat_head[257], beat_head[255:0]}),
    .source_pop   (beat_pop)
  );

  assign request_transfer = l2_req_valid & l2_req_ready;
  assign write_transfer = l2_wr_valid & l2_wr_ready;
  assign l2_wr_data = write_word[255:0];
  assign l2_wr_strb = {32{l2_wr_valid}};
  assign burst_end = beat_pop & beat_head[256];

  // The pop follows l2_wr_ready, so it only selects the final increment.
  assign credit_base = beat_credits - {1'b0, beat_reserve};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 4'd0;
      beat_credits <= BEATS[3:0];
      descriptor_written <= 1'b0;
    end else begin
      granted <= granted + {3'd0, request_transfer & l2_req_data[39]} - {3'd0, burst_end};
      beat_credits <= beat_pop ? credit_base + 4'd1 : credit_base;
      descriptor_written <= write_transfer & write_word[256];
    end
  end

  // Credits keep the beat buffer from overflowing.
  always_ff @(posedge clk) begin
    if (rst_n & reset_pin_n & push) begin
      assert (beat_space | beat_pop);
    end
  end

endmodule
