module ibp_emit (
  input clk,
  input rst_core_n,
  input bl_valid,
  input bl_first,
  input bl_last,
  input bl_pass,
  input [5:0] bl_jump,
  input [23:0] bl_phase,
  input bl_range,
  input [15:0] bl_depth,
  input [15:0] bl_across,
  input snd_ready,
  output reg snd_valid,
  output reg [63:0] snd_data,
  output reg snd_last,
  output reg advance,
  output reg sounding_sent,
  output reg segment_sent,
  output emit_empty
);

  // sounding format
  wire [63:0] beat = {bl_depth, bl_across, bl_pass, bl_range, bl_jump, bl_phase};
  wire push = advance & bl_valid;

  // output register plus two spare entries. advance is decided a cycle ahead
  // without snd_ready, so three places are needed to take every beat that a
  // set advance lets in and still send one sounding a cycle.
  reg [1:0] spare_count;
  reg write_slot;
  reg read_slot;
  reg [63:0] spare_data0;
  reg [63:0] spare_data1;
  reg [1:0] spare_last;

  wire output_free = ~snd_valid | snd_ready;
  wire spare_empty = spare_count == 2'd0;
  wire refill = output_free & ~spare_empty;
  wire store = push & ~(output_free & spare_empty);
  wire [2:0] occupancy = {1'b0, spare_count} + {2'b00, snd_valid} + {2'b00, push};

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snd_valid <= 1'b0;
      snd_last <= 1'b0;
      spare_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      spare_last <= 2'b00;
      advance <= 1'b0;
      sounding_sent <= 1'b0;
      segment_sent <= 1'b0;
    end else begin
      if (output_free) begin
        snd_valid <= ~spare_empty | push;
        snd_last <= spare_empty ? bl_last : spare_last[read_slot];
      end
      if (store) begin
        spare_last[write_slot] <= bl_last;
        write_slot <= ~write_slot;
      end
      if (refill)
        read_slot <= ~read_slot;
      spare_count <= spare_count + {1'b0, store} - {1'b0, refill};
      advance <= occupancy < 3'd3;
      sounding_sent <= snd_valid & snd_ready;
      segment_sent <= snd_valid & snd_ready & snd_last;
    end
  end

  always @(posedge clk) begin
    if (output_free)
      snd_data <= spare_empty ? beat : (read_slot ? spare_data1 : spare_data0);
    if (store & ~write_slot)
      spare_data0 <= beat;
    if (store & write_slot)
      spare_data1 <= beat;
  end

  // spare entries are only filled behind a full output register
  assign emit_empty = ~snd_valid;

endmodule
