module ibp_window (
  input clk,
  input rst_core_n,
  input scan_en,
  input advance,
  input [5:0] cfg_window,
  input xm_valid,
  input xm_first,
  input xm_last,
  input [15:0] xm_cross_i,
  input [15:0] xm_cross_q,
  input [15:0] xm_power_u,
  input [15:0] xm_power_l,
  output reg wn_valid,
  output reg wn_first,
  output reg wn_last,
  output reg wn_full,
  output reg [20:0] wn_sum_i,
  output reg [20:0] wn_sum_q,
  output reg [20:0] wn_sum_u,
  output reg [20:0] wn_sum_l
);

  wire pipe_clk;

  ibp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // position in segment, saturating at 32
  reg [5:0] position;
  reg [7:0] wr_ptr;

  wire [5:0] index = xm_first ? 6'd0 : position;
  wire subtract = index >= cfg_window;
  wire full = index >= cfg_window - 6'd1;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      position <= 6'd0;
      wr_ptr <= 8'd0;
    end else if (xm_valid) begin
      position <= index[5] ? index : index + 6'd1;
      wr_ptr <= wr_ptr + 8'd1;
    end
  end

  // delay lines
  // a stalled cycle reads nothing, so the macro output holds its word until the capture flop takes it
  wire write_term = advance & xm_valid;
  wire read_term = advance & xm_valid & subtract;
  wire [7:0] rd_addr = wr_ptr - {2'b00, cfg_window};
  wire [31:0] cross_rd_data;
  wire [31:0] power_rd_data;

  ibp_delay_line u_delay_cross (
    .clk(clk),
    .wr_en(write_term),
    .wr_addr(wr_ptr),
    .wr_data({xm_cross_i, xm_cross_q}),
    .rd_en(read_term),
    .rd_addr(rd_addr),
    .rd_data(cross_rd_data)
  );

  ibp_delay_line u_delay_power (
    .clk(clk),
    .wr_en(write_term),
    .wr_addr(wr_ptr),
    .wr_data({xm_power_u, xm_power_l}),
    .rd_en(read_term),
    .rd_addr(rd_addr),
    .rd_data(power_rd_data)
  );

  // term stage
  reg term_valid;
  reg term_first;
  reg term_last;
  reg term_full;
  reg term_subtract;
  reg [15:0] term_cross_i;
  reg [15:0] term_cross_q;
  reg [15:0] term_power_u;
  reg [15:0] term_power_l;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= xm_valid;
      term_first <= xm_first;
      term_last <= xm_last;
    end
  end

  always @(posedge pipe_clk) begin
    term_full <= full;
    term_subtract <= subtract;
    term_cross_i <= xm_cross_i;
    term_cross_q <= xm_cross_q;
    term_power_u <= xm_power_u;
    term_power_l <= xm_power_l;
  end

  // capture stage
  reg capture_valid;
  reg capture_first;
  reg capture_last;
  reg capture_full;
  reg capture_subtract;
  reg [15:0] capture_cross_i;
  reg [15:0] capture_cross_q;
  reg [15:0] capture_power_u;
  reg [15:0] capture_power_l;
  reg [31:0] delayed_cross;
  reg [31:0] delayed_power;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= term_valid;
      capture_first <= term_first;
      capture_last <= term_last;
    end
  end

  always @(posedge pipe_clk) begin
    capture_full <= term_full;
    capture_subtract <= term_subtract;
    capture_cross_i <= term_cross_i;
    capture_cross_q <= term_cross_q;
    capture_power_u <= term_power_u;
    capture_power_l <= term_power_l;
    delayed_cross <= cross_rd_data;
    delayed_power <= power_rd_data;
  end

  // sums
  wire [15:0] old_cross_i = capture_subtract ? delayed_cross[31:16] : 16'd0;
  wire [15:0] old_cross_q = capture_subtract ? delayed_cross[15:0] : 16'd0;
  wire [15:0] old_power_u = capture_subtract ? delayed_power[31:16] : 16'd0;
  wire [15:0] old_power_l = capture_subtract ? delayed_power[15:0] : 16'd0;

  wire [20:0] base_i = capture_first ? 21'd0 : wn_sum_i;
  wire [20:0] base_q = capture_first ? 21'd0 : wn_sum_q;
  wire [20:0] base_u = capture_first ? 21'd0 : wn_sum_u;
  wire [20:0] base_l = capture_first ? 21'd0 : wn_sum_l;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wn_valid <= 1'b0;
      wn_first <= 1'b0;
      wn_last <= 1'b0;
    end else begin
      wn_valid <= capture_valid;
      wn_first <= capture_first;
      wn_last <= capture_last;
    end
  end

  always @(posedge pipe_clk) begin
    wn_full <= capture_full;
    if (capture_valid) begin
      wn_sum_i <= base_i + {{5{capture_cross_i[15]}}, capture_cross_i} - {{5{old_cross_i[15]}}, old_cross_i};
      wn_sum_q <= base_q + {{5{capture_cross_q[15]}}, capture_cross_q} - {{5{old_cross_q[15]}}, old_cross_q};
      wn_sum_u <= base_u + {5'd0, capture_power_u} - {5'd0, old_power_u};
      wn_sum_l <= base_l + {5'd0, capture_power_l} - {5'd0, old_power_l};
    end
  end

endmodule
