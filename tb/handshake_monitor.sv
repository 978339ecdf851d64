module handshake_monitor #(
  parameter int    WIDTH = 1,
  parameter string PORT  = "port"
) (
  input  logic             clk,
  input  logic             armed,
  input  logic             quiet,    // edge lies from A + 1 to B + 1 of a reset
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               failures,
  output int               transfers
);

  logic             waiting;
  logic [WIDTH-1:0] offered;

  initial begin
    failures = 0;
    transfers = 0;
    waiting = 1'b0;
  end

  always @(posedge clk) begin
    if (armed && quiet && valid) begin
      $display("BENCH FAIL %s: valid high at %0t inside a reset", PORT, $time);
      failures++;
    end
    if (armed && !quiet && waiting && !valid) begin
      $display("BENCH FAIL %s: valid dropped at %0t before ready", PORT, $time);
      failures++;
    end
    if (armed && !quiet && waiting && valid && data !== offered) begin
      $display("BENCH FAIL %s: data changed at %0t before ready, %h to %h", PORT, $time, offered, data);
      failures++;
    end
    if (valid && ready) begin
      transfers++;
    end
    waiting <= valid && !ready;
    offered <= data;
  end

endmodule
