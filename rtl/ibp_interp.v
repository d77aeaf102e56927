module ibp_interp #(
  parameter TAPS = 4
) (
  input clk,
  input rst_core_n,
  input scan_en,
  input advance,
  input rd_valid,
  input rd_first,
  input rd_last,
  input [4:0] rd_phase,
  input [1:0] rd_shift,
  input rd_pair,
  input rd_pair_high,
  input rd_prime,
  input rd_prime_index,
  input [1:0] rd_lower_zero,
  input rd_lower_odd,
  input rd_upper_odd,
  input [31:0] rd_upper_even_data,
  input [31:0] rd_upper_odd_data,
  input [31:0] rd_lower_even_data,
  input [31:0] rd_lower_odd_data,
  output reg fe_valid,
  output reg fe_first,
  output reg fe_last,
  output reg [11:0] fe_upper_i,
  output reg [11:0] fe_upper_q,
  output reg [11:0] fe_lower_i,
  output reg [11:0] fe_lower_q
);

  localparam LOW = (TAPS - 1) / 2;
  localparam PRIME_WORDS = 2 * LOW;
  localparam SLOTS = TAPS + 1;
  localparam PRIME_SLOTS = (LOW > 0) ? PRIME_WORDS : 1;

  // Lagrange weight of offset j at phase p, scaled by 16384
  function [63:0] coefficient;
    input integer taps;
    input integer offset;
    input integer phase;
    reg signed [63:0] numerator;
    reg signed [63:0] denominator;
    reg signed [63:0] point;
    reg signed [63:0] node;
    reg signed [63:0] target;
    integer m;
    begin
      numerator = 64'sd16384;
      denominator = 64'sd1;
      point = {{32{phase[31]}}, phase};
      target = {{32{offset[31]}}, offset};
      for (m = -((taps - 1) / 2); m <= taps / 2; m = m + 1) begin
        if (m != offset) begin
          node = {{32{m[31]}}, m};
          numerator = numerator * (point - 64'sd32 * node);
          denominator = denominator * 64'sd32 * (target - node);
        end
      end
      if (denominator < 64'sd0) begin
        numerator = -numerator;
        denominator = -denominator;
      end
      // ties round away from zero
      if (numerator < 64'sd0)
        coefficient = -((64'sd2 * (-numerator) + denominator) / (64'sd2 * denominator));
      else
        coefficient = (64'sd2 * numerator + denominator) / (64'sd2 * denominator);
    end
  endfunction

  wire pipe_clk;

  ibp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // words in index order, zero outside the segment
  wire [31:0] word0 = rd_lower_zero[0] ? 32'd0 : (rd_lower_odd ? rd_lower_odd_data : rd_lower_even_data);
  wire [31:0] word1 = rd_lower_zero[1] ? 32'd0 : (rd_lower_odd ? rd_lower_even_data : rd_lower_odd_data);
  wire [31:0] upper_word = rd_upper_odd ? rd_upper_odd_data : rd_upper_even_data;

  // upper rounding
  wire signed [15:0] upper_i_in = upper_word[31:16];
  wire signed [15:0] upper_q_in = upper_word[15:0];
  wire signed [16:0] upper_i_sum = upper_i_in + 17'sd8;
  wire signed [16:0] upper_q_sum = upper_q_in + 17'sd8;
  wire signed [16:0] upper_i_round = upper_i_sum >>> 4;
  wire signed [16:0] upper_q_round = upper_q_sum >>> 4;
  wire [11:0] upper_i_sat = (upper_i_round > 17'sd2047) ? 12'h7ff : upper_i_round[11:0];
  wire [11:0] upper_q_sat = (upper_q_round > 17'sd2047) ? 12'h7ff : upper_q_round[11:0];

  // window of TAPS + 1 words, slot i holds lower sample k - LOW + i
  reg [32*SLOTS-1:0] window;
  wire [32*SLOTS-1:0] window_next;
  wire [32*PRIME_SLOTS-1:0] prime_bank;
  wire [32*SLOTS-1:0] window_first;
  wire [32*SLOTS-1:0] window_step;
  wire insert_low = rd_pair & ~rd_pair_high;
  wire insert_high = rd_pair & rd_pair_high;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : window_slot
      wire [31:0] keep = window[32*slot +: 32];
      wire [31:0] shift_one;
      wire [31:0] shift_two;
      wire [31:0] shifted;

      if (slot + 1 < SLOTS) begin : one
        assign shift_one = window[32*(slot+1) +: 32];
      end else begin : one_none
        assign shift_one = 32'd0;
      end
      if (slot + 2 < SLOTS) begin : two
        assign shift_two = window[32*(slot+2) +: 32];
      end else begin : two_none
        assign shift_two = 32'd0;
      end

      assign shifted = rd_shift[1] ? shift_two : (rd_shift[0] ? shift_one : keep);

      // pair slots after the shift
      if (slot == TAPS - 2) begin : pair_low
        assign window_step[32*slot +: 32] = insert_low ? word0 : shifted;
      end else if (slot == TAPS - 1) begin : pair_mid
        assign window_step[32*slot +: 32] = insert_low ? word1 : (insert_high ? word0 : shifted);
      end else if (slot == TAPS) begin : pair_top
        assign window_step[32*slot +: 32] = insert_high ? word1 : shifted;
      end else begin : pair_none
        assign window_step[32*slot +: 32] = shifted;
      end

      // first sample of a segment
      if (slot < PRIME_WORDS) begin : first_prime
        assign window_first[32*slot +: 32] = prime_bank[32*slot +: 32];
      end else if (slot == PRIME_WORDS) begin : first_word0
        assign window_first[32*slot +: 32] = word0;
      end else if (slot == PRIME_WORDS + 1) begin : first_word1
        assign window_first[32*slot +: 32] = word1;
      end else begin : first_none
        assign window_first[32*slot +: 32] = keep;
      end
    end
  endgenerate

  assign window_next = rd_first ? window_first : window_step;

  // prime bank, filled before the first sample of the next segment
  genvar pair;
  generate
    if (LOW > 0) begin : prime
      reg [32*PRIME_WORDS-1:0] bank;
      for (pair = 0; pair < LOW; pair = pair + 1) begin : prime_pair
        wire selected = (pair == 0) ? ~rd_prime_index : rd_prime_index;

        always @(posedge pipe_clk) begin
          if (rd_prime & selected) begin
            bank[64*pair +: 32] <= word0;
            bank[64*pair+32 +: 32] <= word1;
          end
        end
      end
      assign prime_bank = bank;
    end else begin : prime_none
      wire unused_prime = rd_prime | rd_prime_index | (|prime_bank);
      assign prime_bank = 32'd0;
    end
  endgenerate

  // coefficient tables
  reg [16*TAPS-1:0] weight;
  wire [16*TAPS-1:0] weight_next;

  genvar tap;
  genvar phase;
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : table_tap
      wire [16*32-1:0] entries;
      for (phase = 0; phase < 32; phase = phase + 1) begin : table_phase
        localparam [63:0] VALUE = coefficient(TAPS, tap - LOW, phase);
        assign entries[16*phase +: 16] = VALUE[15:0];
      end
      assign weight_next[16*tap +: 16] = entries[16*rd_phase +: 16];
    end
  endgenerate

  // window stage
  reg window_valid;
  reg window_first_tag;
  reg window_last;
  reg [11:0] window_upper_i;
  reg [11:0] window_upper_q;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_valid <= 1'b0;
      window_first_tag <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_valid <= rd_valid;
      window_first_tag <= rd_valid & rd_first;
      window_last <= rd_valid & rd_last;
    end
  end

  always @(posedge pipe_clk) begin
    if (rd_valid)
      window <= window_next;
    weight <= weight_next;
    window_upper_i <= upper_i_sat;
    window_upper_q <= upper_q_sat;
  end

  // partial products, coefficient split into a signed high byte and an unsigned low byte
  reg [24*TAPS-1:0] high_i;
  reg [24*TAPS-1:0] high_q;
  reg [25*TAPS-1:0] low_i;
  reg [25*TAPS-1:0] low_q;
  reg product_valid;
  reg product_first;
  reg product_last;
  reg [11:0] product_upper_i;
  reg [11:0] product_upper_q;

  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : multiply
      wire signed [15:0] sample_i = window[32*tap+16 +: 16];
      wire signed [15:0] sample_q = window[32*tap +: 16];
      wire signed [7:0] weight_high = weight[16*tap+8 +: 8];
      wire signed [8:0] weight_low = {1'b0, weight[16*tap +: 8]};
      wire signed [23:0] high_i_next = sample_i * weight_high;
      wire signed [23:0] high_q_next = sample_q * weight_high;
      wire signed [24:0] low_i_next = sample_i * weight_low;
      wire signed [24:0] low_q_next = sample_q * weight_low;

      always @(posedge pipe_clk) begin
        high_i[24*tap +: 24] <= high_i_next;
        high_q[24*tap +: 24] <= high_q_next;
        low_i[25*tap +: 25] <= low_i_next;
        low_q[25*tap +: 25] <= low_q_next;
      end
    end
  endgenerate

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= window_valid;
      product_first <= window_first_tag;
      product_last <= window_last;
    end
  end

  always @(posedge pipe_clk) begin
    product_upper_i <= window_upper_i;
    product_upper_q <= window_upper_q;
  end

  // tap sums
  reg signed [27:0] sum_high_i;
  reg signed [27:0] sum_high_q;
  reg signed [27:0] sum_low_i;
  reg signed [27:0] sum_low_q;
  reg sum_valid;
  reg sum_first;
  reg sum_last;
  reg [11:0] sum_upper_i;
  reg [11:0] sum_upper_q;

  wire signed [27:0] total_high_i [0:TAPS];
  wire signed [27:0] total_high_q [0:TAPS];
  wire signed [27:0] total_low_i [0:TAPS];
  wire signed [27:0] total_low_q [0:TAPS];

  assign total_high_i[0] = 28'sd0;
  assign total_high_q[0] = 28'sd0;
  assign total_low_i[0] = 28'sd0;
  assign total_low_q[0] = 28'sd0;

  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : accumulate
      wire signed [23:0] term_high_i = high_i[24*tap +: 24];
      wire signed [23:0] term_high_q = high_q[24*tap +: 24];
      wire signed [24:0] term_low_i = low_i[25*tap +: 25];
      wire signed [24:0] term_low_q = low_q[25*tap +: 25];
      assign total_high_i[tap+1] = total_high_i[tap] + {{4{term_high_i[23]}}, term_high_i};
      assign total_high_q[tap+1] = total_high_q[tap] + {{4{term_high_q[23]}}, term_high_q};
      assign total_low_i[tap+1] = total_low_i[tap] + {{3{term_low_i[24]}}, term_low_i};
      assign total_low_q[tap+1] = total_low_q[tap] + {{3{term_low_q[24]}}, term_low_q};
    end
  endgenerate

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_last <= product_last;
    end
  end

  always @(posedge pipe_clk) begin
    sum_high_i <= total_high_i[TAPS];
    sum_high_q <= total_high_q[TAPS];
    sum_low_i <= total_low_i[TAPS];
    sum_low_q <= total_low_q[TAPS];
    sum_upper_i <= product_upper_i;
    sum_upper_q <= product_upper_q;
  end

  // rounding and saturation to 12 bits
  wire signed [35:0] lower_i_full = {sum_high_i, 8'd0} + {{8{sum_low_i[27]}}, sum_low_i} + 36'sd131072;
  wire signed [35:0] lower_q_full = {sum_high_q, 8'd0} + {{8{sum_low_q[27]}}, sum_low_q} + 36'sd131072;
  wire signed [35:0] lower_i_round = lower_i_full >>> 18;
  wire signed [35:0] lower_q_round = lower_q_full >>> 18;
  wire [11:0] lower_i_sat = (lower_i_round > 36'sd2047) ? 12'h7ff : ((lower_i_round < -36'sd2048) ? 12'h800 : lower_i_round[11:0]);
  wire [11:0] lower_q_sat = (lower_q_round > 36'sd2047) ? 12'h7ff : ((lower_q_round < -36'sd2048) ? 12'h800 : lower_q_round[11:0]);

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fe_valid <= 1'b0;
      fe_first <= 1'b0;
      fe_last <= 1'b0;
    end else begin
      fe_valid <= sum_valid;
      fe_first <= sum_first;
      fe_last <= sum_last;
    end
  end

  always @(posedge pipe_clk) begin
    fe_upper_i <= sum_upper_i;
    fe_upper_q <= sum_upper_q;
    fe_lower_i <= lower_i_sat;
    fe_lower_q <= lower_q_sat;
  end

endmodule
