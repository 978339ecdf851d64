`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_EDGES = 4;   // rst_n minimum, clk edges sampled low
  localparam int AXI_RESET_EDGES = 2;    // axi_resetn minimum, axi_clk edges sampled low
  localparam int IDLE_CYCLES = 300;      // clk cycles checked after the core reset with every valid low
  localparam int WATCHDOG_NS = 5000;

  // GROUPS
  localparam int L2_CONTROL = 0;
  localparam int BARRIER_CONTROL = 1;
  localparam int PASS_THROUGH = 2;
  localparam int SCAN = 3;
  localparam int AXI_CONTROL = 4;
  localparam int PAYLOAD = 5;
  localparam int GROUPS = 6;

  string group_name [GROUPS] = '{
    "L2 request, read and write control",
    "barrier descriptor and completion control",
    "pass-through stage",
    "scan_out in func",
    "AXI4-Lite handshakes and responses",
    "data outputs while their valid is high"
  };
  int    group_samples [GROUPS];
  int    group_unknown [GROUPS];
  string group_first [GROUPS];

  // CLOCKS AND RESETS
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_resetn;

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

  depth_convert dut (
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

  // CLOCKS
  // Both clocks are set in one time step, so axi_clk edges fall exactly on clk edges with no delta between them.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      axi_clk = !axi_clk;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  // CHECKS
  int  phase;
  bit  core_checking;
  bit  axi_checking;
  int  core_cycle;                       // clk cycles since edge B of rst_n
  int  axi_cycle;                        // axi_clk cycles since edge B of axi_resetn

  function automatic void check_known(input int group, input string name, input bit unknown,
                                      input string value, input string when);
    group_samples[group]++;
    if (unknown) begin
      if (group_unknown[group] == 0) begin
        group_first[group] = $sformatf("%s = %s at %s", name, value, when);
      end
      group_unknown[group]++;
      if (group_unknown[group] <= 5) begin
        $display("UNKNOWN %s = %s at %s", name, value, when);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_checking) begin
      string when;
      when = $sformatf("clk cycle %0d after edge B of rst_n (%0.1f ns)", core_cycle, $realtime);

      check_known(L2_CONTROL, "l2_req_valid", $isunknown(l2_req_valid), $sformatf("%b", l2_req_valid), when);
      check_known(L2_CONTROL, "l2_rd_ready", $isunknown(l2_rd_ready), $sformatf("%b", l2_rd_ready), when);
      check_known(L2_CONTROL, "l2_wr_valid", $isunknown(l2_wr_valid), $sformatf("%b", l2_wr_valid), when);
      check_known(L2_CONTROL, "l2_wr_strb", $isunknown(l2_wr_strb), $sformatf("%h", l2_wr_strb), when);

      check_known(BARRIER_CONTROL, "barrier_desc_ready", $isunknown(barrier_desc_ready),
                  $sformatf("%b", barrier_desc_ready), when);
      check_known(BARRIER_CONTROL, "barrier_done_valid", $isunknown(barrier_done_valid),
                  $sformatf("%b", barrier_done_valid), when);

      check_known(PASS_THROUGH, "pass_out_ctrl", $isunknown(pass_out_ctrl), $sformatf("%h", pass_out_ctrl), when);
      check_known(PASS_THROUGH, "pass_out_data", $isunknown(pass_out_data), $sformatf("%h", pass_out_data), when);

      check_known(SCAN, "scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), when);

      if (l2_req_valid === 1'b1) begin
        check_known(PAYLOAD, "l2_req_data", $isunknown(l2_req_data), $sformatf("%h", l2_req_data), when);
      end
      if (l2_wr_valid === 1'b1) begin
        check_known(PAYLOAD, "l2_wr_data", $isunknown(l2_wr_data), $sformatf("%h", l2_wr_data), when);
      end
      if (barrier_done_valid === 1'b1) begin
        check_known(PAYLOAD, "barrier_done_data", $isunknown(barrier_done_data),
                    $sformatf("%h", barrier_done_data), when);
      end
      core_cycle++;
    end
  end

  always @(negedge axi_clk) begin
    if (axi_checking) begin
      string when;
      when = $sformatf("axi_clk cycle %0d after edge B of axi_resetn (%0.1f ns)", axi_cycle, $realtime);

      check_known(AXI_CONTROL, "s_axi_awready", $isunknown(s_axi_awready), $sformatf("%b", s_axi_awready), when);
      check_known(AXI_CONTROL, "s_axi_wready", $isunknown(s_axi_wready), $sformatf("%b", s_axi_wready), when);
      check_known(AXI_CONTROL, "s_axi_bvalid", $isunknown(s_axi_bvalid), $sformatf("%b", s_axi_bvalid), when);
      check_known(AXI_CONTROL, "s_axi_bresp", $isunknown(s_axi_bresp), $sformatf("%b", s_axi_bresp), when);
      check_known(AXI_CONTROL, "s_axi_arready", $isunknown(s_axi_arready), $sformatf("%b", s_axi_arready), when);
      check_known(AXI_CONTROL, "s_axi_rvalid", $isunknown(s_axi_rvalid), $sformatf("%b", s_axi_rvalid), when);
      check_known(AXI_CONTROL, "s_axi_rresp", $isunknown(s_axi_rresp), $sformatf("%b", s_axi_rresp), when);

      if (s_axi_rvalid === 1'b1) begin
        check_known(PAYLOAD, "s_axi_rdata", $isunknown(s_axi_rdata), $sformatf("%h", s_axi_rdata), when);
      end
      axi_cycle++;
    end
  end

  // RESETS
  // Each reset is held for exactly its minimum number of sampled-low edges unless a plusarg shortens it.
  int core_reset_edges;
  int axi_reset_edges;

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (core_reset_edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_checking = 1'b1;
  endtask

  task automatic axi_reset();
    axi_resetn = 1'b0;
    repeat (axi_reset_edges) @(posedge axi_clk);
    @(negedge clk);
    axi_resetn = 1'b1;
    @(posedge axi_clk);
    axi_checking = 1'b1;
  endtask

  // AXI REGISTER READS
  task automatic read_register(input logic [11:0] address);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk);
    while (s_axi_arready !== 1'b1) begin
      @(posedge axi_clk);
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    @(posedge axi_clk);
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
    end
  endtask

  // SUMMARY
  task automatic finish_run();
    int failed_groups;
    failed_groups = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_unknown[group] != 0) begin
        failed_groups++;
        $display("FAIL %-44s %0d of %0d samples unknown, first %s", group_name[group],
                 group_unknown[group], group_samples[group], group_first[group]);
      end else if (group_samples[group] == 0) begin
        failed_groups++;
        $display("FAIL %-44s never sampled", group_name[group]);
      end else begin
        $display("PASS %-44s %0d samples", group_name[group], group_samples[group]);
      end
    end
    if (failed_groups != 0) begin
      $display("XCHECK FAIL phase %0d: %0d of %0d groups", phase, failed_groups, GROUPS);
      $fatal(1, "unknown control output after reset");
    end
    $display("XCHECK PASS phase %0d", phase);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1.0);
    $display("XCHECK FAIL watchdog at %0.1f ns", $realtime);
    $fatal(1, "watchdog");
  end

  // STIMULUS
  string unknown_input;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    if (!$value$plusargs("core_reset_edges=%d", core_reset_edges)) begin
      core_reset_edges = CORE_RESET_EDGES;
    end
    if (!$value$plusargs("axi_reset_edges=%d", axi_reset_edges)) begin
      axi_reset_edges = AXI_RESET_EDGES;
    end
    if (!$value$plusargs("unknown_input=%s", unknown_input)) begin
      unknown_input = "";
    end
    $display("phase %0d, rst_n low for %0d clk edges, axi_resetn low for %0d axi_clk edges",
             phase, core_reset_edges, axi_reset_edges);

    core_checking = 1'b0;
    axi_checking = 1'b0;
    core_cycle = 0;
    axi_cycle = 0;

    // Reset pins are unknown until the reset is applied, so every register starts unknown.
    rst_n = 1'bx;
    axi_resetn = 1'bx;

    // idle neighbours: no valid, every ready high
    l2_req_ready = 1'b1;
    l2_rd_valid = 1'b0;
    l2_rd_data = {8{32'hA5C3_0F96}};
    l2_wr_ready = 1'b1;
    barrier_desc_valid = 1'b0;
    barrier_desc_data = 64'h0000_0123_0000_4015;
    barrier_done_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    pass_in_data = {16{32'h3C5A_96F0}};
    pass_in_ctrl = 24'h5A_C396;
    scan_en = 1'b0;
    scan_in = '0;

    // Icarus compares strings in a case statement wrongly, so the names are matched with if.
    if (unknown_input == "barrier_desc_valid") begin
      barrier_desc_valid = 1'bx;
    end else if (unknown_input == "l2_rd_valid") begin
      l2_rd_valid = 1'bx;
    end else if (unknown_input == "pass_in_ctrl") begin
      pass_in_ctrl = 'x;
    end else if (unknown_input == "scan_en") begin
      scan_en = 1'bx;
    end else if (unknown_input != "") begin
      $fatal(1, "unknown_input %s is not a supported input", unknown_input);
    end
    if (unknown_input != "") begin
      $display("input %s left unknown", unknown_input);
    end

    // Edge A of rst_n falls on an axi_clk edge in phase 0 and between two in phase 1.
    repeat (6) @(posedge clk);
    @(negedge clk);
    while (axi_clk == (phase == 0)) begin
      @(negedge clk);
    end

    fork
      core_reset();
      axi_reset();
    join

    repeat (IDLE_CYCLES) @(posedge clk);

    // The first accesses after reset read every mapped register, so s_axi_rdata is judged while rvalid is high.
    for (int offset = 0; offset < 'h30; offset += 4) begin
      read_register(12'(offset));
    end
    repeat (8) @(posedge clk);
    finish_run();
  end

endmodule

// ASAP7 integrated clock gate, functional model for Icarus
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Staging SRAM macro, functional model for Icarus
// The kit's model ORs each write into the old word; this one overwrites it.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

// Plane store SRAM macro, functional model for Icarus
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
