module ibp_ray_index (
  input clk,
  input rst_core_n,
  input scan_en,
  input advance,
  input [17:0] cfg_time_origin,
  input [15:0] cfg_time_scale,
  input [31:0] cfg_phase_origin,
  input [15:0] cfg_phase_scale,
  input uw_valid,
  input uw_first,
  input uw_last,
  input uw_pass,
  input [5:0] uw_jump,
  input [31:0] uw_phase,
  input [18:0] uw_time,
  output reg ri_valid,
  output reg ri_first,
  output reg ri_last,
  output reg ri_pass,
  output reg [5:0] ri_jump,
  output reg [23:0] ri_phase,
  output reg ri_range,
  output reg [4:0] ri_row,
  output reg [4:0] ri_col,
  output reg [7:0] ri_frac_row,
  output reg [7:0] ri_frac_col
);

  wire pipe_clk;

  ibp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // offsets from the origins
  wire signed [19:0] time_offset_next = $signed({uw_time[18], uw_time}) - $signed({{2{cfg_time_origin[17]}}, cfg_time_origin});
  wire [31:0] phase_difference = uw_phase - cfg_phase_origin;
  wire phase_high = ~phase_difference[31] & (|phase_difference[30:23]);
  wire phase_low = phase_difference[31] & ~(&phase_difference[30:23]);

  reg offset_valid;
  reg offset_first;
  reg offset_last;
  reg offset_pass;
  reg [5:0] offset_jump;
  reg [23:0] offset_phase;
  reg signed [19:0] time_offset;
  reg signed [23:0] phase_offset;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      offset_valid <= 1'b0;
      offset_first <= 1'b0;
      offset_last <= 1'b0;
    end else begin
      offset_valid <= uw_valid;
      offset_first <= uw_first;
      offset_last <= uw_last;
    end
  end

  always @(posedge pipe_clk) begin
    offset_pass <= uw_pass;
    offset_jump <= uw_jump;
    offset_phase <= uw_phase[23:0];
    time_offset <= time_offset_next;
    if (phase_high)
      phase_offset <= 24'h7fffff;
    else if (phase_low)
      phase_offset <= 24'h800000;
    else
      phase_offset <= phase_difference[23:0];
  end

  // partial products, scale split into bytes
  wire signed [8:0] time_scale_low = {1'b0, cfg_time_scale[7:0]};
  wire signed [8:0] time_scale_high = {1'b0, cfg_time_scale[15:8]};
  wire signed [8:0] phase_scale_low = {1'b0, cfg_phase_scale[7:0]};
  wire signed [8:0] phase_scale_high = {1'b0, cfg_phase_scale[15:8]};

  wire signed [19:0] time_product_low_next;
  wire [7:0] time_product_low_unused;
  wire signed [23:0] phase_product_low_next;
  wire [7:0] phase_product_low_unused;

  assign {time_product_low_next, time_product_low_unused} = time_offset * time_scale_low;
  assign {phase_product_low_next, phase_product_low_unused} = phase_offset * phase_scale_low;

  reg product_valid;
  reg product_first;
  reg product_last;
  reg product_pass;
  reg [5:0] product_jump;
  reg [23:0] product_phase;
  reg signed [19:0] time_product_low;
  reg signed [27:0] time_product_high;
  reg signed [23:0] phase_product_low;
  reg signed [31:0] phase_product_high;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= offset_valid;
      product_first <= offset_first;
      product_last <= offset_last;
    end
  end

  always @(posedge pipe_clk) begin
    product_pass <= offset_pass;
    product_jump <= offset_jump;
    product_phase <= offset_phase;
    time_product_low <= time_product_low_next;
    time_product_high <= time_offset * time_scale_high;
    phase_product_low <= phase_product_low_next;
    phase_product_high <= phase_offset * phase_scale_high;
  end

  // positions in 2^-8 cell for time, 2^-16 cell for phase
  wire signed [27:0] time_position = time_product_high + {{8{time_product_low[19]}}, time_product_low};
  wire signed [23:0] phase_position;
  wire [7:0] phase_position_unused;

  assign {phase_position, phase_position_unused} = phase_product_high + {{8{phase_product_low[23]}}, phase_product_low};

  // cell clamps
  wire row_below = time_position[27];
  wire row_above = ~time_position[27] & ((|time_position[26:13]) | (&time_position[12:8]));
  wire col_below = phase_position[23];
  wire col_above = ~phase_position[23] & ((|phase_position[22:13]) | (&phase_position[12:8]));

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ri_valid <= 1'b0;
      ri_first <= 1'b0;
      ri_last <= 1'b0;
    end else begin
      ri_valid <= product_valid;
      ri_first <= product_first;
      ri_last <= product_last;
    end
  end

  always @(posedge pipe_clk) begin
    ri_pass <= product_pass;
    ri_jump <= product_jump;
    ri_phase <= product_phase;
    ri_range <= row_below | row_above | col_below | col_above;

    if (row_below) begin
      ri_row <= 5'd0;
      ri_frac_row <= 8'd0;
    end else if (row_above) begin
      ri_row <= 5'd30;
      ri_frac_row <= 8'd255;
    end else begin
      ri_row <= time_position[12:8];
      ri_frac_row <= time_position[7:0];
    end

    if (col_below) begin
      ri_col <= 5'd0;
      ri_frac_col <= 8'd0;
    end else if (col_above) begin
      ri_col <= 5'd30;
      ri_frac_col <= 8'd255;
    end else begin
      ri_col <= phase_position[12:8];
      ri_frac_col <= phase_position[7:0];
    end
  end

endmodule
