`timescale 1ns/1ps
module order_tb;
  logic clk = 1'b0;
  logic enable = 1'b0;
  int seen_at = -1;
  int edges = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable && seen_at < 0)
      seen_at = edges;
  end

  initial begin
    repeat (3) @(posedge clk);
    enable <= 1'b1;
    repeat (3) @(posedge clk);
    $display("enable written at edge 2, seen by the clocked process at edge %0d", seen_at);
    $finish;
  end
endmodule
