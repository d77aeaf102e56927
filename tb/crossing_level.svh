  // status level crossings

  localparam int LEVEL_IDLE_FALL = 0;
  localparam int LEVEL_IDLE_RISE = 1;
  localparam int LEVEL_COUNT = 2;
  localparam int LEVEL_RESET_RISE = 3;
  localparam int LEVEL_RESET_FALL = 4;

  localparam int LEVEL_READS_ONLY = 0;
  localparam int LEVEL_CORE = 1;
  localparam int LEVEL_APB = 2;
  localparam int LEVEL_BOTH_APB_FIRST = 3;
  localparam int LEVEL_BOTH_CORE_FIRST = 4;

  localparam int LEVEL_SHIFT_FIRST = -2;
  localparam int LEVEL_SHIFT_LAST = 3;
  localparam int LEVEL_PLAN_CYCLES = 48;
  localparam int LEVEL_STREAM_DELAY = 12;
  localparam int LEVEL_DEPTH = 256;
  localparam int LEVEL_READ_LIMIT = 40;
  localparam int LEVEL_AFTER_READS = 4;

  localparam int LEVEL_HEADER = 0;
  localparam int LEVEL_SAMPLE = 1;
  localparam int LEVEL_SAMPLE_LAST = 2;
  localparam int LEVEL_SOUNDING = 3;
  localparam int LEVEL_SOUNDING_LAST = 4;

  localparam int LEVEL_RUNNING = 0;
  localparam int LEVEL_IDLE = 1;
  localparam int LEVEL_IN_RESET = 2;
  localparam int LEVEL_SEGMENTS = 3;

  localparam int LEVEL_OLD = 0;
  localparam int LEVEL_NEW = 1;
  localparam int LEVEL_MIXED = 2;

  // port events of a frame, numbered by the clk edge at which they are taken
  bit level_recording = 1'b0;
  int level_port_total = 0;
  int level_port_edge [0:LEVEL_DEPTH-1];
  int level_port_kind [0:LEVEL_DEPTH-1];
  int level_port_rise [0:LEVEL_DEPTH-1];
  int level_ready_rise = 0;
  bit level_ready_seen = 1'b0;
  int level_taken_edge = 0;

  function automatic void level_port(input int kind);
    if (level_port_total < LEVEL_DEPTH) begin
      level_port_edge[level_port_total] = cycle + 1;
      level_port_kind[level_port_total] = kind;
      level_port_rise[level_port_total] = level_ready_rise;
      level_port_total++;
    end
  endfunction

  always @(posedge clk)
    if (level_recording) begin
      if (smp_valid && smp_ready === 1'b1)
        level_port(smp_header ? LEVEL_HEADER : smp_last ? LEVEL_SAMPLE_LAST : LEVEL_SAMPLE);
      if (snd_valid === 1'b1 && snd_ready)
        level_port(snd_last ? LEVEL_SOUNDING_LAST : LEVEL_SOUNDING);
    end

  always @(negedge clk) begin
    if (smp_ready === 1'b1 && !level_ready_seen)
      level_ready_rise = cycle;
    level_ready_seen = smp_ready === 1'b1;
  end

  // apb_pclk edge at which the block took up the transfer, seen as PREADY high
  always @(negedge apb_pclk)
    if (apb_psel && apb_pready === 1'b1)
      level_taken_edge = pclk_edges;

  // reads of a frame
  int level_read_total = 0;
  int level_read_setup [0:LEVEL_READ_LIMIT-1];
  int level_read_taken [0:LEVEL_READ_LIMIT-1];
  logic [11:0] level_read_address [0:LEVEL_READ_LIMIT-1];
  logic [31:0] level_read_value [0:LEVEL_READ_LIMIT-1];

  // resets of a frame, planned before it starts
  int level_core_total = 0;
  real level_core_fall [0:1];
  real level_core_rise [0:1];
  bit level_apb_planned = 1'b0;
  real level_apb_fall = 0.0;
  real level_apb_rise = 0.0;

  // core levels, as (time, value) changes in time order for each field
  int level_event_total = 0;
  real level_event_ns [0:LEVEL_DEPTH-1];
  int level_event_field [0:LEVEL_DEPTH-1];
  int level_event_value [0:LEVEL_DEPTH-1];

  // reference frames: edges of headers and of last soundings, from the frame's first edge
  int level_reference_header [0:1][0:1];
  int level_reference_last [0:1][0:1];
  int level_segment = 0;
  int level_frame_cycle = 0;
  int level_layout = -1;
  int level_checks = 0;
  int level_either = 0;
  int level_read_outcomes [0:2];
  int level_frame_outcomes [0:2];
  int level_margin_frames = 0;
  int level_beat_checks = 0;

  function automatic logic [11:0] level_other(input logic [11:0] address);
    return address == ADDR_STATUS ? ADDR_SEGMENTS : ADDR_STATUS;
  endfunction

  function automatic string level_register(input logic [11:0] address);
    if (address == ADDR_STATUS)
      return "STATUS";
    return "SEGMENTS";
  endfunction

  // reads

  task automatic level_store(input int setup_edge, input logic [11:0] address);
    if (apb_abandoned) begin
      fail($sformatf("frame %0d: read of %s set up at edge %0d was abandoned", frame_count, level_register(address),
                     setup_edge));
      return;
    end
    if (level_read_total >= LEVEL_READ_LIMIT)
      abort($sformatf("frame %0d: more than %0d reads", frame_count, LEVEL_READ_LIMIT));
    level_read_setup[level_read_total] = setup_edge;
    level_read_taken[level_read_total] = level_taken_edge;
    level_read_address[level_read_total] = address;
    level_read_value[level_read_total] = apb_rdata;
    level_read_total++;
  endtask

  task automatic level_read(input int setup_edge, input logic [11:0] address);
    transfer_at(setup_edge, OP_READ, 1'b0, address, 32'd0, 32'd0, 1'b0);
    level_store(setup_edge, address);
  endtask

  task automatic level_read_now(input logic [11:0] address);
    int setup_edge;
    setup_edge = pclk_after($realtime);
    apb_request(OP_READ, 1'b0, address, 32'd0, 32'd0, 1'b0, 1'b1);
    level_store(setup_edge, address);
  endtask

  // edge at which the block takes up a read set up at the given edge
  function automatic int level_take_edge(input int setup_edge);
    int live_edge;
    if (level_apb_planned && level_apb_rise < pclk_at(setup_edge)) begin
      live_edge = pclk_after(level_apb_rise) + 3;
      if (setup_edge < live_edge)
        return live_edge;
    end
    return setup_edge;
  endfunction

  // the moment at which the agent is free again after a read set up at the given edge
  function automatic real level_read_end(input int setup_edge);
    return pclk_at(level_take_edge(setup_edge) + 1) + pclk_period_ns / 2.0 + 0.01;
  endfunction

  // Reads back to back from the first edge. No read may still run when an APB reset falls, and
  // each release is met by a read set up in the first apb_pclk cycle after it, unless that read
  // would still run at the next release.
  task automatic level_reader(input int first_edge, input logic [11:0] first_address, input int limit, input int parity);
    real releases [0:3];
    int release_total;
    int release_index;
    int reads_after;
    int next;
    real stop_ns;
    real bound;
    real moment;
    logic [11:0] address;
    release_total = 0;
    for (int index = 0; index < level_core_total; index++)
      releases[release_total++] = level_core_rise[index];
    if (level_apb_planned)
      releases[release_total++] = level_apb_rise;
    for (int pass = 0; pass < release_total; pass++)
      for (int index = 0; index + 1 < release_total; index++)
        if (releases[index] > releases[index + 1]) begin
          moment = releases[index];
          releases[index] = releases[index + 1];
          releases[index + 1] = moment;
        end
    address = first_address;
    next = first_edge;
    release_index = 0;
    reads_after = 0;
    while (level_read_total < limit && (release_index < release_total || reads_after < LEVEL_AFTER_READS)) begin
      if (next <= pclk_edges)
        next = pclk_edges + 1;
      bound = release_index < release_total ? releases[release_index] : 1.0e12;
      stop_ns = level_apb_planned && level_apb_fall > $realtime ? level_apb_fall : 1.0e12;
      if (stop_ns < bound)
        bound = stop_ns;
      if (apb_presetn === 1'b1 && level_read_end(next) < bound - 1.0) begin
        level_read(next, address);
        address = level_other(address);
        next = pclk_edges + 1;
        if (release_index >= release_total)
          reads_after++;
      end else if (release_index < release_total) begin
        moment = releases[release_index];
        release_index++;
        wait_until(moment + 0.01);
        bound = release_index < release_total ? releases[release_index] : 1.0e12;
        if (level_apb_planned && level_apb_fall > $realtime && level_apb_fall < bound)
          bound = level_apb_fall;
        if (apb_presetn === 1'b1 && level_read_end(pclk_after($realtime)) < bound - 1.0) begin
          level_read_now(address);
          address = level_other(address);
          next = pclk_edges + 1 + parity;
          if (release_index >= release_total)
            reads_after++;
        end
      end else begin
        break;
      end
    end
  endtask

  // resets

  // The next header waits at the port from inside each core reset. It is held back where an APB
  // reset follows the release, since the run that the core starts at the release can then copy
  // the configuration registers just as they clear.
  task automatic level_core_pulses(input int post);
    int fall_edge;
    for (int index = 0; index < level_core_total; index++) begin
      wait_until(level_core_fall[index]);
      rst_n = 1'b0;
      fall_edge = clk_after(level_core_fall[index]);
      while (cycle < fall_edge + 3)
        @(negedge clk);
      wait_clear(clk_high_ns / 2.0);
      source_enable <= 1'b0;
      sink_enable <= 1'b0;
      if (!(level_apb_planned && level_apb_fall > level_core_rise[index]))
        stream(post, post + 1, SINK_READY, 0);
      wait_until(level_core_rise[index]);
      rst_n = 1'b1;
    end
  endtask

  task automatic level_apb_pulse();
    wait_until(level_apb_fall);
    apb_presetn = 1'b0;
    wait_until(level_apb_rise);
    apb_presetn = 1'b1;
  endtask

  // rst_n low for the minimum of 24 clk cycles from a moment in the cycle that ends at the given edge
  task automatic level_plan_core(input int edge_number);
    real fall;
    fall = reset_moment(edge_number);
    level_core_fall[level_core_total] = fall;
    level_core_rise[level_core_total] = clk_at(edge_number + CORE_RESET_CYCLES - 1) + fall - clk_at(edge_number - 1);
    level_core_total++;
  endtask

  task automatic level_plan_apb(input int edge_number, input bit after_core);
    level_apb_planned = 1'b1;
    level_apb_fall = reset_moment(edge_number);
    if (after_core)
      level_apb_rise = pclk_at(pclk_after(level_core_rise[level_core_total - 1])) + pclk_period_ns / 2.0;
    else
      level_apb_rise = level_apb_fall + APB_RESET_CYCLES * pclk_period_ns;
  endtask

  // core levels from the port events

  function automatic void level_add(input int field, input int edge_number, input int value);
    if (level_event_total < LEVEL_DEPTH) begin
      level_event_ns[level_event_total] = clk_at(edge_number);
      level_event_field[level_event_total] = field;
      level_event_value[level_event_total] = value;
      level_event_total++;
    end
  endfunction

  function automatic int level_initial(input int field);
    return field == LEVEL_RUNNING || field == LEVEL_IDLE ? 1 : 0;
  endfunction

  function automatic int level_value(input int field, input real moment);
    int value;
    value = level_initial(field);
    for (int index = 0; index < level_event_total; index++)
      if (level_event_field[index] == field && level_event_ns[index] <= moment)
        value = level_event_value[index];
    return value;
  endfunction

  // edges at which the core reset clears the core (C) and first releases it (U)
  function automatic int level_clear_edge(input int index);
    return clk_after(level_core_fall[index]) + 2;
  endfunction

  function automatic int level_live_edge(input int index);
    return clk_after(level_core_rise[index]) + 3;
  endfunction

  function automatic bit level_in_reset(input int edge_number);
    for (int index = 0; index < level_core_total; index++)
      if (edge_number >= level_clear_edge(index) && edge_number < level_live_edge(index))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit level_run_set(input real moment);
    return !(level_apb_planned && moment > level_apb_fall);
  endfunction

  task automatic level_build(input int first_edge, input int last_edge);
    int port;
    int rise_edge;
    int count_edge [0:7];
    int count_total;
    int count;
    int owed;
    bit open;
    bit sync_first;
    bit sync_second;
    bit running;
    bit core_run;
    bit idle_before;
    bit next_running;
    bit next_core_run;
    int stop_count;
    int next_stop;
    bit start_run;
    level_event_total = 0;

    // IDLE, CORE_RESET and SEGMENTS
    port = 0;
    rise_edge = -1;
    count_total = 0;
    count = 0;
    owed = 0;
    open = 1'b0;
    for (int edge_number = first_edge; edge_number <= last_edge; edge_number++) begin
      if (rise_edge == edge_number) begin
        level_add(LEVEL_IDLE, edge_number, 1);
        rise_edge = -1;
      end
      for (int index = 0; index < count_total; index++)
        if (count_edge[index] == edge_number) begin
          count++;
          level_add(LEVEL_SEGMENTS, edge_number, count);
        end
      for (int index = 0; index < level_core_total; index++) begin
        if (edge_number == level_clear_edge(index)) begin
          level_add(LEVEL_IDLE, edge_number, 0);
          level_add(LEVEL_IN_RESET, edge_number, 1);
          level_add(LEVEL_SEGMENTS, edge_number, 0);
          count = 0;
          count_total = 0;
          owed = 0;
          open = 1'b0;
          rise_edge = -1;
        end
        if (edge_number == level_live_edge(index)) begin
          level_add(LEVEL_IN_RESET, edge_number, 0);
          rise_edge = edge_number + 3;
        end
      end
      while (port < level_port_total && level_port_edge[port] <= edge_number) begin
        if (level_port_edge[port] == edge_number && !level_in_reset(edge_number)) begin
          case (level_port_kind[port])
            LEVEL_HEADER: begin
              if (rise_edge >= 0 && edge_number <= rise_edge - 1)
                rise_edge = -1;
              if (!level_in_reset(edge_number + 1))
                level_add(LEVEL_IDLE, edge_number + 1, 0);
              open = 1'b1;
            end
            LEVEL_SAMPLE:
              owed++;
            LEVEL_SAMPLE_LAST: begin
              owed++;
              open = 1'b0;
            end
            default: begin
              owed--;
              if (owed == 0 && !open)
                rise_edge = edge_number + 5;
              if (level_port_kind[port] == LEVEL_SOUNDING_LAST && count_total < 8)
                count_edge[count_total++] = edge_number + 2;
            end
          endcase
        end
        port++;
      end
    end

    // RUNNING, from the run handshake at each clk edge, with RUN as the APB side holds it
    sync_first = 1'b1;
    sync_second = 1'b1;
    running = 1'b1;
    core_run = 1'b1;
    stop_count = 0;
    for (int edge_number = first_edge + 1; edge_number <= last_edge; edge_number++) begin
      if (level_in_reset(edge_number) && !(edge_number == level_clear_edge(0) ||
          (level_core_total > 1 && edge_number == level_clear_edge(1))))
        continue;
      idle_before = level_value(LEVEL_IDLE, clk_at(edge_number - 1) + 0.001);
      start_run = sync_second & ~running;
      next_running = running;
      next_core_run = core_run;
      if (start_run) begin
        next_running = 1'b1;
        next_core_run = 1'b1;
      end else begin
        if (!sync_second)
          next_core_run = 1'b0;
        if (running & ~core_run & idle_before & (stop_count == 7))
          next_running = 1'b0;
      end
      if (core_run)
        next_stop = 0;
      else if (stop_count != 7)
        next_stop = stop_count + 1;
      else
        next_stop = stop_count;
      sync_second = sync_first;
      sync_first = level_run_set(clk_at(edge_number));
      if (next_running != running)
        level_add(LEVEL_RUNNING, edge_number, next_running);
      running = next_running;
      core_run = next_core_run;
      stop_count = next_stop;
      if (level_in_reset(edge_number)) begin
        if (running)
          level_add(LEVEL_RUNNING, edge_number, 0);
        sync_first = 1'b0;
        sync_second = 1'b0;
        running = 1'b0;
        core_run = 1'b0;
        stop_count = 0;
      end
    end

    // keep each field in time order, ties in the order of adding
    for (int pass = 0; pass < level_event_total; pass++)
      for (int index = 0; index + 1 < level_event_total; index++)
        if (level_event_ns[index] > level_event_ns[index + 1] + 0.0001) begin
          real moment;
          int field;
          int value;
          moment = level_event_ns[index];
          field = level_event_field[index];
          value = level_event_value[index];
          level_event_ns[index] = level_event_ns[index + 1];
          level_event_field[index] = level_event_field[index + 1];
          level_event_value[index] = level_event_value[index + 1];
          level_event_ns[index + 1] = moment;
          level_event_field[index + 1] = field;
          level_event_value[index + 1] = value;
        end
  endtask

  // the register value that a field gives, SEGMENTS in Gray code so a mix can be told
  function automatic logic [15:0] level_code(input int field, input int value);
    logic [15:0] count;
    if (field != LEVEL_SEGMENTS)
      return 16'(value & 1);
    count = 16'(value);
    return count ^ (count >> 1);
  endfunction

  // judging: a read returns each level as the core held it at the apb_pclk edge two before the
  // one at which the block takes the read up; within EDGE_MARGIN_NS of a change either value passes

  task automatic level_judge(input string what, output int frame_outcome);
    int taken;
    int first_field;
    int last_field;
    int live_edge;
    int outcome;
    bit open;
    bit cleared;
    bit bad;
    real sample_ns;
    logic [15:0] must;
    logic [15:0] may;
    logic [15:0] code;
    logic [15:0] seen_code;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    string expected;
    frame_outcome = -1;
    for (int read = 0; read < level_read_total; read++) begin
      taken = level_read_taken[read];
      seen = level_read_value[read];
      if (taken != level_take_edge(level_read_setup[read]))
        fail($sformatf("%s: read of %s set up at edge %0d taken up at edge %0d, expected %0d", what,
                       level_register(level_read_address[read]), level_read_setup[read], taken,
                       level_take_edge(level_read_setup[read])));
      cleared = 1'b0;
      if (level_apb_planned && level_apb_rise < pclk_at(taken)) begin
        live_edge = pclk_after(level_apb_rise) + 2;
        cleared = taken - 2 < live_edge;
      end
      sample_ns = pclk_at(taken - 2);
      if (level_read_address[read] == ADDR_STATUS) begin
        first_field = LEVEL_RUNNING;
        last_field = LEVEL_IN_RESET;
      end else begin
        first_field = LEVEL_SEGMENTS;
        last_field = LEVEL_SEGMENTS;
      end
      open = 1'b0;
      bad = 1'b0;
      old_value = 32'd0;
      new_value = 32'd0;
      for (int field = first_field; field <= last_field; field++) begin
        if (cleared) begin
          must = 16'd0;
          may = 16'd0;
        end else begin
          must = level_code(field, level_value(field, sample_ns - EDGE_MARGIN_NS));
          may = must;
          for (int index = 0; index < level_event_total; index++)
            if (level_event_field[index] == field && level_event_ns[index] > sample_ns - EDGE_MARGIN_NS &&
                level_event_ns[index] <= sample_ns + EDGE_MARGIN_NS) begin
              code = level_code(field, level_event_value[index]);
              must &= code;
              may |= code;
            end
        end
        if (field == LEVEL_SEGMENTS) begin
          seen_code = seen[15:0] ^ (seen[15:0] >> 1);
          if (cleared) begin
            old_value[15:0] = 16'd0;
            new_value[15:0] = 16'd0;
          end else begin
            old_value[15:0] = 16'(level_value(field, sample_ns - EDGE_MARGIN_NS));
            new_value[15:0] = 16'(level_value(field, sample_ns + EDGE_MARGIN_NS));
          end
        end else begin
          seen_code = {15'd0, seen[field]};
          if (!cleared) begin
            old_value[field] = level_value(field, sample_ns - EDGE_MARGIN_NS) & 1;
            new_value[field] = level_value(field, sample_ns + EDGE_MARGIN_NS) & 1;
          end
        end
        if ((seen_code & ~may) != 16'd0 || (~seen_code & must) != 16'd0)
          bad = 1'b1;
        if (must != may)
          open = 1'b1;
      end
      if (level_read_address[read] == ADDR_STATUS && (seen & STICKY) != 32'd0)
        bad = 1'b1;
      if (level_read_address[read] == ADDR_SEGMENTS && seen[31:16] != 16'd0)
        bad = 1'b1;

      if (open)
        expected = $sformatf("0x%0h or 0x%0h (edges within %0.1f ns)", old_value, new_value, EDGE_MARGIN_NS);
      else if (cleared)
        expected = "0 (synchronizers refilling after the APB reset)";
      else
        expected = $sformatf("0x%0h", old_value);
      level_checks++;
      if (bad)
        fail($sformatf("%s: %s read set up at edge %0d, taken at edge %0d (state at %0.2f ns): 0x%0h, expected %s", what,
                       level_register(level_read_address[read]), level_read_setup[read], taken, sample_ns, seen, expected));
      if (open) begin
        level_either++;
        if (level_read_address[read] == ADDR_STATUS)
          seen = seen & 32'h7;
        outcome = seen == old_value ? LEVEL_OLD : seen == new_value ? LEVEL_NEW : LEVEL_MIXED;
        level_read_outcomes[outcome]++;
        frame_outcome = frame_outcome < 0 || frame_outcome == outcome ? outcome : LEVEL_MIXED;
        if (outcome == LEVEL_OLD)
          expected = "old value";
        else if (outcome == LEVEL_NEW)
          expected = "new value";
        else
          expected = "a mix";
        $display("level_crossing %s: %s taken at edge %0d, a change within %0.1f ns of edge %0d: 0x%0h, %s", what,
                 level_register(level_read_address[read]), taken, EDGE_MARGIN_NS, taken - 2, seen, expected);
      end
    end
  endtask

  // The first header offered after the last reset must be taken at the edge that ends the first
  // cycle in which smp_ready is high.
  task automatic level_check_beat(input string what, input real release_ns);
    bit found;
    level_beat_checks++;
    level_checks++;
    found = 1'b0;
    for (int index = 0; index < level_port_total && !found; index++)
      if (level_port_kind[index] == LEVEL_HEADER && clk_at(level_port_edge[index]) > release_ns) begin
        found = 1'b1;
        if (level_port_rise[index] < clk_after(release_ns) || level_port_edge[index] != level_port_rise[index] + 1)
          fail($sformatf("%s: first header after the reset taken at edge %0d, smp_ready rose at edge %0d", what,
                         level_port_edge[index], level_port_rise[index]));
      end
    if (!found)
      fail($sformatf("%s: no header taken after the reset", what));
  endtask

  task automatic level_drain(input string what);
    int quiet;
    int last_source;
    int last_sink;
    quiet = 0;
    last_source = source_position;
    last_sink = sink_position;
    while (!(source_position >= source_end && !smp_valid && sink_position >= sink_end)) begin
      @(posedge clk);
      if (source_position != last_source || sink_position != last_sink)
        quiet = 0;
      else
        quiet++;
      last_source = source_position;
      last_sink = sink_position;
      if (quiet > 4000) begin
        fail($sformatf("%s: stream stalled at beat %0d of %0d, sounding %0d of %0d", what, source_position, source_end,
                       sink_position, sink_end));
        return;
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // frames

  task automatic level_frame_begin();
    frame_count++;
    pulse_core_reset(CORE_RESET_CYCLES, 3.0);
    wait_status(RUNNING | IDLE | CORE_RESET, RUNNING | IDLE, 200, "RUNNING and IDLE after the frame's core reset");
    @(negedge clk);
    if (clk_at(cycle) - clk_rise_ns > 0.001 || clk_rise_ns - clk_at(cycle) > 0.001)
      abort("clk edges drift from their period");
    level_core_total = 0;
    level_apb_planned = 1'b0;
    level_read_total = 0;
    level_port_total = 0;
  endtask

  // waits until the change, lead edges after the frame's first edge, lands the planned time
  // before the next apb_pclk edge
  task automatic level_place(input int lead, input real offset_ns);
    int wait_cycles;
    real best;
    real distance;
    real change_ns;
    wait_cycles = 0;
    best = 1.0e9;
    for (int step = 0; step < LEVEL_PLAN_CYCLES && offset_ns > 0.0; step++) begin
      change_ns = clk_at(cycle + step + lead);
      distance = pclk_at(pclk_after(change_ns)) - change_ns - offset_ns;
      if (distance < 0.0)
        distance = -distance;
      if (distance < best) begin
        best = distance;
        wait_cycles = step;
      end
    end
    repeat (wait_cycles) @(negedge clk);
    level_frame_cycle = cycle;
    level_recording = 1'b1;
  endtask

  task automatic level_stream_frame();
    if (level_layout >= 0) begin
      repeat (LEVEL_STREAM_DELAY) @(negedge clk);
      stream(level_segment, level_segment + 1 + level_layout, SINK_READY, 0);
    end
  endtask

  task automatic level_reference(input int layout);
    int headers;
    int lasts;
    level_layout = layout;
    level_frame_begin();
    level_place(0, -1.0);
    level_stream_frame();
    level_drain("reference frame");
    end_stream();
    level_recording = 1'b0;
    headers = 0;
    lasts = 0;
    for (int index = 0; index < level_port_total; index++) begin
      if (level_port_kind[index] == LEVEL_HEADER && headers < 2)
        level_reference_header[layout][headers++] = level_port_edge[index] - level_frame_cycle;
      if (level_port_kind[index] == LEVEL_SOUNDING_LAST && lasts < 2)
        level_reference_last[layout][lasts++] = level_port_edge[index] - level_frame_cycle;
    end
    if (headers != layout + 1 || lasts != layout + 1)
      abort($sformatf("reference frame of %0d segments: %0d headers and %0d last soundings taken", layout + 1, headers, lasts));
    $display("level_crossing reference, %0d segments: headers at edges %0d and %0d, last soundings at %0d and %0d",
             layout + 1, level_reference_header[layout][0], layout ? level_reference_header[layout][1] : -1,
             level_reference_last[layout][0], layout ? level_reference_last[layout][1] : -1);
  endtask

  function automatic string level_change_name(input int change);
    case (change)
      LEVEL_IDLE_FALL: return "IDLE falling";
      LEVEL_IDLE_RISE: return "IDLE rising";
      LEVEL_COUNT: return "SEGMENTS counting";
      LEVEL_RESET_RISE: return "CORE_RESET rising";
      default: return "CORE_RESET falling";
    endcase
  endfunction

  function automatic string level_kind_name(input int kind);
    case (kind)
      LEVEL_READS_ONLY: return "reads alone";
      LEVEL_CORE: return "rst_n";
      LEVEL_APB: return "apb_presetn";
      LEVEL_BOTH_APB_FIRST: return "both, apb_presetn released first";
      default: return "both, rst_n released first";
    endcase
  endfunction

  // One frame: the change lands at clk edge T, offset_ns before the next apb_pclk edge, and a
  // reset of the given kind falls in the clk cycle that ends at T + shift.
  task automatic level_frame(input int change, input int kind, input int shift, input int parity, input real offset_ns);
    int lead;
    int target;
    int change_edge;
    int first_edge;
    int base_edge;
    int header;
    int outcome;
    int reference_edge;
    int first_header;
    int first_last;
    bit restore;
    real release_ns;
    logic [11:0] first_address;
    string what;
    string traffic;

    // traffic before the change, varied by the seed
    target = 0;
    case (change)
      LEVEL_IDLE_FALL, LEVEL_IDLE_RISE: level_layout = pick(0, 1);
      LEVEL_COUNT: begin
        level_layout = pick(0, 1);
        target = level_layout == 1 ? pick(0, 1) : 0;
      end
      default: level_layout = kind == LEVEL_READS_ONLY ? 0 : pick(-1, 1);
    endcase
    case (change)
      LEVEL_IDLE_FALL: lead = level_reference_header[level_layout][0] + 1;
      LEVEL_IDLE_RISE: lead = level_reference_last[level_layout][level_layout] + 5;
      LEVEL_COUNT: lead = level_reference_last[level_layout][target] + 2;
      default: begin
        if (level_layout < 0)
          base_edge = LEVEL_STREAM_DELAY + 20;
        else if (level_layout == 1)
          base_edge = level_reference_header[1][1] + pick(2, 16);
        else
          base_edge = level_reference_last[0][0] + 8 + pick(0, 8);
        lead = change == LEVEL_RESET_RISE ? base_edge + 2 : base_edge + CORE_RESET_CYCLES + 3;
      end
    endcase
    if (level_layout < 0)
      traffic = "no traffic";
    else if (level_layout == 0)
      traffic = "one segment";
    else if (change != LEVEL_COUNT)
      traffic = "two segments";
    else if (target == 0)
      traffic = "two segments, the second open";
    else
      traffic = "two segments, the second counting";

    level_frame_begin();
    level_place(lead, offset_ns);
    change_edge = level_frame_cycle + lead;

    // resets
    if (change == LEVEL_RESET_RISE)
      level_plan_core(change_edge - 2);
    if (change == LEVEL_RESET_FALL)
      level_plan_core(change_edge - CORE_RESET_CYCLES - 3);
    if (kind == LEVEL_CORE || kind == LEVEL_BOTH_APB_FIRST || kind == LEVEL_BOTH_CORE_FIRST)
      level_plan_core(change_edge + shift);
    if (kind == LEVEL_APB || kind == LEVEL_BOTH_APB_FIRST || kind == LEVEL_BOTH_CORE_FIRST)
      level_plan_apb(change_edge + shift, kind == LEVEL_BOTH_CORE_FIRST);
    if (change == LEVEL_RESET_FALL && level_live_edge(0) != change_edge)
      abort($sformatf("frame %0d: CORE_RESET planned to fall at edge %0d, not %0d", frame_count, level_live_edge(0),
                      change_edge));
    if (change == LEVEL_RESET_RISE && level_clear_edge(0) != change_edge)
      abort($sformatf("frame %0d: CORE_RESET planned to rise at edge %0d, not %0d", frame_count, level_clear_edge(0),
                      change_edge));
    restore = level_apb_planned;
    release_ns = level_apb_planned ? level_apb_rise : -1.0;
    for (int index = 0; index < level_core_total; index++)
      if (level_core_rise[index] > release_ns)
        release_ns = level_core_rise[index];

    what = $sformatf("frame %0d, %s, %s", frame_count, level_change_name(change), level_kind_name(kind));
    if (kind != LEVEL_READS_ONLY)
      what = {what, $sformatf(" from T%s", counted(shift))};
    what = {what, $sformatf(", %s (T at %0.2f ns, next apb_pclk edge at T+%0.2f)", traffic, clk_at(change_edge),
                            pclk_at(pclk_after(clk_at(change_edge))) - clk_at(change_edge))};

    // reads: the changing register sits on the edges next to the change in one parity, the other
    // register in the other
    first_address = change == LEVEL_COUNT ? ADDR_STATUS : ADDR_SEGMENTS;
    if (kind == LEVEL_READS_ONLY) begin
      first_edge = pclk_after(clk_at(change_edge)) - 1 + parity;
    end else begin
      first_edge = pclk_after(clk_at(change_edge)) - 3 + (shift & 1);
      if ((shift + 2) % 4 >= 2)
        first_address = level_other(first_address);
    end
    if (first_edge <= pclk_edges + 1)
      first_edge = pclk_edges + 2;

    fork
      level_stream_frame();
      level_reader(first_edge, first_address, kind == LEVEL_READS_ONLY && level_core_total == 0 ? 4 : LEVEL_READ_LIMIT,
                   parity);
      if (level_core_total > 0)
        level_core_pulses(level_segment);
      if (level_apb_planned)
        level_apb_pulse();
    join

    // after an APB reset the block is started again, with a header waiting for smp_ready
    if (restore) begin
      if (source_enable) begin
        wait_source_parked(40);
        if (source_position >= source_end || !stim[source_position][65]) begin
          level_drain(what);
          stream(level_segment, level_segment + 1, SINK_READY, 0);
        end
      end else begin
        stream(level_segment, level_segment + 1, SINK_READY, 0);
      end
      wait_status(RUNNING | CORE_RESET, 32'd0, 400, "stopped after the APB reset");
      write_config();
      start_block();
    end
    if (release_ns > 0.0)
      level_check_beat(what, release_ns);
    level_drain(what);
    end_stream();
    level_recording = 1'b0;

    // up to its first reset the frame must repeat the reference
    first_header = -1;
    first_last = -1;
    for (int index = level_port_total - 1; index >= 0; index--) begin
      if (level_port_kind[index] == LEVEL_HEADER)
        first_header = level_port_edge[index];
      if (level_port_kind[index] == LEVEL_SOUNDING_LAST)
        first_last = level_port_edge[index];
    end
    if (level_layout >= 0) begin
      reference_edge = level_frame_cycle + level_reference_header[level_layout][0];
      if ((level_core_total == 0 || level_clear_edge(0) > reference_edge) && first_header != reference_edge)
        fail($sformatf("%s: first header taken at edge %0d, the reference takes it at %0d", what, first_header,
                       reference_edge));
      reference_edge = level_frame_cycle + level_reference_last[level_layout][0];
      if ((level_core_total == 0 || level_clear_edge(0) > reference_edge + 2) && !level_apb_planned &&
          first_last != reference_edge)
        fail($sformatf("%s: first last sounding taken at edge %0d, the reference takes it at %0d", what, first_last,
                       reference_edge));
    end

    // the reader starts 10 ps after a release, so a release just before an edge is met at the next
    if (release_ns > 0.0) begin
      bit first_read;
      first_read = 1'b0;
      for (int read = 0; read < level_read_total; read++)
        if (level_read_setup[read] == pclk_after(release_ns + 0.01))
          first_read = 1'b1;
      if (!first_read)
        fail($sformatf("%s: no read set up in the first apb_pclk cycle after the reset ended", what));
    end

    level_build(level_frame_cycle, level_frame_cycle + 2000);
    level_judge(what, outcome);
    if (outcome >= 0) begin
      level_margin_frames++;
      level_frame_outcomes[outcome]++;
    end
    if (outcome < 0)
      traffic = "";
    else if (outcome == LEVEL_OLD)
      traffic = ", edges within the margin, old value taken";
    else if (outcome == LEVEL_NEW)
      traffic = ", edges within the margin, new value taken";
    else
      traffic = ", edges within the margin, both or a mix taken";
    $display("level_crossing %s: %0d reads%s", what, level_read_total, traffic);
  endtask

  task automatic test_level_crossing();
    int changes [0:2];
    int index;
    init_block();
    set_edge_origins();
    frame_count = 0;
    level_checks = 0;
    level_either = 0;
    level_margin_frames = 0;
    level_beat_checks = 0;
    for (int outcome = 0; outcome < 3; outcome++) begin
      level_read_outcomes[outcome] = 0;
      level_frame_outcomes[outcome] = 0;
    end

    // a case with a one-sample segment followed by a longer one, its configuration by the seed
    if (pick(0, 1) == 0) begin
      prepare_case("short");
      level_segment = 1;
    end else begin
      prepare_case("capture");
      level_segment = 3;
    end
    if (segment_length[level_segment] != 1 || level_segment + 1 >= segment_total)
      abort($sformatf("case %s: segment %0d is not a single sample followed by another segment", case_name, level_segment));
    level_reference(0);
    level_reference(1);

    // reads at every edge around each change, with the change within the margin of an apb_pclk edge
    // in two of each three frames
    index = 0;
    for (int change = LEVEL_IDLE_FALL; change <= LEVEL_RESET_FALL; change++)
      for (int parity = 0; parity < 2; parity++) begin
        level_frame(change, LEVEL_READS_ONLY, 0, parity, spread(index, 5.3));
        index++;
        level_frame(change, LEVEL_READS_ONLY, 0, parity, 0.4);
        level_frame(change, LEVEL_READS_ONLY, 0, parity, pclk_period_ns - 0.4);
      end

    // each reset started in each cycle of each change
    changes[0] = LEVEL_IDLE_FALL;
    changes[1] = LEVEL_IDLE_RISE;
    changes[2] = LEVEL_COUNT;
    for (int which = 0; which < 3; which++)
      for (int kind = LEVEL_CORE; kind <= LEVEL_BOTH_CORE_FIRST; kind++)
        for (int shift = LEVEL_SHIFT_FIRST; shift <= LEVEL_SHIFT_LAST; shift++)
        begin
          level_frame(changes[which], kind, shift, shift & 1,
                      (shift + kind) % 5 == 0 ? ((shift & 1) ? 0.5 : pclk_period_ns - 0.5) : spread(index, 3.7));
          index++;
        end
    for (int shift = LEVEL_SHIFT_FIRST; shift <= LEVEL_SHIFT_LAST; shift++) begin
      level_frame(LEVEL_RESET_RISE, LEVEL_APB, shift, shift & 1, spread(index, 3.7));
      index++;
    end
    for (int kind = LEVEL_CORE; kind <= LEVEL_BOTH_CORE_FIRST; kind++)
      for (int shift = LEVEL_SHIFT_FIRST; shift <= LEVEL_SHIFT_LAST; shift++)
      begin
        level_frame(LEVEL_RESET_FALL, kind, shift, shift & 1,
                    (shift + kind) % 5 == 0 ? pclk_period_ns - 0.5 : spread(index, 3.7));
        index++;
      end

    if (level_margin_frames == 0)
      fail("no frame put a change within the margin of an apb_pclk edge");
    $display("level_crossing: %0d frames, %0d checks, %0d of them open to either outcome", frame_count, level_checks,
             level_either);
    $display("level_crossing: %0d frames with a change within %0.1f ns of an apb_pclk edge: %0d took the old value, %0d the new, %0d both or a mix",
             level_margin_frames, EDGE_MARGIN_NS, level_frame_outcomes[LEVEL_OLD], level_frame_outcomes[LEVEL_NEW],
             level_frame_outcomes[LEVEL_MIXED]);
    $display("level_crossing: reads open to either outcome: %0d old, %0d new, %0d mix", level_read_outcomes[LEVEL_OLD],
             level_read_outcomes[LEVEL_NEW], level_read_outcomes[LEVEL_MIXED]);
  endtask
