module ibp_unwrap (
  input clk,
  input rst_core_n,
  input scan_en,
  input advance,
  input [5:0] cfg_window,
  input [15:0] cfg_carrier,
  input desc_push,
  input [15:0] desc_delay,
  input [15:0] desc_slope,
  input [15:0] desc_time,
  output reg unwrap_full,
  input ch_valid,
  input ch_first,
  input ch_last,
  input [15:0] ch_phase,
  input ch_pass,
  output reg uw_valid,
  output reg uw_first,
  output reg uw_last,
  output reg uw_pass,
  output reg [5:0] uw_jump,
  output reg [31:0] uw_phase,
  output reg [18:0] uw_time
);

  // descriptor queue
  // a slot holds delay and slope until its start value replaces them
  reg [31:0] slot_value [0:3];
  reg [16:0] slot_rho [0:3];
  reg [15:0] slot_time [0:3];
  reg [2:0] push_ptr;
  reg [2:0] pop_ptr;
  reg [2:0] calc_ptr;

  wire pop = advance & ch_valid & ch_first;
  wire [2:0] push_ptr_next = push_ptr + {2'b00, desc_push};
  wire [2:0] pop_ptr_next = pop_ptr + {2'b00, pop};
  wire [2:0] occupancy_next = push_ptr_next - pop_ptr_next;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      push_ptr <= 3'd0;
      pop_ptr <= 3'd0;
      unwrap_full <= 1'b0;
    end else begin
      push_ptr <= push_ptr_next;
      pop_ptr <= pop_ptr_next;
      unwrap_full <= occupancy_next == 3'd4;
    end
  end

  // start value and rate, one descriptor at a time
  // six cycles each, so the last of four queued descriptors is ready at most 25 cycles after the first push
  // rho fits 17 bits because ingest clamps the slope to plus or minus 2048
  reg [2:0] step;
  reg signed [16:0] factor;
  reg [7:0] digit;
  reg signed [31:0] accumulator;
  reg signed [16:0] rho;

  wire pending = calc_ptr != push_ptr;
  wire [31:0] calc_value = slot_value[calc_ptr[1:0]];
  wire [15:0] calc_delay = calc_value[31:16];
  wire [15:0] calc_slope = calc_value[15:0];
  wire [5:0] window_span = cfg_window - 6'd1;

  wire signed [8:0] digit_signed = {1'b0, digit};
  wire signed [25:0] product = factor * digit_signed;
  wire signed [31:0] product_ext = {{6{product[25]}}, product};
  wire signed [31:0] product_high = {product[23:0], 8'd0};
  wire [16:0] rho_next = accumulator[28:12];
  wire [31:0] start_value = {{4{accumulator[31]}}, accumulator[31:4]} - {{7{product[25]}}, product[25:1]};

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step <= 3'd0;
      calc_ptr <= 3'd0;
    end else if (pending) begin
      step <= (step == 3'd5) ? 3'd0 : step + 3'd1;
      if (step == 3'd5)
        calc_ptr <= calc_ptr + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (pending) begin
      case (step)
        3'd0: begin
          factor <= {calc_slope[15], calc_slope};
          digit <= cfg_carrier[7:0];
        end
        3'd1: begin
          accumulator <= 32'sd2048 + product_ext;
          factor <= {calc_slope[15], calc_slope};
          digit <= cfg_carrier[15:8];
        end
        3'd2: begin
          accumulator <= accumulator + product_high;
          factor <= {calc_delay[15], calc_delay};
          digit <= cfg_carrier[7:0];
        end
        3'd3: begin
          accumulator <= 32'sd8 + product_ext;
          rho <= rho_next;
          factor <= {calc_delay[15], calc_delay};
          digit <= cfg_carrier[15:8];
        end
        3'd4: begin
          accumulator <= accumulator + product_high;
          factor <= rho;
          digit <= {2'b00, window_span};
        end
        default: begin
          slot_value[calc_ptr[1:0]] <= start_value;
          slot_rho[calc_ptr[1:0]] <= rho;
        end
      endcase
    end
    if (desc_push) begin
      slot_value[push_ptr[1:0]] <= {desc_delay, desc_slope};
      slot_time[push_ptr[1:0]] <= desc_time;
    end
  end

  wire [31:0] head_start = slot_value[pop_ptr[1:0]];
  wire [16:0] head_rho = slot_rho[pop_ptr[1:0]];
  wire [15:0] head_time = slot_time[pop_ptr[1:0]];

  wire pipe_clk;

  ibp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // unwrapping loop
  // the first sample of a segment starts from the queue head on a path of its own, which leaves one select at the end of the loop
  reg [31:0] reference;
  reg [16:0] segment_rho;

  function [31:0] add_three;
    input [31:0] left;
    input [31:0] middle;
    input [31:0] right;
    reg [31:0] partial_sum;
    reg [30:0] partial_carry;
    begin
      partial_sum = left ^ middle ^ right;
      partial_carry = (left[30:0] & middle[30:0]) | (left[30:0] & right[30:0]) | (middle[30:0] & right[30:0]);
      add_three = partial_sum + {partial_carry, 1'b0};
    end
  endfunction

  wire first_now = ch_valid & ch_first;
  wire pass_now = ch_valid & ch_pass;
  wire [31:0] rho_head = {{15{head_rho[16]}}, head_rho};
  wire [31:0] rho_now = ch_valid ? {{15{segment_rho[16]}}, segment_rho} : 32'd0;

  wire [15:0] step_run = ch_phase - reference[15:0];
  wire [31:0] addend_run = pass_now ? {{16{step_run[15]}}, step_run} : 32'd0;
  wire [31:0] reference_run = add_three(reference, rho_now, addend_run);

  wire [15:0] step_first = ch_phase - head_start[15:0];
  wire [31:0] addend_first = ch_pass ? {{16{step_first[15]}}, step_first} : 32'd0;
  wire [31:0] reference_first = add_three(head_start, rho_head, addend_first);

  always @(posedge pipe_clk) begin
    reference <= first_now ? reference_first : reference_run;
    if (first_now)
      segment_rho <= head_rho;
  end

  // unwrapped phase and two-way time
  reg loop_valid;
  reg loop_first;
  reg loop_last;
  reg loop_pass;
  reg [31:0] unwrapped;
  reg [18:0] sample_time;

  wire [31:0] reference_now = ch_first ? head_start : reference;
  wire [15:0] step_now = ch_first ? step_first : step_run;
  wire [18:0] segment_time = {2'b00, head_time, 1'b0} - {13'd0, window_span};

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      loop_valid <= 1'b0;
      loop_first <= 1'b0;
      loop_last <= 1'b0;
    end else begin
      loop_valid <= ch_valid;
      loop_first <= ch_first;
      loop_last <= ch_last;
    end
  end

  always @(posedge pipe_clk) begin
    loop_pass <= ch_pass;
    unwrapped <= reference_now + {{16{step_now[15]}}, step_now};
    if (ch_valid)
      sample_time <= ch_first ? segment_time : sample_time + 19'd2;
  end

  // cycle jump
  reg have_cycles;
  reg [15:0] last_cycles;

  wire [15:0] cycles = unwrapped[31:16];
  wire [16:0] jump_wide = {cycles[15], cycles} - {last_cycles[15], last_cycles};
  wire jump_high = !jump_wide[16] && (jump_wide[15:5] != 11'd0);
  wire jump_low = jump_wide[16] && (jump_wide[15:5] != {11{1'b1}});
  wire [5:0] jump_saturated = jump_high ? 6'd31 : jump_low ? 6'd32 : jump_wide[5:0];
  wire jump_counts = loop_pass && have_cycles && !loop_first;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      have_cycles <= 1'b0;
      uw_valid <= 1'b0;
      uw_first <= 1'b0;
      uw_last <= 1'b0;
    end else begin
      if (loop_valid && (loop_pass || loop_first))
        have_cycles <= loop_pass;
      uw_valid <= loop_valid;
      uw_first <= loop_first;
      uw_last <= loop_last;
    end
  end

  always @(posedge pipe_clk) begin
    if (loop_valid && loop_pass)
      last_cycles <= cycles;
    uw_pass <= loop_pass;
    uw_jump <= jump_counts ? jump_saturated : 6'd0;
    uw_phase <= unwrapped;
    uw_time <= sample_time;
  end

endmodule
