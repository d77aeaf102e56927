module ibp_xmul (
  input clk,
  input rst_core_n,
  input scan_en,
  input advance,
  input fe_valid,
  input fe_first,
  input fe_last,
  input [11:0] fe_upper_i,
  input [11:0] fe_upper_q,
  input [11:0] fe_lower_i,
  input [11:0] fe_lower_q,
  output reg xm_valid,
  output reg xm_first,
  output reg xm_last,
  output reg [15:0] xm_cross_i,
  output reg [15:0] xm_cross_q,
  output reg [15:0] xm_power_u,
  output reg [15:0] xm_power_l
);

  wire pipe_clk;

  ibp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // products
  wire signed [11:0] upper_i = fe_upper_i;
  wire signed [11:0] upper_q = fe_upper_q;
  wire signed [11:0] lower_i = fe_lower_i;
  wire signed [11:0] lower_q = fe_lower_q;

  reg product_valid;
  reg product_first;
  reg product_last;
  reg signed [23:0] product_ii;
  reg signed [23:0] product_qq;
  reg signed [23:0] product_qi;
  reg signed [23:0] product_iq;
  reg [22:0] square_upper_i;
  reg [22:0] square_upper_q;
  reg [22:0] square_lower_i;
  reg [22:0] square_lower_q;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= fe_valid;
      product_first <= fe_first;
      product_last <= fe_last;
    end
  end

  always @(posedge pipe_clk) begin
    product_ii <= upper_i * lower_i;
    product_qq <= upper_q * lower_q;
    product_qi <= upper_q * lower_i;
    product_iq <= upper_i * lower_q;
    square_upper_i <= upper_i * upper_i;
    square_upper_q <= upper_q * upper_q;
    square_lower_i <= lower_i * lower_i;
    square_lower_q <= lower_q * lower_q;
  end

  // sums and rounding
  wire signed [16:0] cross_i_round;
  wire signed [16:0] cross_q_round;
  wire [15:0] power_u_round;
  wire [15:0] power_l_round;
  wire [7:0] cross_i_unused;
  wire [7:0] cross_q_unused;
  wire [7:0] power_u_unused;
  wire [7:0] power_l_unused;

  assign {cross_i_round, cross_i_unused} = product_ii + product_qq + 25'sd128;
  assign {cross_q_round, cross_q_unused} = product_qi - product_iq + 25'sd128;
  assign {power_u_round, power_u_unused} = square_upper_i + square_upper_q + 24'd128;
  assign {power_l_round, power_l_unused} = square_lower_i + square_lower_q + 24'd128;

  function [15:0] saturate;
    input [16:0] value;
    begin
      if (value[16] != value[15])
        saturate = {value[16], {15{~value[16]}}};
      else
        saturate = value[15:0];
    end
  endfunction

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xm_valid <= 1'b0;
      xm_first <= 1'b0;
      xm_last <= 1'b0;
    end else begin
      xm_valid <= product_valid;
      xm_first <= product_first;
      xm_last <= product_last;
    end
  end

  always @(posedge pipe_clk) begin
    xm_cross_i <= saturate(cross_i_round);
    xm_cross_q <= saturate(cross_q_round);
    xm_power_u <= power_u_round;
    xm_power_l <= power_l_round;
  end

endmodule
