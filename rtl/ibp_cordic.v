module ibp_cordic (
  input clk,
  input rst_core_n,
  input scan_en,
  input advance,
  input wn_valid,
  input wn_first,
  input wn_last,
  input wn_full,
  input [20:0] wn_sum_i,
  input [20:0] wn_sum_q,
  input [20:0] wn_sum_u,
  input [20:0] wn_sum_l,
  output cd_valid,
  output cd_first,
  output cd_last,
  output [15:0] cd_phase,
  output [22:0] cd_mag,
  output cd_full,
  output cd_nonzero,
  output [15:0] cd_sum_u,
  output [15:0] cd_sum_l
);

  localparam STAGES = 8;

  wire pipe_clk;

  ibp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  function [15:0] angle;
    input integer iteration;
    begin
      case (iteration)
        0: angle = 16'd8192;
        1: angle = 16'd4836;
        2: angle = 16'd2555;
        3: angle = 16'd1297;
        4: angle = 16'd651;
        5: angle = 16'd326;
        6: angle = 16'd163;
        7: angle = 16'd81;
        8: angle = 16'd41;
        9: angle = 16'd20;
        10: angle = 16'd10;
        11: angle = 16'd5;
        12: angle = 16'd3;
        13: angle = 16'd1;
        14: angle = 16'd1;
        default: angle = 16'd0;
      endcase
    end
  endfunction

  // stage 0 takes the left half plane onto the right
  reg [STAGES:0] valid_pipe;
  reg [STAGES:0] first_pipe;
  reg [STAGES:0] last_pipe;
  reg [STAGES:0] full_pipe;
  reg [STAGES:0] nonzero_pipe;
  reg [16*STAGES+15:0] sum_u_pipe;
  reg [16*STAGES+15:0] sum_l_pipe;
  reg [23*STAGES+22:0] x_pipe;
  reg [23*STAGES-1:0] y_pipe;
  reg [16*STAGES+15:0] z_pipe;

  wire [22:0] sum_i_ext = {{2{wn_sum_i[20]}}, wn_sum_i};
  wire [22:0] sum_q_ext = {{2{wn_sum_q[20]}}, wn_sum_q};
  wire left = wn_sum_i[20];

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_pipe <= {(STAGES+1){1'b0}};
      first_pipe <= {(STAGES+1){1'b0}};
      last_pipe <= {(STAGES+1){1'b0}};
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:0], wn_valid};
      first_pipe <= {first_pipe[STAGES-1:0], wn_first};
      last_pipe <= {last_pipe[STAGES-1:0], wn_last};
    end
  end

  always @(posedge pipe_clk) begin
    full_pipe <= {full_pipe[STAGES-1:0], wn_full};
    nonzero_pipe <= {nonzero_pipe[STAGES-1:0], (|wn_sum_u[20:5]) & (|wn_sum_l[20:5])};
    sum_u_pipe <= {sum_u_pipe[16*STAGES-1:0], wn_sum_u[20:5]};
    sum_l_pipe <= {sum_l_pipe[16*STAGES-1:0], wn_sum_l[20:5]};
    x_pipe[22:0] <= left ? 23'd0 - sum_i_ext : sum_i_ext;
    y_pipe[22:0] <= left ? 23'd0 - sum_q_ext : sum_q_ext;
    z_pipe[15:0] <= left ? 16'd32768 : 16'd0;
  end

  // two iterations per stage
  // x and y stay below 2^22 in magnitude (gain 1.65 on at most sqrt(2) * 2^20), so 23 bits hold them
  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : rotate
      localparam integer SHIFT = 2 * stage;

      wire signed [22:0] x_in = x_pipe[23*stage +: 23];
      wire signed [22:0] y_in = y_pipe[23*stage +: 23];
      wire [15:0] z_in = z_pipe[16*stage +: 16];

      wire signed [22:0] x_mid = y_in[22] ? x_in - (y_in >>> SHIFT) : x_in + (y_in >>> SHIFT);
      wire signed [22:0] y_mid = y_in[22] ? y_in + (x_in >>> SHIFT) : y_in - (x_in >>> SHIFT);
      wire [15:0] z_mid = y_in[22] ? z_in - angle(SHIFT) : z_in + angle(SHIFT);

      wire signed [22:0] x_out = y_mid[22] ? x_mid - (y_mid >>> (SHIFT + 1)) : x_mid + (y_mid >>> (SHIFT + 1));
      wire [15:0] z_out = y_mid[22] ? z_mid - angle(SHIFT + 1) : z_mid + angle(SHIFT + 1);

      always @(posedge pipe_clk) begin
        x_pipe[23*stage+23 +: 23] <= x_out;
        z_pipe[16*stage+16 +: 16] <= z_out;
      end

      // the last stage needs no y
      if (stage < STAGES - 1) begin : next_y
        wire signed [22:0] y_out = y_mid[22] ? y_mid + (x_mid >>> (SHIFT + 1)) : y_mid - (x_mid >>> (SHIFT + 1));

        always @(posedge pipe_clk)
          y_pipe[23*stage+23 +: 23] <= y_out;
      end
    end
  endgenerate

  assign cd_valid = valid_pipe[STAGES];
  assign cd_first = first_pipe[STAGES];
  assign cd_last = last_pipe[STAGES];
  assign cd_full = full_pipe[STAGES];
  assign cd_nonzero = nonzero_pipe[STAGES];
  assign cd_sum_u = sum_u_pipe[16*STAGES +: 16];
  assign cd_sum_l = sum_l_pipe[16*STAGES +: 16];
  assign cd_phase = z_pipe[16*STAGES +: 16];
  assign cd_mag = x_pipe[23*STAGES +: 23];

endmodule
