module ibp_reader #(
  parameter TAPS = 4
) (
  input clk,
  input rst_core_n,
  input scan_en,
  input advance,
  input desc_push,
  input [10:0] desc_base,
  input [15:0] desc_delay,
  input [15:0] desc_slope,
  input desc_close,
  input [9:0] desc_length,
  input [10:0] ring_written,
  output reg reader_full,
  output reg [10:0] ring_release,
  output upper_even_rd_en,
  output [8:0] upper_even_rd_addr,
  output upper_odd_rd_en,
  output [8:0] upper_odd_rd_addr,
  output lower_even_rd_en,
  output [8:0] lower_even_rd_addr,
  output lower_odd_rd_en,
  output [8:0] lower_odd_rd_addr,
  input [31:0] upper_even_rd_data,
  input [31:0] upper_odd_rd_data,
  input [31:0] lower_even_rd_data,
  input [31:0] lower_odd_rd_data,
  output reg rd_valid,
  output reg rd_first,
  output reg rd_last,
  output reg [4:0] rd_phase,
  output reg [1:0] rd_shift,
  output reg rd_pair,
  output reg rd_pair_high,
  output reg rd_prime,
  output reg rd_prime_index,
  output reg [1:0] rd_lower_zero,
  output reg rd_lower_odd,
  output reg rd_upper_odd,
  output reg [31:0] rd_upper_even_data,
  output reg [31:0] rd_upper_odd_data,
  output reg [31:0] rd_lower_even_data,
  output reg [31:0] rd_lower_odd_data
);

  // taps reach from k - LOW to k + HIGH, and LOW pairs are read ahead of a first sample
  localparam LOW = (TAPS - 1) / 2;
  localparam HIGH = TAPS / 2;
  localparam [1:0] PRIME_PAIRS = LOW[1:0];
  localparam signed [11:0] LOW_OFFSET = LOW[11:0];
  localparam signed [11:0] HIGH_OFFSET = HIGH[11:0];
  localparam [10:0] LOOKAHEAD = 11'd51;

  wire pipe_clk;

  ibp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // descriptor queue
  reg [10:0] entry_base [0:3];
  reg [15:0] entry_delay [0:3];
  reg [15:0] entry_slope [0:3];
  reg [9:0] entry_length [0:3];
  reg [3:0] entry_closed;
  reg [2:0] push_index;
  reg [2:0] pop_index;

  wire pop;
  wire [1:0] close_slot = desc_push ? push_index[1:0] : push_index[1:0] - 2'd1;
  wire [2:0] push_index_next = push_index + {2'd0, desc_push};
  wire [2:0] pop_index_next = pop_index + {2'd0, pop};
  wire [2:0] occupancy = push_index - pop_index;
  wire [2:0] occupancy_next = push_index_next - pop_index_next;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      push_index <= 3'd0;
      pop_index <= 3'd0;
      entry_closed <= 4'd0;
      reader_full <= 1'b0;
    end else begin
      push_index <= push_index_next;
      pop_index <= pop_index_next;
      reader_full <= occupancy_next == 3'd4;
      if (desc_push)
        entry_closed[push_index[1:0]] <= 1'b0;
      if (desc_close)
        entry_closed[close_slot] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (desc_push) begin
      entry_base[push_index[1:0]] <= desc_base;
      entry_delay[push_index[1:0]] <= desc_delay;
      entry_slope[push_index[1:0]] <= desc_slope;
    end
    if (desc_close)
      entry_length[close_slot] <= desc_length;
  end

  // issue state
  reg started;
  reg [1:0] prime_count;
  reg [9:0] sample_index;
  reg [15:0] fraction;
  reg signed [11:0] window_index;
  reg [1:0] next_shift;
  reg signed [11:0] fetch_index;
  reg [10:0] fetch_ptr;
  reg [10:0] sample_ptr;

  // head segment
  wire [1:0] head_slot = pop_index[1:0];
  wire head_valid = occupancy != 3'd0;
  wire [10:0] head_base = entry_base[head_slot];
  wire signed [15:0] head_delay = entry_delay[head_slot];
  wire signed [15:0] head_slope = entry_slope[head_slot];
  wire [9:0] head_length = entry_length[head_slot];
  wire head_closed = entry_closed[head_slot];
  wire [10:0] head_written = ring_written - head_base;
  wire signed [11:0] head_written_signed = {1'b0, head_written};
  wire signed [11:0] head_length_signed = {2'b00, head_length};
  wire signed [11:0] head_k = {{4{head_delay[15]}}, head_delay[15:8]};

  // current sample, or the first one of the head segment
  wire [9:0] sample_n = started ? sample_index : 10'd0;
  wire [15:0] sample_fraction = started ? fraction : {head_delay[7:0], 8'd0};
  wire signed [11:0] sample_k = started ? window_index : head_k;
  wire signed [11:0] sample_fetch = started ? fetch_index : head_k + LOW_OFFSET;
  wire [10:0] sample_fetch_ptr = started ? fetch_ptr : head_base + head_k[10:0] + LOW_OFFSET[10:0];
  wire [10:0] sample_ring = started ? sample_ptr : head_base;

  wire [10:0] lookahead_need = {1'b0, sample_n} + LOOKAHEAD;
  wire lookahead_ok = head_closed | (head_written >= lookahead_need);
  wire issue = head_valid & lookahead_ok & (started | (prime_count == PRIME_PAIRS));
  wire issue_last = head_closed & ({1'b0, sample_n} == {1'b0, head_length} - 11'd1);

  // lower pair for the current sample
  // a pair is read only when the top tap passes the words fetched so far, so with a
  // steady slope every other cycle leaves the lower port free for prime pairs
  wire signed [11:0] top_index = sample_k + HIGH_OFFSET;
  wire signed [11:0] fetch_next = sample_fetch + 12'sd1;
  wire pair_need = sample_fetch <= top_index;
  wire pair_high = sample_fetch == top_index;
  wire word0_zero = sample_fetch[11] | (head_closed & (sample_fetch >= head_length_signed));
  wire word1_zero = fetch_next[11] | (head_closed & (fetch_next >= head_length_signed));
  wire word1_fetched = word1_zero | head_closed | (fetch_next < head_written_signed);
  wire pair_issue = issue & pair_need;

  // accumulator step, k moves by the carry out of the fraction
  wire [16:0] fraction_sum = {1'b0, sample_fraction} + {1'b0, head_slope};
  wire [1:0] k_step = {1'b0, fraction_sum[16]} + {1'b0, ~head_slope[15]};
  wire signed [11:0] k_next = sample_k + {10'd0, k_step};

  // prime pairs of the next segment to start
  wire [1:0] next_slot = head_slot + 2'd1;
  wire [1:0] target_slot = started ? next_slot : head_slot;
  wire target_valid = started ? (occupancy[2] | occupancy[1]) : head_valid;
  wire [10:0] target_base = entry_base[target_slot];
  wire [7:0] target_delay = entry_delay[target_slot][15:8];
  wire [9:0] target_length = entry_length[target_slot];
  wire target_closed = entry_closed[target_slot];
  wire [10:0] target_written = ring_written - target_base;
  wire signed [11:0] target_written_signed = {1'b0, target_written};
  wire signed [11:0] target_length_signed = {2'b00, target_length};
  wire signed [11:0] target_k = {{4{target_delay[7]}}, target_delay};
  wire signed [11:0] prime_index0 = target_k - LOW_OFFSET + {9'd0, prime_count, 1'b0};
  wire signed [11:0] prime_index1 = prime_index0 + 12'sd1;
  wire [9:0] prime_ptr = target_base[9:0] + prime_index0[9:0];
  wire prime_word0_zero = prime_index0[11] | (target_closed & (prime_index0 >= target_length_signed));
  wire prime_word1_zero = prime_index1[11] | (target_closed & (prime_index1 >= target_length_signed));
  wire prime_word0_ready = prime_word0_zero | target_closed | (prime_index0 < target_written_signed);
  wire prime_word1_ready = prime_word1_zero | target_closed | (prime_index1 < target_written_signed);
  wire prime_go = ~pair_issue & target_valid & (prime_count != PRIME_PAIRS) & prime_word0_ready & prime_word1_ready;

  assign pop = advance & issue & issue_last;

  // lower port request
  wire [9:0] lower_ptr = prime_go ? prime_ptr : sample_fetch_ptr[9:0];
  wire lower_read0 = prime_go ? ~prime_word0_zero : (pair_issue & ~word0_zero);
  wire lower_read1 = prime_go ? ~prime_word1_zero : (pair_issue & ~word1_zero & word1_fetched);
  wire [10:0] fetch_step = {9'd0, word1_fetched, ~word1_fetched};
  wire signed [11:0] fetch_index_step = {10'd0, word1_fetched, ~word1_fetched};

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      started <= 1'b0;
      prime_count <= 2'd0;
      sample_ptr <= 11'd0;
      ring_release <= 11'd0 - 11'd64;
    end else begin
      if (issue) begin
        started <= ~issue_last;
        sample_ptr <= sample_ring + 11'd1;
        ring_release <= sample_ring - 11'd63;
      end
      if (issue & ~started)
        prime_count <= 2'd0;
      else if (prime_go)
        prime_count <= prime_count + 2'd1;
    end
  end

  always @(posedge pipe_clk) begin
    if (issue) begin
      sample_index <= sample_n + 10'd1;
      fraction <= fraction_sum[15:0];
      window_index <= k_next;
      next_shift <= k_step;
      if (pair_need) begin
        fetch_index <= sample_fetch + fetch_index_step;
        fetch_ptr <= sample_fetch_ptr + fetch_step;
      end else begin
        fetch_index <= sample_fetch;
        fetch_ptr <= sample_fetch_ptr;
      end
    end
  end

  // read requests
  reg issue_valid;
  reg issue_first;
  reg issue_last_tag;
  reg [4:0] issue_phase;
  reg [1:0] issue_shift;
  reg issue_pair;
  reg issue_pair_high;
  reg issue_prime;
  reg issue_prime_index;
  reg [1:0] issue_lower_zero;
  reg issue_lower_odd;
  reg issue_upper_odd;
  reg upper_even_request;
  reg upper_odd_request;
  reg lower_even_request;
  reg lower_odd_request;
  reg [8:0] upper_addr;
  reg [8:0] lower_even_addr;
  reg [8:0] lower_odd_addr;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last_tag <= 1'b0;
      issue_pair <= 1'b0;
      issue_prime <= 1'b0;
      upper_even_request <= 1'b0;
      upper_odd_request <= 1'b0;
      lower_even_request <= 1'b0;
      lower_odd_request <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_first <= issue & ~started;
      issue_last_tag <= issue & issue_last;
      issue_pair <= pair_issue;
      issue_prime <= prime_go;
      upper_even_request <= issue & ~sample_ring[0];
      upper_odd_request <= issue & sample_ring[0];
      lower_even_request <= lower_ptr[0] ? lower_read1 : lower_read0;
      lower_odd_request <= lower_ptr[0] ? lower_read0 : lower_read1;
    end
  end

  always @(posedge pipe_clk) begin
    issue_phase <= sample_fraction[15:11];
    issue_shift <= next_shift;
    issue_pair_high <= pair_high;
    issue_prime_index <= prime_count[0];
    issue_lower_zero <= prime_go ? {prime_word1_zero, prime_word0_zero} : {word1_zero | ~word1_fetched, word0_zero};
    issue_lower_odd <= lower_ptr[0];
    issue_upper_odd <= sample_ring[0];
    upper_addr <= sample_ring[9:1];
    lower_even_addr <= lower_ptr[9:1] + {8'd0, lower_ptr[0]};
    lower_odd_addr <= lower_ptr[9:1];
  end

  // a stalled cycle reads nothing and the macro output holds
  assign upper_even_rd_en = upper_even_request & advance;
  assign upper_odd_rd_en = upper_odd_request & advance;
  assign upper_even_rd_addr = upper_addr;
  assign upper_odd_rd_addr = upper_addr;
  assign lower_even_rd_en = lower_even_request & advance;
  assign lower_odd_rd_en = lower_odd_request & advance;
  assign lower_even_rd_addr = lower_even_addr;
  assign lower_odd_rd_addr = lower_odd_addr;

  // tags during the macro read
  reg access_valid;
  reg access_first;
  reg access_last;
  reg access_pair;
  reg access_prime;
  reg [4:0] access_phase;
  reg [1:0] access_shift;
  reg access_pair_high;
  reg access_prime_index;
  reg [1:0] access_lower_zero;
  reg access_lower_odd;
  reg access_upper_odd;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_last <= 1'b0;
      access_pair <= 1'b0;
      access_prime <= 1'b0;
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      rd_pair <= 1'b0;
      rd_prime <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      access_first <= issue_first;
      access_last <= issue_last_tag;
      access_pair <= issue_pair;
      access_prime <= issue_prime;
      rd_valid <= access_valid;
      rd_first <= access_first;
      rd_last <= access_last;
      rd_pair <= access_pair;
      rd_prime <= access_prime;
    end
  end

  always @(posedge pipe_clk) begin
    access_phase <= issue_phase;
    access_shift <= issue_shift;
    access_pair_high <= issue_pair_high;
    access_prime_index <= issue_prime_index;
    access_lower_zero <= issue_lower_zero;
    access_lower_odd <= issue_lower_odd;
    access_upper_odd <= issue_upper_odd;
    rd_phase <= access_phase;
    rd_shift <= access_shift;
    rd_pair_high <= access_pair_high;
    rd_prime_index <= access_prime_index;
    rd_lower_zero <= access_lower_zero;
    rd_lower_odd <= access_lower_odd;
    rd_upper_odd <= access_upper_odd;
  end

  // capture flops at the macro pins
  always @(posedge pipe_clk) begin
    rd_upper_even_data <= upper_even_rd_data;
    rd_upper_odd_data <= upper_odd_rd_data;
    rd_lower_even_data <= lower_even_rd_data;
    rd_lower_odd_data <= lower_odd_rd_data;
  end

endmodule
