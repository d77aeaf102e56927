  // error crossing sweep

  localparam int ERROR_STRAY = 0;
  localparam int ERROR_REOPEN = 1;
  localparam int ERROR_HEADER = 2;
  localparam int ERROR_TRAFFIC = 3;
  localparam int ERROR_BOTH = 4;
  localparam int ERROR_STRAY_PAIR = 5;
  localparam int ERROR_HEADER_PAIR = 6;
  localparam int ERROR_TRAFFIC_PAIR = 7;
  localparam int ERROR_STIMULI = 8;
  localparam int ERROR_PLAN_CYCLES = 160;
  localparam int ERROR_FIRST_SHIFT = -2;

  string error_name [0:ERROR_STIMULI-1];
  int error_beat_first [0:ERROR_STIMULI-1];
  int error_beat_end [0:ERROR_STIMULI-1];
  int error_sound_first [0:ERROR_STIMULI-1];
  int error_sound_end [0:ERROR_STIMULI-1];
  int error_beat [0:ERROR_STIMULI-1];
  int error_second_beat [0:ERROR_STIMULI-1];
  logic [31:0] error_mask [0:ERROR_STIMULI-1];
  int error_lead [0:ERROR_STIMULI-1];
  int error_second_lead [0:ERROR_STIMULI-1];
  logic [31:0] error_case_config [0:6];
  int error_after_beat = 0;
  int error_after_sound = 0;
  int error_stimulus = 0;
  int error_gap = 1;
  int error_frame_cycle = 0;
  int error_checks = 0;
  int error_either = 0;
  int error_open_seen [0:1];
  int error_held = 0;
  int error_open_frames = 0;
  int error_open_mark = 0;
  bit error_streaming = 1'b0;

  // stimulus

  // Beats placed after the case's own lines. Every stimulus ends with no segment left open,
  // except ERROR_REOPEN, whose second header stays open until the next frame's core reset.
  task automatic error_stimuli();
    int base;
    base = stim_lines;
    stim[base] = {4'b0000, 64'h0BAD_4000_5A5A_4000};
    stim[base + 1] = {4'b0000, 64'h0BAD_4001_5A5A_4001};
    stim[base + 2] = {4'b0010, 16'h0100, 16'h0000, 16'h0000, 16'h0001};
    stim[base + 3] = {4'b0010, 16'h0180, 16'h0000, 16'h0000, 16'h0001};
    stim[base + 4] = {4'b0010, 16'h0200, 16'h0000, 16'h0000, 16'h0001};
    stim[base + 5] = stim[segment_header[1]];
    stim[base + 6] = stim[segment_header[1] + 1];
    if (segment_total != 4 || segment_length[1] != 1 || segment_length[2] != 1 || stim[segment_header[3]][9:0] == 10'd0)
      abort($sformatf("case %s does not have the clamped single-sample segments 1 and 2", case_name));

    for (int stimulus = 0; stimulus < ERROR_STIMULI; stimulus++) begin
      error_second_beat[stimulus] = -1;
      error_sound_first[stimulus] = 0;
      error_sound_end[stimulus] = 0;
      error_lead[stimulus] = -1;
      error_second_lead[stimulus] = -1;
    end
    error_name[ERROR_STRAY] = "stray sample";
    error_beat_first[ERROR_STRAY] = base;
    error_beat_end[ERROR_STRAY] = base + 1;
    error_beat[ERROR_STRAY] = base;
    error_mask[ERROR_STRAY] = FRAME_ERR;

    error_name[ERROR_REOPEN] = "header into an open segment";
    error_beat_first[ERROR_REOPEN] = base + 2;
    error_beat_end[ERROR_REOPEN] = base + 4;
    error_beat[ERROR_REOPEN] = base + 3;
    error_mask[ERROR_REOPEN] = FRAME_ERR;

    error_name[ERROR_HEADER] = "clamped header";
    error_beat_first[ERROR_HEADER] = segment_header[1];
    error_beat_end[ERROR_HEADER] = segment_header[2];
    error_sound_first[ERROR_HEADER] = segment_sounding[1];
    error_sound_end[ERROR_HEADER] = segment_sounding[2];
    error_beat[ERROR_HEADER] = segment_header[1];
    error_mask[ERROR_HEADER] = HEADER_ERR;

    error_name[ERROR_TRAFFIC] = "clamped header after a segment";
    error_beat_first[ERROR_TRAFFIC] = segment_header[0];
    error_beat_end[ERROR_TRAFFIC] = segment_header[2];
    error_sound_first[ERROR_TRAFFIC] = segment_sounding[0];
    error_sound_end[ERROR_TRAFFIC] = segment_sounding[2];
    error_beat[ERROR_TRAFFIC] = segment_header[1];
    error_mask[ERROR_TRAFFIC] = HEADER_ERR;

    error_name[ERROR_BOTH] = "clamped header into an open segment";
    error_beat_first[ERROR_BOTH] = base + 4;
    error_beat_end[ERROR_BOTH] = base + 7;
    error_sound_first[ERROR_BOTH] = segment_sounding[1];
    error_sound_end[ERROR_BOTH] = segment_sounding[2];
    error_beat[ERROR_BOTH] = base + 5;
    error_mask[ERROR_BOTH] = FRAME_ERR | HEADER_ERR;

    error_name[ERROR_STRAY_PAIR] = "two stray samples";
    error_beat_first[ERROR_STRAY_PAIR] = base;
    error_beat_end[ERROR_STRAY_PAIR] = base + 2;
    error_beat[ERROR_STRAY_PAIR] = base;
    error_second_beat[ERROR_STRAY_PAIR] = base + 1;
    error_mask[ERROR_STRAY_PAIR] = FRAME_ERR;

    error_name[ERROR_HEADER_PAIR] = "two clamped headers";
    error_beat_first[ERROR_HEADER_PAIR] = segment_header[1];
    error_beat_end[ERROR_HEADER_PAIR] = segment_header[3];
    error_sound_first[ERROR_HEADER_PAIR] = segment_sounding[1];
    error_sound_end[ERROR_HEADER_PAIR] = segment_sounding[3];
    error_beat[ERROR_HEADER_PAIR] = segment_header[1];
    error_second_beat[ERROR_HEADER_PAIR] = segment_header[2];
    error_mask[ERROR_HEADER_PAIR] = HEADER_ERR;

    error_name[ERROR_TRAFFIC_PAIR] = "two clamped headers after a segment";
    error_beat_first[ERROR_TRAFFIC_PAIR] = segment_header[0];
    error_beat_end[ERROR_TRAFFIC_PAIR] = segment_header[3];
    error_sound_first[ERROR_TRAFFIC_PAIR] = segment_sounding[0];
    error_sound_end[ERROR_TRAFFIC_PAIR] = segment_sounding[3];
    error_beat[ERROR_TRAFFIC_PAIR] = segment_header[1];
    error_second_beat[ERROR_TRAFFIC_PAIR] = segment_header[2];
    error_mask[ERROR_TRAFFIC_PAIR] = HEADER_ERR;

    // the first beat after every reset is the header of segment 3, left open
    error_after_beat = segment_header[3];
    error_after_sound = segment_sounding[3];
  endtask

  // A delayed second stray is released by raising source_end once the first is taken,
  // so that the source offers it at the edge before the planned one.
  task automatic error_stream(input int stimulus, input int gap);
    int first_edge;
    if (error_second_beat[stimulus] >= 0 && gap > 1) begin
      stream_beats(error_beat_first[stimulus], error_beat_end[stimulus] - 1, error_sound_first[stimulus],
                   error_sound_end[stimulus], SINK_READY, 0);
      first_edge = error_frame_cycle + error_lead[stimulus] + 1;
      fork
        begin
          while (cycle < first_edge + gap - 2)
            @(negedge clk);
          source_end = error_beat_end[stimulus];
        end
      join_none
    end else begin
      stream_beats(error_beat_first[stimulus], error_beat_end[stimulus], error_sound_first[stimulus],
                   error_sound_end[stimulus], SINK_READY, 0);
    end
  endtask

  // configuration

  task automatic error_configure(input bit random_values);
    reg_write(ADDR_CTRL, 32'd0, 1'b0);
    pulse_core_reset(CORE_RESET_CYCLES, 3.0);
    wait_status(RUNNING | CORE_RESET, 32'd0, 400, "stopped after the core reset");
    for (int index = 0; index < 7; index++) begin
      if (random_values) begin
        control_random = next_random(control_random);
        case_config[index] = {1'b0, control_random & config_mask(index)};
      end else begin
        case_config[index] = {1'b0, error_case_config[index]};
      end
    end
    if (random_values)
      case_config[0] = {1'b0, 32'(pick(4, 32))};
    write_config();
    start_block();
    $display("error_crossing: WINDOW %0d THRESHOLD 0x%04h CARRIER 0x%04h TIME_ORIGIN 0x%05h TIME_SCALE 0x%04h PHASE_ORIGIN 0x%08h PHASE_SCALE 0x%04h",
             case_config[0][31:0], case_config[1][31:0], case_config[2][31:0], case_config[3][31:0],
             case_config[4][31:0], case_config[5][31:0], case_config[6][31:0]);
  endtask

  // edge arithmetic

  function automatic real error_skew(input bit late);
    return late ? EDGE_MARGIN_NS : -EDGE_MARGIN_NS;
  endfunction

  // apb_pclk edge F at which the sticky bit is set, for a request raised at clk edge rise
  function automatic int error_set_edge(input int rise, input bit late);
    return pclk_after(clk_at(rise) + error_skew(late)) + 2;
  endfunction

  // clk edge A at which the acknowledge synchronizer takes error_seen
  function automatic int error_ack_edge(input int set_edge, input bit late);
    return clk_after(pclk_at(set_edge) + error_skew(late));
  endfunction

  // first clk edge at which the core can raise the request again, once the request fell at fall
  function automatic int error_free_edge(input int fall, input bit late);
    int seen_low;
    seen_low = pclk_after(clk_at(fall) + error_skew(late)) + 2;
    return clk_after(pclk_at(seen_low) + error_skew(late)) + 2;
  endfunction

  // rst_n alone: the bit is set if an apb_pclk edge comes after T and before C
  function automatic int error_core_outcome(input real rise_ns, input real clear_low_ns, input real clear_high_ns);
    if (pclk_at(pclk_after(rise_ns + EDGE_MARGIN_NS)) < clear_low_ns - EDGE_MARGIN_NS)
      return 1;
    if (pclk_at(pclk_after(rise_ns - EDGE_MARGIN_NS)) > clear_high_ns + EDGE_MARGIN_NS)
      return 0;
    return EITHER;
  endfunction

  // State of a sticky bit just after apb_pclk edge at. It was clear at the frame's start, is set at
  // an edge from set_low to set_high (and from second_low to second_high when second_low is not
  // negative) and cleared by writes whose setup edges are clear_a and clear_b. A set in the cycle
  // of a clear wins.
  function automatic int error_state(input int at, input int set_low, input int set_high, input int second_low,
                                     input int second_high, input int clear_a, input int clear_b);
    int result;
    int value;
    int latest;
    result = -1;
    for (int set_edge = set_low; set_edge <= set_high; set_edge++)
      for (int second = second_low; second <= (second_low < 0 ? second_low : second_high); second++) begin
        latest = -1;
        if (set_edge <= at)
          latest = set_edge;
        if (second_low >= 0 && second <= at && second > latest)
          latest = second;
        value = latest >= 0;
        if (value && clear_a > latest && clear_a <= at)
          value = 0;
        if (value && clear_b > latest && clear_b <= at)
          value = 0;
        if (result < 0)
          result = value;
        else if (result != value)
          result = EITHER;
      end
    return result;
  endfunction

  // checks

  function automatic string error_bit_name(input int bit_index);
    if (bit_index == 8)
      return "FRAME_ERR";
    return "HEADER_ERR";
  endfunction

  task automatic error_judge(input string what, input logic [31:0] bits, input int expected, input logic [31:0] status);
    bit seen;
    for (int bit_index = 8; bit_index <= 9; bit_index++)
      if (bits[bit_index]) begin
        seen = status[bit_index];
        error_checks++;
        if (expected == EITHER) begin
          error_either++;
          error_open_seen[seen]++;
        end else if (seen != expected) begin
          fail($sformatf("%s: %s %0d, expected %0d", what, error_bit_name(bit_index), seen, expected));
        end
      end
    if ((status & STICKY & ~error_mask[error_stimulus]) != 32'd0)
      fail($sformatf("%s: STATUS 0x%08h, no error expected outside 0x%03h", what, status, error_mask[error_stimulus]));
  endtask

  // The first beat after a reset is offered while smp_ready is low and must be taken at the
  // first edge at which smp_ready is high.
  task automatic error_ready_check(input string what);
    int waited;
    int position;
    @(negedge clk);
    error_checks++;
    if (smp_ready === 1'b1) begin
      fail($sformatf("%s: smp_ready already high before the first beat after the reset", what));
      return;
    end
    waited = 0;
    while (smp_ready !== 1'b1 && waited < 600) begin
      @(negedge clk);
      waited++;
    end
    position = source_position;
    if (smp_ready !== 1'b1)
      fail($sformatf("%s: smp_ready never rose after the reset", what));
    else if (smp_valid !== 1'b1 || position != error_after_beat)
      fail($sformatf("%s: no beat offered when smp_ready rose (source at %0d)", what, position));
    else begin
      @(negedge clk);
      if (source_position != position + 1)
        fail($sformatf("%s: the beat offered when smp_ready rose was not taken at the next edge", what));
    end
  endtask

  // cycles from T to the clk edge at which the second error would raise its request
  function automatic int error_second_gap(input int stimulus, input int gap);
    int apart;
    apart = gap > 1 ? gap : error_second_lead[stimulus] - error_lead[stimulus];
    return apart < 8 ? 8 : apart;
  endfunction

  function automatic int error_free(input int rise, input bit late);
    return error_free_edge(error_ack_edge(error_set_edge(rise, late), late) + 2, late);
  endfunction

  function automatic int error_again(input int rise, input int second_rise, input bit late);
    int free;
    free = error_free(rise, late);
    return error_set_edge(second_rise > free ? second_rise : free, late);
  endfunction

  // Pair frames are planned with no edge of the crossing near the other clock, and with the
  // request's fall less than one clk cycle after an apb_pclk edge, so that the edge at which
  // error_seen falls, and with it the second set, rests on the fall's exact cycle.
  function automatic bit error_pair_sharp(input int rise, input int second_rise);
    int set_edge;
    int fall;
    real behind;
    set_edge = error_set_edge(rise, 1'b1);
    fall = error_ack_edge(set_edge, 1'b1) + 2;
    behind = clk_at(fall) - pclk_at(pclk_after(clk_at(fall)) - 1);
    return error_set_edge(rise, 1'b0) == set_edge && error_ack_edge(set_edge, 1'b0) + 2 == fall &&
           error_free(rise, 1'b0) == error_free(rise, 1'b1) && second_rise < error_free(rise, 1'b0) &&
           error_again(rise, second_rise, 1'b0) == error_again(rise, second_rise, 1'b1) &&
           behind > EDGE_MARGIN_NS + 0.25 && behind < clk_period_ns - EDGE_MARGIN_NS;
  endfunction

  // frames

  task automatic error_frame_begin(input int stimulus, input real offset_ns, input int gap, input bit pair_goal = 1'b0);
    int wait_cycles;
    int rise;
    real best;
    real distance;
    real rise_ns;
    frame_count++;
    if (error_either != error_open_mark)
      error_open_frames++;
    error_open_mark = error_either;
    error_stimulus = stimulus;
    error_gap = gap;
    pulse_core_reset(CORE_RESET_CYCLES, 3.0);
    wait_status(RUNNING | CORE_RESET, RUNNING, 200, "RUNNING after the frame's core reset");
    reg_write(ADDR_STATUS, STICKY, 1'b0);
    reg_check(ADDR_STATUS, 32'd0, STICKY);

    // start so that T lies the planned time before the next apb_pclk edge
    @(negedge clk);
    if (clk_at(cycle) - clk_rise_ns > 0.001 || clk_rise_ns - clk_at(cycle) > 0.001)
      abort("clk edges drift from their period");
    wait_cycles = 0;
    best = 1.0e9;
    for (int step = 0; step < (pair_goal ? 2 * ERROR_PLAN_CYCLES : ERROR_PLAN_CYCLES) && offset_ns >= 0.0 && best > (pair_goal ? 2.0 : 0.2); step++) begin
      rise = cycle + step + error_lead[stimulus] + 3;
      rise_ns = clk_at(rise);
      distance = pclk_at(pclk_after(rise_ns)) - rise_ns - offset_ns;
      if (distance < 0.0)
        distance = -distance;
      if (pair_goal && !error_pair_sharp(rise, rise + error_second_gap(stimulus, gap)))
        distance += 100.0;
      if (distance < best) begin
        best = distance;
        wait_cycles = step;
      end
    end
    repeat (wait_cycles) @(negedge clk);

    error_frame_cycle = cycle;
    beat_cycle[error_beat[stimulus]] = -1;
    if (error_second_beat[stimulus] >= 0)
      beat_cycle[error_second_beat[stimulus]] = -1;

    // the stream starts in a process of its own, so that a reset can fall before the error beat is taken
    error_streaming = 1'b1;
    fork
      begin
        error_stream(stimulus, gap);
        error_streaming = 1'b0;
      end
    join_none
  endtask

  // the error beats must be taken at the planned edges, or nothing in the frame can be judged
  task automatic error_frame_end(input bit cut, input string what);
    int second_plan;
    wait (!error_streaming);
    if (!cut)
      wait_stream(4000);
    end_stream();
    if (beat_cycle[error_beat[error_stimulus]] - error_frame_cycle != error_lead[error_stimulus])
      abort($sformatf("%s: error beat taken at cycle %0d of the frame, planned at %0d", what,
                      beat_cycle[error_beat[error_stimulus]] - error_frame_cycle, error_lead[error_stimulus]));
    if (error_second_beat[error_stimulus] >= 0) begin
      second_plan = error_gap > 1 ? error_lead[error_stimulus] + error_gap : error_second_lead[error_stimulus];
      if (beat_cycle[error_second_beat[error_stimulus]] - error_frame_cycle != second_plan)
        abort($sformatf("%s: second error beat taken at cycle %0d of the frame, planned at %0d", what,
                        beat_cycle[error_second_beat[error_stimulus]] - error_frame_cycle, second_plan));
    end
  endtask

  // T is the clk edge at which the core raises the request: two edges after the error beat is taken
  function automatic int error_rise();
    return error_frame_cycle + error_lead[error_stimulus] + 3;
  endfunction

  function automatic string error_title(input string kind, input int rise);
    return $sformatf("frame %0d, %s, %s (T %0.2f ns, apb_pclk edge at T+%0.2f)", frame_count, error_name[error_stimulus],
                     kind, clk_at(rise), pclk_at(pclk_after(clk_at(rise))) - clk_at(rise));
  endfunction

  function automatic string error_set_text(input int rise, input int set_low, input int set_high);
    if (set_low == set_high)
      return $sformatf(", F at T+%0.2f", pclk_at(set_low) - clk_at(rise));
    return $sformatf(", F at T+%0.2f or T+%0.2f", pclk_at(set_low) - clk_at(rise), pclk_at(set_high) - clk_at(rise));
  endfunction

  task automatic error_reference(input int stimulus);
    string what;
    error_frame_begin(stimulus, -1.0, 1);
    wait (!error_streaming);
    wait_stream(4000);
    end_stream();
    error_lead[stimulus] = beat_cycle[error_beat[stimulus]] - error_frame_cycle;
    if (error_second_beat[stimulus] >= 0)
      error_second_lead[stimulus] = beat_cycle[error_second_beat[stimulus]] - error_frame_cycle;
    what = $sformatf("frame %0d, reference for %s", frame_count, error_name[stimulus]);
    reg_read(ADDR_STATUS, 1'b0);
    error_judge(what, error_mask[stimulus], 1, apb_rdata);
    $display("error_crossing %s: error beat taken at cycle %0d, second at %0d", what, error_lead[stimulus],
             error_second_lead[stimulus]);
  endtask

  // reads of STATUS with setup edges around F, two apb_pclk cycles apart
  task automatic error_read_frame(input int stimulus, input int parity, input real offset_ns);
    int rise;
    int set_low;
    int set_high;
    int expected;
    string what;
    string seen;
    error_frame_begin(stimulus, offset_ns, 1);
    rise = error_rise();
    set_low = error_set_edge(rise, 1'b0);
    set_high = error_set_edge(rise, 1'b1);
    what = {error_title("reads around F", rise), error_set_text(rise, set_low, set_high)};
    seen = "";
    for (int slot = parity - 3; slot <= 3; slot += 2) begin
      status_at(set_low + slot, 1'b0, 32'd0);
      expected = error_state(set_low + slot - 1, set_low, set_high, -1, -1, -1, -1);
      error_judge($sformatf("%s, read set up at F%s", what, counted(slot)), error_mask[stimulus], expected, apb_rdata);
      seen = {seen, $sformatf(" F%s:%0d/%s", counted(slot), (apb_rdata & error_mask[stimulus]) != 0, shown(expected))};
    end
    error_frame_end(1'b0, what);
    $display("error_crossing %s:%s", what, seen);
  endtask

  // a write of one at W = F+shift, then reads until F+5 and after the stream
  task automatic error_clear_frame(input int stimulus, input int shift, input logic [31:0] clear, input real offset_ns);
    int rise;
    int set_low;
    int set_high;
    int write_edge;
    int read_edge;
    string what;
    string seen;
    error_frame_begin(stimulus, offset_ns, 1);
    rise = error_rise();
    set_low = error_set_edge(rise, 1'b0);
    set_high = error_set_edge(rise, 1'b1);
    write_edge = set_low + shift;
    what = {error_title($sformatf("write of one at F%s", counted(shift)), rise), error_set_text(rise, set_low, set_high)};
    seen = "";
    status_at(write_edge, 1'b1, clear);
    read_edge = write_edge + 2;
    while (read_edge <= set_high + 6) begin
      status_at(read_edge, 1'b0, 32'd0);
      for (int bit_index = 8; bit_index <= 9; bit_index++)
        if (error_mask[stimulus][bit_index])
          error_judge($sformatf("%s, read set up at F%s", what, counted(read_edge - set_low)), 32'd1 << bit_index,
                      error_state(read_edge - 1, set_low, set_high, -1, -1, clear[bit_index] ? write_edge : -1, -1),
                      apb_rdata);
      seen = {seen, $sformatf(" F%s:%03h", counted(read_edge - set_low), apb_rdata & STICKY)};
      read_edge += 2;
    end
    error_frame_end(1'b0, what);
    reg_read(ADDR_STATUS, 1'b0);
    for (int bit_index = 8; bit_index <= 9; bit_index++)
      if (error_mask[stimulus][bit_index])
        error_judge({what, ", read after the stream"}, 32'd1 << bit_index,
                    error_state(pclk_edges, set_low, set_high, -1, -1, clear[bit_index] ? write_edge : -1, -1), apb_rdata);
    $display("error_crossing %s:%s, then %03h", what, seen, apb_rdata & STICKY);
  endtask

  // Two errors of one kind in one crossing. The second is held by the core until the acknowledge
  // of the first has fallen, and gives a second set six to eight apb_pclk cycles after F.
  task automatic error_pair_frame(input int stimulus, input int gap, input int parity, input real offset_ns);
    int rise;
    int second_rise;
    int set_low;
    int set_high;
    int free_low;
    int free_high;
    int fall;
    int again_low;
    int again_high;
    int clear_edge;
    int read_edge;
    int plan [0:4];
    bit write [0:4];
    int expected;
    string what;
    string seen;
    error_frame_begin(stimulus, offset_ns, gap, 1'b1);
    rise = error_rise();
    second_rise = rise + error_second_gap(stimulus, gap);
    set_low = error_set_edge(rise, 1'b0);
    set_high = error_set_edge(rise, 1'b1);
    free_low = error_free(rise, 1'b0);
    free_high = error_free(rise, 1'b1);
    again_low = error_again(rise, second_rise, 1'b0);
    again_high = error_again(rise, second_rise, 1'b1);
    if (!error_pair_sharp(rise, second_rise))
      $display("error_crossing frame %0d: no start within %0d cycles puts every edge of the crossing clear of the other clock",
               frame_count, 2 * ERROR_PLAN_CYCLES);
    if (second_rise < free_high)
      error_held++;
    fall = error_ack_edge(set_high, 1'b1) + 2;
    what = $sformatf("%s, second error raised at T+%0d, F at T+%0.2f, request falls at T+%0d (%0.2f ns after an apb_pclk edge), G at T+%0d, set again at F+%0d to F+%0d",
                     error_title("two errors", rise), second_rise - rise, pclk_at(set_high) - clk_at(rise), fall - rise,
                     clk_at(fall) - pclk_at(pclk_after(clk_at(fall)) - 1), free_high - rise, again_low - set_low,
                     again_high - set_low);

    // read at F+1, clear at F+3, read on each side of the second set, clear, read
    clear_edge = set_high + 3;
    read_edge = again_low - parity;
    if (read_edge < clear_edge + 2)
      read_edge += 2;
    plan[0] = set_high + 1;
    write[0] = 1'b0;
    plan[1] = clear_edge;
    write[1] = 1'b1;
    plan[2] = read_edge;
    write[2] = 1'b0;
    plan[3] = read_edge + 2;
    write[3] = 1'b0;
    plan[4] = read_edge + 4;
    write[4] = 1'b1;
    seen = "";
    for (int step = 0; step < 5; step++) begin
      status_at(plan[step], write[step], write[step] ? error_mask[stimulus] : 32'd0);
      if (!write[step]) begin
        expected = error_state(plan[step] - 1, set_low, set_high, again_low, again_high, clear_edge, -1);
        error_judge($sformatf("%s, read set up at F%s", what, counted(plan[step] - set_low)), error_mask[stimulus],
                    expected, apb_rdata);
        seen = {seen, $sformatf(" F%s:%0d/%s", counted(plan[step] - set_low), (apb_rdata & error_mask[stimulus]) != 0,
                                shown(expected))};
      end
    end
    status_at(read_edge + 6, 1'b0, 32'd0);
    error_judge({what, ", read after the second clear"}, error_mask[stimulus],
                error_state(read_edge + 5, set_low, set_high, again_low, again_high, clear_edge, read_edge + 4), apb_rdata);
    error_frame_end(1'b0, what);
    reg_read(ADDR_STATUS, 1'b0);
    error_judge({what, ", read after the stream"}, error_mask[stimulus], 0, apb_rdata);
    $display("error_crossing %s:%s, %0d after two clears", what, seen, (apb_rdata & error_mask[stimulus]) != 0);
  endtask

  // after an APB reset: write the configuration and set RUN again, with a beat waiting at the input
  task automatic error_restart(input string what);
    wait_status(RUNNING | CORE_RESET, 32'd0, 400, "stopped after the APB reset");
    write_config();
    stream_beats(error_after_beat, error_after_beat + 1, error_after_sound, error_after_sound, SINK_READY, 0);
    fork
      start_block();
      error_ready_check(what);
    join
  endtask

  // rst_n falls in the cycle that ends at T+shift, mid-cycle, or nudge ns after that edge
  task automatic error_core_frame(input int stimulus, input int shift, input real nudge_ns, input real offset_ns,
                                  output int last);
    int rise;
    int set_high;
    int clear_low;
    int clear_high;
    int expected;
    int release_edge;
    real fall_ns;
    real release_ns;
    bit first;
    string what;
    error_frame_begin(stimulus, offset_ns, 1);
    rise = error_rise();
    set_high = error_set_edge(rise, 1'b1);
    last = error_ack_edge(set_high, 1'b1) + 2 - rise;
    fall_ns = nudge_ns == 0.0 ? reset_moment(rise + shift) : clk_at(rise + shift) + nudge_ns;
    clear_low = clk_after(fall_ns - EDGE_MARGIN_NS) + 2;
    clear_high = clk_after(fall_ns + EDGE_MARGIN_NS) + 2;
    expected = error_core_outcome(clk_at(rise), clk_at(clear_low), clk_at(clear_high));
    what = $sformatf("%s, C at T+%0.2f", error_title($sformatf("rst_n from T%s", counted(shift)), rise),
                     clk_at(clear_high) - clk_at(rise));
    if (nudge_ns != 0.0)
      what = {what, $sformatf(", rst_n falls %s ns from a clk edge", relative(nudge_ns))};

    wait_until(fall_ns);
    rst_n = 1'b0;
    release_ns = fall_ns + CORE_RESET_CYCLES * clk_period_ns;
    repeat (4) @(posedge clk);
    clk_step();
    source_enable <= 1'b0;
    sink_enable <= 1'b0;
    clk_step();
    source_first <= error_after_beat;
    source_end <= error_after_beat + 1;
    sink_first <= error_after_sound;
    sink_end <= error_after_sound;
    clk_step();
    source_enable <= 1'b1;
    sink_enable <= 1'b1;
    wait_until(release_ns);
    rst_n = 1'b1;
    release_edge = pclk_after($realtime);
    fork
      begin
        status_now(1'b0, 32'd0);
        first = (apb_rdata & error_mask[stimulus]) != 0;
        error_judge({what, ", read in the first apb_pclk cycle after rst_n rises"}, error_mask[stimulus], expected, apb_rdata);
        status_at(release_edge + 8, 1'b0, 32'd0);
        error_judge({what, ", read 8 apb_pclk cycles later"}, error_mask[stimulus], first, apb_rdata);
      end
      error_ready_check(what);
    join
    $display("error_crossing %s: %0d then %0d, expected %s", what, first, (apb_rdata & error_mask[stimulus]) != 0,
             shown(expected));
    error_frame_end(1'b1, what);
  endtask

  // apb_presetn falls in the cycle that ends at T+shift, or nudge ns from A when at_ack is set
  task automatic error_apb_frame(input int stimulus, input int shift, input bit at_ack, input real nudge_ns,
                                 input real offset_ns, output int last);
    int rise;
    int set_low;
    int set_high;
    int ack_low;
    int ack_high;
    int expected;
    int release_edge;
    real fall_ns;
    real release_ns;
    real distance;
    bit first;
    bit fifth;
    string what;
    error_frame_begin(stimulus, offset_ns, 1);
    rise = error_rise();
    set_low = error_set_edge(rise, 1'b0);
    set_high = error_set_edge(rise, 1'b1);
    ack_low = error_ack_edge(set_low, 1'b0);
    ack_high = error_ack_edge(set_high, 1'b1);
    last = ack_high + 2 - rise;
    if (at_ack)
      fall_ns = clk_at(ack_low) + nudge_ns;
    else
      fall_ns = reset_moment(rise + shift);
    if (fall_ns < clk_at(ack_low) - EDGE_MARGIN_NS)
      expected = 1;
    else if (fall_ns > clk_at(ack_high) + EDGE_MARGIN_NS)
      expected = 0;
    else
      expected = EITHER;
    what = $sformatf("%s, A at T+%0.2f", error_title(at_ack ? $sformatf("apb_presetn at A%s ns", relative(nudge_ns)) :
                     $sformatf("apb_presetn from T%s", counted(shift)), rise), clk_at(ack_high) - clk_at(rise));

    // the release is kept 2 ns or more from apb_pclk edges, so that the fifth edge after it is known
    release_ns = fall_ns + APB_RESET_CYCLES * pclk_period_ns;
    distance = release_ns - pclk_at(pclk_after(release_ns) - 1);
    if (distance < 2.0 || distance > pclk_period_ns - 2.0)
      release_ns += pclk_period_ns / 2.0;
    wait_until(fall_ns);
    apb_presetn = 1'b0;
    wait_until(release_ns);
    apb_presetn = 1'b1;
    release_edge = pclk_after(release_ns);
    status_now(1'b0, 32'd0);
    first = (apb_rdata & error_mask[stimulus]) != 0;
    error_judge({what, ", read in the first apb_pclk cycle after apb_presetn rises"}, error_mask[stimulus], 0, apb_rdata);
    status_at(release_edge + 5, 1'b0, 32'd0);
    fifth = (apb_rdata & error_mask[stimulus]) != 0;
    error_judge({what, ", read set up after the fifth edge after the rise"}, error_mask[stimulus], expected, apb_rdata);
    status_at(release_edge + 9, 1'b0, 32'd0);
    error_judge({what, ", read 9 apb_pclk cycles after the rise"}, error_mask[stimulus], expected, apb_rdata);
    $display("error_crossing %s: %0d, %0d after the fifth edge, then %0d, expected %s", what, first, fifth,
             (apb_rdata & error_mask[stimulus]) != 0, shown(expected));
    wait (!error_streaming);
    wait_stream(4000);
    error_restart(what);
    error_frame_end(1'b1, what);
  endtask

  // both resets fall together in the cycle that ends at T+shift
  task automatic error_both_frame(input int stimulus, input int shift, input bit apb_last, input real offset_ns,
                                  output int last);
    int rise;
    int set_high;
    real fall_ns;
    bit first;
    string what;
    string last_name;
    error_frame_begin(stimulus, offset_ns, 1);
    rise = error_rise();
    set_high = error_set_edge(rise, 1'b1);
    last = error_ack_edge(set_high, 1'b1) + 2 - rise;
    fall_ns = reset_moment(rise + shift);
    last_name = "rst_n";
    if (apb_last)
      last_name = "apb_presetn";
    what = error_title($sformatf("both resets from T%s, %s released last", counted(shift), last_name), rise);

    wait_until(fall_ns);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        clk_step();
        source_enable <= 1'b0;
        sink_enable <= 1'b0;
        wait_until(fall_ns + CORE_RESET_CYCLES * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        if (apb_last) begin
          wait (rst_n === 1'b1);
          @(posedge apb_pclk);
          wait_clear(pclk_period_ns / 2.0);
        end else begin
          wait_until(fall_ns + APB_RESET_CYCLES * pclk_period_ns);
        end
        apb_presetn = 1'b1;
      end
    join
    status_now(1'b0, 32'd0);
    first = (apb_rdata & error_mask[stimulus]) != 0;
    error_judge({what, ", read in the first apb_pclk cycle after both have ended"}, error_mask[stimulus], 0, apb_rdata);
    status_at(pclk_edges + 8, 1'b0, 32'd0);
    error_judge({what, ", read 8 apb_pclk cycles later"}, error_mask[stimulus], 0, apb_rdata);
    $display("error_crossing %s: %0d then %0d, expected 0", what, first, (apb_rdata & error_mask[stimulus]) != 0);
    error_restart(what);
    error_frame_end(1'b1, what);
  endtask

  // sweeps for one error kind

  task automatic error_sweep(input int single, input int alternate, input int pair, input real step);
    int last;
    int stimulus;

    // each reset started in each cycle from T-2 to the request's fall
    last = 12;
    for (int shift = ERROR_FIRST_SHIFT; shift <= last; shift++) begin
      stimulus = pick(0, 2) == 0 ? alternate : single;
      error_core_frame(stimulus, shift, 0.0, spread(shift - ERROR_FIRST_SHIFT, step), last);
    end
    last = 12;
    for (int shift = ERROR_FIRST_SHIFT; shift <= last; shift++)
      error_apb_frame(single, shift, 1'b0, 0.0, spread(shift - ERROR_FIRST_SHIFT + 3, step), last);
    last = 12;
    for (int shift = ERROR_FIRST_SHIFT; shift <= last; shift++)
      for (int order = 0; order < 2; order++) begin
        stimulus = pick(0, 2) == 0 ? alternate : single;
        error_both_frame(stimulus, shift, order == 1, spread(2 * (shift - ERROR_FIRST_SHIFT) + order + 1, step), last);
      end

    // reads and clears around F
    for (int parity = 0; parity < 2; parity++)
      error_read_frame(pick(0, 1) == 0 ? alternate : single, parity, spread(parity + 2, step));
    for (int shift = -3; shift <= 3; shift++)
      error_clear_frame(pick(0, 2) == 0 ? alternate : single, shift, error_mask[single], spread(shift + 9, step));

    // edges of the two clocks within a nanosecond of each other
    // (the apb_pclk edge lies between the two edges that C can take)
    error_read_frame(single, 0, 0.3);
    error_read_frame(single, 0, pclk_period_ns - 0.3);
    error_clear_frame(single, 0, error_mask[single], 0.4);
    error_clear_frame(single, 0, error_mask[single], pclk_period_ns - 0.4);
    error_core_frame(single, -1, -0.3, 12.8, last);
    error_core_frame(single, 0, 0.3, 18.5, last);
    error_apb_frame(single, 0, 1'b1, -0.3, spread(5, step), last);
    error_apb_frame(single, 0, 1'b1, 0.3, spread(6, step), last);

    // a second error within the crossing
    for (int index = 0; index < 6; index++)
      error_pair_frame(pair, pair == ERROR_STRAY_PAIR ? (index == 0 ? 1 : pick(8, 11)) : 1, index % 3 == 2,
                       spread(index, 4.3 + step));
  endtask

  task automatic test_error_crossing();
    int last;
    init_block();
    set_edge_origins();
    frame_count = 0;
    error_checks = 0;
    error_either = 0;
    error_held = 0;
    error_open_seen[0] = 0;
    error_open_seen[1] = 0;
    prepare_rows_case("header_pair", 2);
    for (int index = 0; index < 7; index++)
      error_case_config[index] = case_config[index][31:0];
    error_stimuli();

    // FRAME_ERR from beats that give no sounding, under a configuration drawn from the seed
    error_configure(1'b1);
    error_reference(ERROR_STRAY);
    error_reference(ERROR_REOPEN);
    error_reference(ERROR_STRAY_PAIR);
    error_sweep(ERROR_STRAY, ERROR_REOPEN, ERROR_STRAY_PAIR, 3.7);

    // HEADER_ERR and both kinds, under the case's own configuration
    error_configure(1'b0);
    error_reference(ERROR_HEADER);
    error_reference(ERROR_TRAFFIC);
    error_reference(ERROR_BOTH);
    error_reference(pick(0, 1) == 0 ? ERROR_HEADER_PAIR : ERROR_TRAFFIC_PAIR);
    error_sweep(ERROR_HEADER, ERROR_TRAFFIC, error_lead[ERROR_HEADER_PAIR] >= 0 ? ERROR_HEADER_PAIR : ERROR_TRAFFIC_PAIR, 5.9);
    for (int parity = 0; parity < 2; parity++)
      error_read_frame(ERROR_BOTH, parity, spread(parity, 7.3));
    error_clear_frame(ERROR_BOTH, 1, FRAME_ERR, spread(2, 7.3));
    error_clear_frame(ERROR_BOTH, -1, HEADER_ERR, spread(3, 7.3));
    error_core_frame(ERROR_BOTH, 0, 0.0, spread(4, 7.3), last);
    error_apb_frame(ERROR_BOTH, 1, 1'b0, 0.0, spread(5, 7.3), last);

    if (error_either != error_open_mark)
      error_open_frames++;
    $display("error_crossing: %0d frames, %0d checks, %0d of them open to either outcome", frame_count, error_checks,
             error_either);
    $display("error_crossing: %0d frames with checks open to either outcome, %0d of those checks read 0 and %0d read 1",
             error_open_frames, error_open_seen[0], error_open_seen[1]);
    $display("error_crossing: %0d second errors held by the core during the first one's crossing", error_held);
  endtask
