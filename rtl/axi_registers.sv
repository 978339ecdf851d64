// AXI4-Lite register block on the fabric clock.
module axi_registers (
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  s_axi_awaddr,          // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         intake_enable,
  output logic [255:0] table_registers,         // depth base s at 64s, stencil base s at 64s + 32
  output logic         load_request,
  input  logic         load_acknowledge,
  input  logic         busy,
  input  logic [31:0]  tiles_done,
  input  logic [31:0]  fits_failed
);

  localparam logic [1:0] WRITE_IDLE = 2'd0;
  localparam logic [1:0] WRITE_ACCEPT = 2'd1;
  localparam logic [1:0] WRITE_LOAD = 2'd2;
  localparam logic [1:0] WRITE_RESPOND = 2'd3;

  logic [1:0]  write_state;
  logic        write_accept_q;
  logic        write_response_q;
  logic        read_accept_q;
  logic        read_response_q;
  logic        write_transfer;
  logic        read_transfer;
  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic        table_write;
  logic [2:0]  table_index;
  logic [2:0]  read_table_index;
  logic        toggle_clear;
  logic        acknowledge_seen;
  logic        busy_q;
  logic [31:0] tiles_done_q;
  logic [31:0] fits_failed_q;
  logic [31:0] read_word;

  assign s_axi_awready = write_accept_q & rst_n;
  assign s_axi_wready = write_accept_q & rst_n;
  assign s_axi_bvalid = write_response_q & rst_n;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = read_accept_q & rst_n;
  assign s_axi_rvalid = read_response_q & rst_n;
  assign s_axi_rresp = 2'b00;

  assign write_transfer = s_axi_awvalid & s_axi_awready;
  assign read_transfer = s_axi_arvalid & s_axi_arready;
  assign write_index = s_axi_awaddr[11:2];
  assign read_index = s_axi_araddr[11:2];

  // CORE SIDE LEVELS
  always_ff @(posedge axi_clk) begin
    busy_q <= busy;
    tiles_done_q <= tiles_done;
    fits_failed_q <= fits_failed;
  end

  // WRITE CHANNEL
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_accept_q <= 1'b0;
      write_response_q <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (s_axi_awvalid & s_axi_wvalid) begin
            write_accept_q <= 1'b1;
            write_state <= WRITE_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          write_accept_q <= 1'b0;
          if (table_write) begin
            write_state <= WRITE_LOAD;
          end else begin
            write_response_q <= 1'b1;
            write_state <= WRITE_RESPOND;
          end
        end
        WRITE_LOAD: begin
          if (load_request == acknowledge_seen) begin
            write_response_q <= 1'b1;
            write_state <= WRITE_RESPOND;
          end
        end
        default: begin
          if (s_axi_bready) begin
            write_response_q <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  // REGISTERS
  assign table_write = write_transfer & (write_index >= 10'd4) & (write_index <= 10'd11);
  assign table_index = write_index[2:0] - 3'd4;
  assign read_table_index = read_index[2:0] - 3'd4;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      intake_enable <= 1'b0;
    end else if (write_transfer & (write_index == 10'd0) & s_axi_wstrb[0]) begin
      intake_enable <= s_axi_wdata[0];
    end
  end

  for (genvar base = 0; base < 8; base++) begin : g_base
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      always_ff @(posedge axi_clk) begin
        if (!rst_n) begin
          table_registers[32*base + 8*byte_index +: 8] <= 8'd0;
        end else if (table_write & (table_index == base) & s_axi_wstrb[byte_index]) begin
          table_registers[32*base + 8*byte_index +: 8] <= s_axi_wdata[8*byte_index +: 8];
        end
      end
    end
  end

  // TABLE LOAD TOGGLES
  // Both resets clear the toggles on both sides, so a reset of one side alone
  // leaves them equal and creates no load.
  assign toggle_clear = ~rst_n | ~core_rst_n;

  always_ff @(posedge axi_clk) begin
    if (toggle_clear) begin
      load_request <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      if (table_write) begin
        load_request <= ~load_request;
      end
      acknowledge_seen <= load_acknowledge;
    end
  end

  // READ CHANNEL
  logic [31:0] table_words [8];

  for (genvar base = 0; base < 8; base++) begin : g_word
    assign table_words[base] = table_registers[32*base +: 32];
  end

  always_comb begin
    read_word = 32'd0;
    case (read_index)
      10'd0: read_word = {31'd0, intake_enable};
      10'd1: read_word = {30'd0, load_request != acknowledge_seen, busy_q};
      10'd2: read_word = tiles_done_q;
      10'd3: read_word = fits_failed_q;
      10'd4, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9, 10'd10, 10'd11: begin
        read_word = table_words[read_table_index];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_accept_q <= 1'b0;
      read_response_q <= 1'b0;
    end else begin
      if (read_transfer) begin
        read_accept_q <= 1'b0;
        read_response_q <= 1'b1;
      end else if (~read_accept_q & ~read_response_q & s_axi_arvalid) begin
        read_accept_q <= 1'b1;
      end
      if (s_axi_rvalid & s_axi_rready) begin
        read_response_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_transfer) begin
      s_axi_rdata <= read_word;
    end
  end

endmodule
