module ibp_ingest (
  input clk,
  input rst_core_n,
  input core_run,
  input smp_valid,
  output reg smp_ready,
  input [63:0] smp_data,
  input smp_header,
  input smp_last,
  input reader_full,
  input unwrap_full,
  input [10:0] ring_release,
  output reg ring_wr_en,
  output reg [9:0] ring_wr_ptr,
  output reg [31:0] ring_wr_upper,
  output reg [31:0] ring_wr_lower,
  output reg desc_push,
  output reg [10:0] desc_base,
  output reg [15:0] desc_delay,
  output reg [15:0] desc_slope,
  output reg [15:0] desc_time,
  output reg desc_close,
  output reg [9:0] desc_length,
  output reg [10:0] ring_written,
  output reg seg_open,
  output reg sample_accepted,
  output reg frame_error,
  output reg header_error
);

  // input register and skid register
  reg in_valid;
  reg [63:0] in_data;
  reg in_header;
  reg in_last;
  reg skid_valid;
  reg [63:0] skid_data;
  reg skid_header;
  reg skid_last;
  reg input_open;

  // segment state
  reg open;
  reg [9:0] sample_count;
  reg [9:0] header_count;
  reg [15:0] header_delay;
  reg [15:0] header_slope;
  reg [15:0] header_time;
  reg [10:0] write_ptr;

  // error pacing
  reg frame_pending;
  reg [2:0] frame_spacing;
  reg header_pending;
  reg [2:0] header_spacing;

  // head beat
  wire head_valid = skid_valid | in_valid;
  wire [63:0] head_data = skid_valid ? skid_data : in_data;
  wire head_header = skid_valid ? skid_header : in_header;
  wire head_last = skid_valid ? skid_last : in_last;

  // header decode and clamping
  wire [9:0] head_count = head_data[9:0];
  wire signed [15:0] head_delay = head_data[31:16];
  wire signed [15:0] head_slope = head_data[47:32];
  wire [15:0] head_time = head_data[63:48];

  wire delay_high = head_delay > 16'sd8192;
  wire delay_low = head_delay < -16'sd8192;
  wire slope_high = head_slope > 16'sd2048;
  wire slope_low = head_slope < -16'sd2048;
  wire count_bad = (head_count == 10'd0) | (head_count > 10'd512);
  wire header_bad = delay_high | delay_low | slope_high | slope_low | count_bad;

  wire [15:0] clamped_delay = delay_high ? 16'h2000 : (delay_low ? 16'he000 : head_delay);
  wire [15:0] clamped_slope = slope_high ? 16'h0800 : (slope_low ? 16'hf800 : head_slope);

  // ring space, counted from the release pointer
  wire [10:0] ring_used = write_ptr - ring_release;
  wire ring_room = ring_used < 11'd1024;

  // beat handling
  wire sample_kept = open & ~sample_count[9];
  wire header_go = ~reader_full & ~unwrap_full & ~desc_push;
  wire take = head_valid & (head_header ? header_go : (~sample_kept | ring_room));
  wire header_take = take & head_header;
  wire write = head_valid & ~head_header & sample_kept & ring_room;
  wire drop = take & ~head_header & ~sample_kept;
  wire header_close = head_valid & head_header & open;
  wire last_close = take & ~head_header & open & head_last;
  wire [9:0] length = sample_count + {9'd0, write};
  wire open_next = header_take | (open & ~header_close & ~last_close);

  wire frame_event = header_close | drop | (last_close & (length != header_count));
  wire header_event = header_take & header_bad;
  wire frame_fire = (frame_event | frame_pending) & (frame_spacing == 3'd0);
  wire header_fire = (header_event | header_pending) & (header_spacing == 3'd0);

  // between segments, a header waits outside until both queues have room for its descriptor
  wire push_now = write & (sample_count == 10'd0);
  wire header_waiting = (in_valid & in_header) | (skid_valid & skid_header);
  wire push_ahead = open_next & (header_take | ((sample_count == 10'd0) & ~write));
  wire header_hold = reader_full | unwrap_full | desc_push | push_now | header_waiting | push_ahead;

  // input side framing and ready
  // ready follows the framing of accepted beats, so that it can fall right after the
  // smp_last of the open segment while core_run is low
  wire accept = smp_valid & smp_ready;
  wire in_to_skid = in_valid & ~skid_valid & ~take & smp_ready;
  wire skid_valid_next = skid_valid ? ~take : in_to_skid;
  // an accepted header opens its segment even in the cycle in which core_run falls, since
  // smp_ready was already high; the segment then runs through its smp_last
  wire input_open_next = accept ? (smp_header | (input_open & ~smp_last)) : input_open;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_ready <= 1'b0;
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      input_open <= 1'b0;
      seg_open <= 1'b0;
    end else begin
      smp_ready <= ~skid_valid_next & (input_open_next | (core_run & ~header_hold));
      in_valid <= smp_ready ? smp_valid : (in_valid & ~(take & ~skid_valid));
      skid_valid <= skid_valid_next;
      input_open <= input_open_next;
      seg_open <= open_next | input_open_next;
    end
  end

  always @(posedge clk) begin
    if (smp_ready) begin
      in_data <= smp_data;
      in_header <= smp_header;
      in_last <= smp_last;
    end
    if (in_to_skid) begin
      skid_data <= in_data;
      skid_header <= in_header;
      skid_last <= in_last;
    end
  end

  // segment control
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open <= 1'b0;
      sample_count <= 10'd0;
      write_ptr <= 11'd0;
      ring_written <= 11'd0;
      ring_wr_en <= 1'b0;
      desc_push <= 1'b0;
      desc_close <= 1'b0;
      sample_accepted <= 1'b0;
    end else begin
      open <= open_next;
      sample_count <= header_take ? 10'd0 : length;
      write_ptr <= write_ptr + {10'd0, write};
      if (ring_wr_en)
        ring_written <= write_ptr;
      ring_wr_en <= write;
      desc_push <= push_now;
      desc_close <= (header_close & (sample_count != 10'd0)) | last_close;
      sample_accepted <= write;
    end
  end

  always @(posedge clk) begin
    if (header_take) begin
      header_count <= head_count;
      header_delay <= clamped_delay;
      header_slope <= clamped_slope;
      header_time <= head_time;
    end
    ring_wr_ptr <= write_ptr[9:0];
    ring_wr_upper <= head_data[63:32];
    ring_wr_lower <= head_data[31:0];
    desc_base <= write_ptr;
    desc_delay <= header_delay;
    desc_slope <= header_slope;
    desc_time <= header_time;
    desc_length <= length;
  end

  // error events are held at least eight cycles apart, so that each toggle of the
  // crossing flop lasts long enough to be seen on the slower APB clock
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_error <= 1'b0;
      frame_pending <= 1'b0;
      frame_spacing <= 3'd0;
      header_error <= 1'b0;
      header_pending <= 1'b0;
      header_spacing <= 3'd0;
    end else begin
      frame_error <= frame_fire;
      frame_pending <= (frame_event | frame_pending) & ~frame_fire;
      if (frame_fire)
        frame_spacing <= 3'd7;
      else if (frame_spacing != 3'd0)
        frame_spacing <= frame_spacing - 3'd1;
      header_error <= header_fire;
      header_pending <= (header_event | header_pending) & ~header_fire;
      if (header_fire)
        header_spacing <= 3'd7;
      else if (header_spacing != 3'd0)
        header_spacing <= header_spacing - 3'd1;
    end
  end

endmodule
