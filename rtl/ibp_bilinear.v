module ibp_bilinear (
  input clk,
  input rst_core_n,
  input scan_en,
  input advance,
  input rt_valid,
  input rt_first,
  input rt_last,
  input rt_pass,
  input [5:0] rt_jump,
  input [23:0] rt_phase,
  input rt_range,
  input [7:0] rt_frac_row,
  input [7:0] rt_frac_col,
  input [31:0] rt_t00,
  input [31:0] rt_t01,
  input [31:0] rt_t10,
  input [31:0] rt_t11,
  output reg bl_valid,
  output reg bl_first,
  output reg bl_last,
  output reg bl_pass,
  output reg [5:0] bl_jump,
  output reg [23:0] bl_phase,
  output reg bl_range,
  output reg [15:0] bl_depth,
  output reg [15:0] bl_across
);

  wire pipe_clk;

  ibp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // valid, first and last
  reg [2:0] stage_valid;
  reg [2:0] stage_first;
  reg [2:0] stage_last;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid <= 3'd0;
      stage_first <= 3'd0;
      stage_last <= 3'd0;
      bl_valid <= 1'b0;
      bl_first <= 1'b0;
      bl_last <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], rt_valid};
      stage_first <= {stage_first[1:0], rt_first};
      stage_last <= {stage_last[1:0], rt_last};
      bl_valid <= stage_valid[2];
      bl_first <= stage_first[2];
      bl_last <= stage_last[2];
    end
  end

  // sounding fields and the row fraction ride along
  reg [31:0] fields1;
  reg [31:0] fields2;
  reg [31:0] fields3;
  reg [7:0] frac_row1;
  reg [7:0] frac_row2;
  reg [7:0] frac_row3;
  reg [7:0] frac_col1;

  always @(posedge pipe_clk) begin
    fields1 <= {rt_pass, rt_jump, rt_phase, rt_range};
    fields2 <= fields1;
    fields3 <= fields2;
    {bl_pass, bl_jump, bl_phase, bl_range} <= fields3;
    frac_row1 <= rt_frac_row;
    frac_row2 <= frac_row1;
    frac_row3 <= frac_row2;
    frac_col1 <= rt_frac_col;
  end

  // column differences
  wire signed [15:0] depth00 = rt_t00[31:16];
  wire signed [15:0] depth01 = rt_t01[31:16];
  wire signed [15:0] depth10 = rt_t10[31:16];
  wire signed [15:0] depth11 = rt_t11[31:16];
  wire signed [15:0] across00 = rt_t00[15:0];
  wire signed [15:0] across01 = rt_t01[15:0];
  wire signed [15:0] across10 = rt_t10[15:0];
  wire signed [15:0] across11 = rt_t11[15:0];

  reg signed [15:0] depth_base0;
  reg signed [15:0] depth_base1;
  reg signed [16:0] depth_step0;
  reg signed [16:0] depth_step1;
  reg signed [15:0] across_base0;
  reg signed [15:0] across_base1;
  reg signed [16:0] across_step0;
  reg signed [16:0] across_step1;

  always @(posedge pipe_clk) begin
    depth_base0 <= depth00;
    depth_base1 <= depth10;
    depth_step0 <= depth01 - depth00;
    depth_step1 <= depth11 - depth10;
    across_base0 <= across00;
    across_base1 <= across10;
    across_step0 <= across01 - across00;
    across_step1 <= across11 - across10;
  end

  // interpolation along the column
  wire signed [8:0] weight_col = {1'b0, frac_col1};

  reg signed [23:0] depth_x0;
  reg signed [23:0] depth_x1;
  reg signed [23:0] across_x0;
  reg signed [23:0] across_x1;

  always @(posedge pipe_clk) begin
    depth_x0 <= $signed({depth_base0, 8'd0}) + depth_step0 * weight_col;
    depth_x1 <= $signed({depth_base1, 8'd0}) + depth_step1 * weight_col;
    across_x0 <= $signed({across_base0, 8'd0}) + across_step0 * weight_col;
    across_x1 <= $signed({across_base1, 8'd0}) + across_step1 * weight_col;
  end

  // row difference
  reg signed [23:0] depth_row_base;
  reg signed [24:0] depth_row_step;
  reg signed [23:0] across_row_base;
  reg signed [24:0] across_row_step;

  always @(posedge pipe_clk) begin
    depth_row_base <= depth_x0;
    depth_row_step <= depth_x1 - depth_x0;
    across_row_base <= across_x0;
    across_row_step <= across_x1 - across_x0;
  end

  // interpolation along the row, rounded to 16 bits
  wire signed [8:0] weight_row = {1'b0, frac_row3};
  wire signed [15:0] depth_round;
  wire signed [15:0] across_round;
  wire [15:0] depth_unused;
  wire [15:0] across_unused;

  assign {depth_round, depth_unused} = $signed({depth_row_base, 8'd0}) + depth_row_step * weight_row + 32'sd32768;
  assign {across_round, across_unused} = $signed({across_row_base, 8'd0}) + across_row_step * weight_row + 32'sd32768;

  always @(posedge pipe_clk) begin
    bl_depth <= depth_round;
    bl_across <= across_round;
  end

endmodule
