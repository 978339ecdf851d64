module l2_slice_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  int           request_ready_percent,
  input  int           write_ready_percent,
  input  int           read_gap_percent,
  input  int           latency_min,
  input  int           latency_max,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_data,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_strb,
  output int           failures,
  output int           reads_outstanding,
  output int           writes_outstanding
);

  localparam int SECTORS = 65536;
  localparam int RETURN_DEPTH = 4096;
  localparam int WRITE_DEPTH = 1024;

  logic [255:0] memory [0:SECTORS-1];
  logic [255:0] expected [0:SECTORS-1];

  // READ RETURN QUEUE
  logic [255:0] return_data [0:RETURN_DEPTH-1];
  longint       return_due [0:RETURN_DEPTH-1];
  int           return_head;
  int           return_count;
  longint       last_due;

  // WRITE REQUESTS AWAITING BEATS
  int           write_sector [0:WRITE_DEPTH-1];
  int           write_left [0:WRITE_DEPTH-1];
  int           write_head;
  int           write_count;

  longint       cycle;
  logic         low_before;

  initial begin
    failures = 0;
    cycle = 0;
    low_before = 1'b0;
    req_ready = 1'b0;
    wr_ready = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    drop_outstanding();
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL l2: %s (cycle %0d)", message, cycle);
    failures++;
  endfunction

  function automatic void drop_outstanding();
    return_head = 0;
    return_count = 0;
    last_due = 0;
    write_head = 0;
    write_count = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // MEMORY IMAGES
  task automatic clear_memory();
    for (int sector = 0; sector < SECTORS; sector++) begin
      memory[sector] = '0;
    end
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load(input string path);
    clear_memory();
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $readmemh(path, memory);
  endtask

  task automatic compare(input string path, output int differing);
    int shown;
    differing = 0;
    shown = 0;
    for (int sector = 0; sector < SECTORS; sector++) begin
      expected[sector] = '0;
    end
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      differing = 1;
      return;
    end
    $readmemh(path, expected);
    for (int sector = 0; sector < SECTORS; sector++) begin
      if (memory[sector] !== expected[sector]) begin
        differing++;
        if (shown < 6) begin
          fail($sformatf("sector %04h holds %064h, expected %064h", sector, memory[sector], expected[sector]));
          shown++;
        end
      end
    end
    if (differing > shown) begin
      fail($sformatf("%0d sectors differ from %s in all", differing, path));
    end
  endtask

  // PORTS
  always @(posedge clk) begin
    logic low_now;
    low_now = !rst_n;

    // read beat taken
    if (rd_valid && rd_ready) begin
      return_head = (return_head + 1) % RETURN_DEPTH;
      return_count--;
    end

    // write beat taken
    if (armed && wr_valid && write_count == 0) begin
      fail("write beat offered before its request");
    end
    if (armed && wr_valid && wr_strb !== 32'hFFFF_FFFF) begin
      fail($sformatf("write strobes %08h with a beat", wr_strb));
    end
    if (armed && !wr_valid && wr_strb !== 32'h0) begin
      fail($sformatf("write strobes %08h with no beat", wr_strb));
    end
    if (wr_valid && wr_ready && write_count > 0) begin
      int sector;
      sector = write_sector[write_head];
      memory[sector] = wr_data;
      write_sector[write_head] = sector + 1;
      write_left[write_head]--;
      if (write_left[write_head] == 0) begin
        write_head = (write_head + 1) % WRITE_DEPTH;
        write_count--;
      end
    end

    // request taken
    if (req_valid && req_ready) begin
      bit     write;
      int     beats;
      longint sector;
      write = req_data[39];
      beats = int'(req_data[38:36]) + 1;
      sector = longint'(req_data[35:0]);
      if (beats != 2 && beats != 8) begin
        fail($sformatf("request of %0d beats at sector %09h", beats, sector));
      end else if (sector + beats > SECTORS) begin
        fail($sformatf("request of %0d beats at sector %09h, outside the window", beats, sector));
      end else begin
        for (int k = 0; k < write_count; k++) begin
          int slot;
          slot = (write_head + k) % WRITE_DEPTH;
          if (sector < write_sector[slot] + write_left[slot] && sector + beats > write_sector[slot]) begin
            fail($sformatf("request of %0d beats at sector %05h while a write to sector %05h is in flight",
                           beats, sector, write_sector[slot]));
          end
        end
        if (write) begin
          int slot;
          slot = (write_head + write_count) % WRITE_DEPTH;
          write_sector[slot] = int'(sector);
          write_left[slot] = beats;
          write_count++;
        end else begin
          longint due;
          due = cycle + longint'($urandom_range(latency_max, latency_min));
          if (due < last_due) begin
            due = last_due;
          end
          for (int beat = 0; beat < beats; beat++) begin
            int slot;
            slot = (return_head + return_count) % RETURN_DEPTH;
            return_data[slot] = memory[int'(sector) + beat];
            return_due[slot] = due + beat;
            return_count++;
          end
          last_due = due + beats - 1;
        end
      end
    end

    // next cycle
    if (low_now) begin
      drop_outstanding();
    end
    if (low_now || low_before) begin
      req_ready <= 1'b0;
      wr_ready <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      req_ready <= chance(request_ready_percent);
      wr_ready <= chance(write_ready_percent);
      if (return_count > 0 && return_due[return_head] <= cycle + 1 &&
          ((rd_valid && !rd_ready) || !chance(read_gap_percent))) begin
        rd_valid <= 1'b1;
        rd_data <= return_data[return_head];
      end else begin
        rd_valid <= 1'b0;
        rd_data <= {8{$urandom}};
      end
    end
    reads_outstanding = return_count;
    writes_outstanding = write_count;
    low_before <= low_now;
    cycle++;
  end

endmodule
