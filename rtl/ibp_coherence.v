module ibp_coherence (
  input clk,
  input rst_core_n,
  input scan_en,
  input advance,
  input [15:0] cfg_threshold,
  input cd_valid,
  input cd_first,
  input cd_last,
  input [15:0] cd_phase,
  input [22:0] cd_mag,
  input cd_full,
  input cd_nonzero,
  input [15:0] cd_sum_u,
  input [15:0] cd_sum_l,
  output reg ch_valid,
  output reg ch_first,
  output reg ch_last,
  output reg [15:0] ch_phase,
  output reg ch_pass
);

  localparam [15:0] GAIN_SQUARED = 16'd44430;

  // scale from the threshold
  // the configuration is static while samples flow, so the three stages below settle long before the first sample
  reg [15:0] threshold_high_square;
  reg [15:0] threshold_cross;
  reg [15:0] threshold_low_square;
  reg [15:0] threshold_square;
  reg [15:0] scale;

  wire [15:0] threshold_square_next;
  wire [15:0] threshold_square_unused;
  wire [15:0] scale_next;
  wire [15:0] scale_unused;

  assign {threshold_square_next, threshold_square_unused} =
    {threshold_high_square, 16'd0} + {7'd0, threshold_cross, 9'd0} + {16'd0, threshold_low_square};
  assign {scale_next, scale_unused} = threshold_square * GAIN_SQUARED;

  always @(posedge clk) begin
    threshold_high_square <= cfg_threshold[15:8] * cfg_threshold[15:8];
    threshold_cross <= cfg_threshold[15:8] * cfg_threshold[7:0];
    threshold_low_square <= cfg_threshold[7:0] * cfg_threshold[7:0];
    threshold_square <= threshold_square_next;
    scale <= scale_next;
  end

  wire pipe_clk;

  ibp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  reg [2:0] valid_pipe;
  reg [2:0] first_pipe;
  reg [2:0] last_pipe;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_pipe <= 3'd0;
      first_pipe <= 3'd0;
      last_pipe <= 3'd0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], cd_valid};
      first_pipe <= {first_pipe[1:0], cd_first};
      last_pipe <= {last_pipe[1:0], cd_last};
    end
  end

  // partial products of the power product and the magnitude square
  wire [16:0] magnitude = cd_mag[22:6];

  reg [15:0] phase_1;
  reg eligible_1;
  reg [23:0] power_low_1;
  reg [23:0] power_high_1;
  reg [24:0] magnitude_low_1;
  reg [25:0] magnitude_high_1;

  always @(posedge pipe_clk) begin
    phase_1 <= cd_phase;
    eligible_1 <= cd_full & cd_nonzero;
    power_low_1 <= cd_sum_u * cd_sum_l[7:0];
    power_high_1 <= cd_sum_u * cd_sum_l[15:8];
    magnitude_low_1 <= magnitude * magnitude[7:0];
    magnitude_high_1 <= magnitude * magnitude[16:8];
  end

  // power product and lhs
  reg [15:0] phase_2;
  reg eligible_2;
  reg [31:0] power_2;
  reg [33:0] lhs_2;

  always @(posedge pipe_clk) begin
    phase_2 <= phase_1;
    eligible_2 <= eligible_1;
    power_2 <= {power_high_1, 8'd0} + {8'd0, power_low_1};
    lhs_2 <= {magnitude_high_1, 8'd0} + {9'd0, magnitude_low_1};
  end

  // partial products of the scaled power
  reg [15:0] phase_3;
  reg eligible_3;
  reg [33:0] lhs_3;
  reg [39:0] scaled_low_3;
  reg [39:0] scaled_high_3;

  always @(posedge pipe_clk) begin
    phase_3 <= phase_2;
    eligible_3 <= eligible_2;
    lhs_3 <= lhs_2;
    scaled_low_3 <= power_2 * scale[7:0];
    scaled_high_3 <= power_2 * scale[15:8];
  end

  // rhs and compare
  wire [31:0] rhs;
  wire [15:0] rhs_unused;

  assign {rhs, rhs_unused} = {scaled_high_3, 8'd0} + {8'd0, scaled_low_3};

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ch_valid <= 1'b0;
      ch_first <= 1'b0;
      ch_last <= 1'b0;
    end else begin
      ch_valid <= valid_pipe[2];
      ch_first <= first_pipe[2];
      ch_last <= last_pipe[2];
    end
  end

  always @(posedge pipe_clk) begin
    ch_phase <= phase_3;
    ch_pass <= eligible_3 & (lhs_3 >= {2'd0, rhs});
  end

endmodule
