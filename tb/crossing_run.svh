  // run handshake crossing

  localparam int RUN_RISE = 0;
  localparam int RUN_FALL = 1;

  localparam int RUN_CORE = 0;
  localparam int RUN_APB = 1;
  localparam int RUN_BOTH_CORE_LAST = 2;
  localparam int RUN_BOTH_APB_LAST = 3;

  localparam int RUN_WRITTEN = 0;
  localparam int RUN_DEFAULTS = 1;

  localparam int RUN_SAMPLES = 4;
  localparam int RUN_NONE = -1;
  localparam int RUN_NEVER = 1 << 29;
  localparam int RUN_FIRST_SHIFT = -2;
  localparam real RUN_RISE_SPAN_NS = 76.6;
  localparam real RUN_READ_SPAN_NS = 60.0;
  localparam int RUN_TRACE = 2048;
  localparam int RUN_ITEMS = 128;
  localparam int RUN_ACCESSES = 24;
  localparam real RUN_FAR_NS = 1.0e12;

  // Soundings of the frame segment (the first four samples of segment 1 of config_a, with a
  // count of 4) under the case's configuration and under the register reset values, from
  // model/ibp_model.py at TAPS 2.
  logic [64:0] run_sounding [0:1][0:RUN_SAMPLES-1];
  localparam logic [63:0] RUN_HEADER = 64'h025f_001f_f702_0011;

  int run_regs = RUN_DEFAULTS;
  int run_stim_base = 0;
  int run_expect_base = 0;
  int run_fill_index = RUN_NONE;
  int run_fill_segment = 0;
  int run_fill_kind [0:1];
  real run_apb_fall_ns = RUN_FAR_NS;
  int run_trace_base = 0;
  bit run_ready_trace [0:RUN_TRACE-1];
  int run_offset [0:RUN_SAMPLES-1];
  bit run_moved = 1'b0;

  // frame plan and what the ports showed
  int run_transfer;
  int run_kind;
  bit run_open;
  int run_write_edge;
  real run_write_ns;
  real run_fall_ns;
  real run_core_rise_ns;
  real run_apb_rise_ns;
  int run_header_plan;
  int run_release_plan;
  int run_access_count;
  int run_access_edge [0:RUN_ACCESSES-1];
  bit run_access_write [0:RUN_ACCESSES-1];
  logic [11:0] run_access_address [0:RUN_ACCESSES-1];
  logic [31:0] run_access_data [0:RUN_ACCESSES-1];
  bit run_access_refused [0:RUN_ACCESSES-1];

  // prediction items of one frame
  int run_item_count;
  int run_sink_errors;
  int run_order_expected [0:3][0:RUN_ITEMS-1];
  bit run_order_valid [0:3];
  string run_item_name [0:RUN_ITEMS-1];
  int run_item_expected [0:RUN_ITEMS-1];
  int run_item_seen [0:RUN_ITEMS-1];
  bit run_item_free [0:RUN_ITEMS-1];

  // totals
  int run_checks = 0;
  int run_either = 0;
  int run_near_frames = 0;
  int run_near_early = 0;
  int run_near_late = 0;
  int run_near_both = 0;
  int run_read_either [0:1];
  int run_fate [0:3];
  int run_after [0:1];
  int run_refusals = 0;
  int run_failed_frames = 0;

  always @(negedge clk) begin : run_monitor
    int index;
    index = cycle - run_trace_base;
    if (index >= 0 && index < RUN_TRACE)
      run_ready_trace[index] = smp_ready === 1'b1;
    if (run_fill_index >= 0 && source_position > run_fill_index && beat_cycle[run_fill_index] >= 0) begin
      run_fill(run_fill_segment, run_content(clk_at(beat_cycle[run_fill_index] - 1)));
      run_fill_index = RUN_NONE;
    end
  end

  // configuration held by the registers at a moment of the frame
  function automatic int run_content(input real moment);
    return moment > run_apb_fall_ns ? RUN_DEFAULTS : run_regs;
  endfunction

  function automatic void run_fill(input int first, input int kind);
    for (int segment = first; segment < 2; segment++) begin
      run_fill_kind[segment] = kind;
      for (int index = 0; index < RUN_SAMPLES; index++)
        sounding_expect[run_expect_base + segment * RUN_SAMPLES + index] = run_sounding[kind][index];
    end
  endfunction

  function automatic int run_header(input int segment);
    return run_stim_base + segment * (RUN_SAMPLES + 1);
  endfunction

  function automatic int run_soundings(input int segment);
    return run_expect_base + segment * RUN_SAMPLES;
  endfunction

  // edge order with a margin: 1 if the clk edge comes after the moment, 0 if before, EITHER within the margin
  function automatic int run_after_edge(input int number, input real moment);
    if (clk_at(number) > moment + EDGE_MARGIN_NS)
      return 1;
    if (clk_at(number) < moment - EDGE_MARGIN_NS)
      return 0;
    return EITHER;
  endfunction

  // value of a core flag set at one clk edge and cleared at another, as seen at a moment
  function automatic int run_level_at(input int set_edge, input int clear_edge, input real moment);
    int after_set;
    int after_clear;
    if (set_edge >= RUN_NEVER || set_edge >= clear_edge)
      return 0;
    after_set = set_edge <= -RUN_NEVER ? 0 : run_after_edge(set_edge, moment);
    after_clear = clear_edge >= RUN_NEVER ? 1 : run_after_edge(clear_edge, moment);
    if (after_set == 1 || after_clear == 0)
      return 0;
    if (after_set == 0 && after_clear == 1)
      return 1;
    return EITHER;
  endfunction

  function automatic int run_or(input int first, input int second);
    if (first == 1 || second == 1)
      return 1;
    if (first == EITHER || second == EITHER)
      return EITHER;
    return 0;
  endfunction

  function automatic int run_max(input int first, input int second);
    return first > second ? first : second;
  endfunction

  function automatic int run_min(input int first, input int second);
    return first < second ? first : second;
  endfunction

  task automatic run_item(input string name, input int expected, input int seen);
    if (run_item_count >= RUN_ITEMS) begin
      fail($sformatf("frame %0d: more than %0d checks", frame_count, RUN_ITEMS));
      return;
    end
    run_item_name[run_item_count] = name;
    run_item_expected[run_item_count] = expected;
    run_item_seen[run_item_count] = seen;
    run_item_free[run_item_count] = expected == EITHER;
    run_item_count++;
  endtask

  function automatic int run_mismatches();
    int count;
    count = 0;
    for (int index = 0; index < run_item_count; index++)
      if (run_item_expected[index] != EITHER && run_item_expected[index] != run_item_seen[index])
        count++;
    return count;
  endfunction

  // smp_ready after the given clk edges
  function automatic int run_ready_wrong(input int first, input int last, input bit value);
    int count;
    count = 0;
    for (int number = first; number <= last; number++)
      if (number - run_trace_base < 0 || number - run_trace_base >= RUN_TRACE)
        count++;
      else if (run_ready_trace[number - run_trace_base] != value)
        count++;
    return count;
  endfunction

  function automatic string run_kind_name(input int kind);
    case (kind)
      RUN_CORE: return "rst_n";
      RUN_APB: return "apb_presetn";
      RUN_BOTH_CORE_LAST: return "both, rst_n released last";
      default: return "both, apb_presetn released last";
    endcase
  endfunction

  function automatic int run_out_count();
    int count;
    count = 0;
    for (int index = 0; index < RUN_SAMPLES; index++)
      if (taken_cycle[run_soundings(0) + index] >= 0)
        count++;
    return count;
  endfunction

  function automatic string run_config_name(input int kind);
    if (kind == RUN_WRITTEN)
      return "written";
    return "reset values";
  endfunction

  function automatic string run_edge_name(input int number);
    if (number == RUN_NONE)
      return "none";
    return $sformatf("%0d", number);
  endfunction

  // Predicts every item of the frame for one order of the edges that lie within the margin:
  // early takes the clk edge within the margin of W, and of the RUN=1 write after the reset.
  task automatic run_predict(input bit early, input bit write_early);
    bit core;
    bit apb;
    bit rose;
    int first_sync;
    int start;
    int core_clear;
    int core_active;
    int apb_active;
    int release_edge;
    int header_edge;
    int last_edge;
    int beats;
    int out;
    int fall;
    int stop;
    int clear;
    int restart;
    int run_level;
    int running;
    int resetting;
    int refused;
    int edge_number;
    int read_edge;
    int restart_sync;
    int a_header;
    int a_count;
    int a_out;
    int a_last_seen;
    int p_index;
    int p_header;
    int wrong;
    bit a_first;
    real moment;
    run_item_count = 0;
    core = run_kind != RUN_APB;
    apb = run_kind != RUN_CORE;

    first_sync = clk_after(run_write_ns + (early ? -EDGE_MARGIN_NS : EDGE_MARGIN_NS));
    core_clear = core ? clk_after(run_fall_ns) + 2 : RUN_NEVER;
    core_active = core ? clk_after(run_core_rise_ns) + 3 : -RUN_NEVER;
    apb_active = apb ? pclk_after(run_apb_rise_ns) + 2 : -RUN_NEVER;
    if (core && apb)
      release_edge = clk_after(run_core_rise_ns > run_apb_rise_ns ? run_core_rise_ns : run_apb_rise_ns);
    else
      release_edge = clk_after(core ? run_core_rise_ns : run_apb_rise_ns);

    // what the ports showed of the first segment before the release
    a_header = RUN_NONE;
    a_count = 0;
    a_last_seen = RUN_NONE;
    if (run_open || run_transfer == RUN_RISE)
      for (int index = 0; index <= RUN_SAMPLES; index++)
        if (beat_cycle[run_header(0) + index] >= 0 && beat_cycle[run_header(0) + index] + 1 < release_edge) begin
          if (index == 0)
            a_header = beat_cycle[run_header(0)] + 1;
          a_count++;
          a_last_seen = beat_cycle[run_header(0) + index] + 1;
        end
    a_first = a_header != RUN_NONE;
    a_out = 0;
    for (int index = 0; index < RUN_SAMPLES; index++)
      a_out += taken_cycle[run_soundings(0) + index] >= 0;

    // first run, and its stop
    header_edge = RUN_NONE;
    last_edge = RUN_NONE;
    beats = 0;
    out = 0;
    start = RUN_NEVER;
    clear = RUN_NEVER;
    if (run_transfer == RUN_RISE) begin
      rose = !(apb && run_fall_ns < run_write_ns);
      if (rose && !(apb && run_fall_ns < clk_at(first_sync)) && first_sync + 2 < core_clear) begin
        start = first_sync + 2;
        if (start + 2 <= core_clear) begin
          header_edge = start + 2;
          for (int index = 0; index <= RUN_SAMPLES; index++)
            if (header_edge + index <= core_clear) begin
              beats++;
              last_edge = header_edge + index;
            end
        end
        if (core) begin
          clear = core_clear;
        end else begin
          fall = clk_after(run_fall_ns) + 2;
          clear = fall + 8;
          if (header_edge != RUN_NONE)
            clear = run_max(clear, taken_cycle[run_soundings(0) + RUN_SAMPLES - 1] + 6);
        end
      end
      if (beats == RUN_SAMPLES + 1)
        for (int index = 0; index < RUN_SAMPLES; index++)
          out += !core || last_edge + run_offset[index] <= core_clear;
      if (!core && header_edge == RUN_NONE)
        out = RUN_SAMPLES;
      run_level = core && !apb ? 1 : 0;
    end else begin
      start = -RUN_NEVER;
      if (apb && run_fall_ns < run_write_ns)
        fall = clk_after(run_fall_ns) + 2;
      else
        fall = first_sync + 2;
      stop = fall + 8;
      if (run_open) begin
        header_edge = run_header_plan;
        beats = 1;
        last_edge = header_edge;
        for (int index = 1; index <= RUN_SAMPLES; index++)
          if (run_release_plan + index <= core_clear) begin
            beats++;
            last_edge = run_release_plan + index;
          end
        if (beats == RUN_SAMPLES + 1)
          for (int index = 0; index < RUN_SAMPLES; index++)
            out += last_edge + run_offset[index] <= core_clear;
        stop = beats == RUN_SAMPLES + 1 ? run_max(fall + 8, last_edge + run_offset[RUN_SAMPLES - 1] + 6) : RUN_NEVER;
      end
      clear = run_min(stop, core_clear);
      run_level = 0;
    end
    run_item("A header accepted at edge", header_edge, a_header);
    run_item("A beats accepted", beats, a_count);
    run_item("A last beat accepted at edge", last_edge, a_last_seen);
    run_item("A soundings out", out, a_out);

    // smp_ready before the reset ends
    wrong = 0;
    if (run_transfer == RUN_RISE) begin
      wrong += run_ready_wrong(run_trace_base + 1, start >= RUN_NEVER ? release_edge - 1 : run_min(start, release_edge - 1), 1'b0);
      if (start < RUN_NEVER && start + 1 < core_clear)
        wrong += run_ready_wrong(start + 1, start + 1, 1'b1);
    end else if (run_open) begin
      wrong += run_ready_wrong(run_header_plan, run_min(last_edge, core_clear) - 1, 1'b1);
      wrong += run_ready_wrong(beats == RUN_SAMPLES + 1 ? last_edge : core_clear, release_edge - 1, 1'b0);
    end
    run_item("edges before the release with smp_ready wrong", 0, wrong);

    // accesses after the reset, each judged at the edge where the block takes it
    restart = RUN_NEVER;
    if (run_level == 1)
      restart = run_max(run_max(first_sync, core_active) + 1, start < RUN_NEVER ? clear : -RUN_NEVER) + 1;
    for (int access = 0; access < run_access_count; access++) begin
      edge_number = run_max(run_access_edge[access], apb_active + 1);
      read_edge = edge_number - 2;
      moment = pclk_at(read_edge);
      if (apb && read_edge < apb_active) begin
        running = 0;
        resetting = 0;
      end else begin
        running = run_or(start < RUN_NEVER ? run_level_at(start, clear, moment) : 0, run_level_at(restart, RUN_NEVER, moment));
        resetting = core ? run_level_at(core_clear, core_active, moment) : 0;
      end
      if (run_access_write[access]) begin
        refused = run_level == 1 ? 0 : running;
        run_item($sformatf("RUN=1 write set up at edge %0d refused", run_access_edge[access]), refused, run_access_refused[access]);
        if (refused == EITHER)
          refused = run_access_refused[access];
        if (!refused && run_level == 0) begin
          run_level = 1;
          restart_sync = clk_after(pclk_at(edge_number) + (write_early ? -EDGE_MARGIN_NS : EDGE_MARGIN_NS));
          restart = run_max(run_max(restart_sync, core_active) + 1, start < RUN_NEVER ? clear : -RUN_NEVER) + 1;
        end
      end else if (run_access_address[access] == ADDR_CTRL) begin
        run_item($sformatf("RUN read set up at edge %0d", run_access_edge[access]), run_level, run_access_data[access][0]);
      end else begin
        run_item($sformatf("RUNNING read set up at edge %0d", run_access_edge[access]), running, run_access_data[access][0]);
        run_item($sformatf("CORE_RESET read set up at edge %0d", run_access_edge[access]), resetting, run_access_data[access][2]);
        run_item($sformatf("sticky bits read set up at edge %0d", run_access_edge[access]), 0, (run_access_data[access] & STICKY) != 0);
      end
      if (!run_access_write[access])
        run_item($sformatf("read set up at edge %0d refused", run_access_edge[access]), 0, run_access_refused[access]);
    end

    // the first header after the reset, taken in the cycle in which smp_ready rises
    p_index = run_header(run_transfer == RUN_FALL || core || a_first ? 1 : 0);
    p_header = beat_cycle[p_index] >= 0 ? beat_cycle[p_index] + 1 : RUN_NONE;
    run_item("header after the reset accepted at edge", restart < RUN_NEVER ? restart + 2 : RUN_NONE, p_header);
    wrong = restart < RUN_NEVER ? run_ready_wrong(release_edge, restart, 1'b0) + run_ready_wrong(restart + 1, restart + 1, 1'b1) : 1;
    run_item("edges from the release to the smp_ready rise with smp_ready wrong", 0, wrong);
    run_item("soundings unlike the configuration copied at their run's start", 0, sink_errors - run_sink_errors);
  endtask

  // registers and run state at the start of a frame
  task automatic run_prepare(input bit running, input int regs);
    bit run_set;
    reg_read(ADDR_CTRL, 1'b0);
    run_set = apb_rdata[0];
    if (run_set && (!running || regs != run_regs)) begin
      reg_write(ADDR_CTRL, 32'd0, 1'b0);
      run_set = 1'b0;
    end
    if (!run_set)
      wait_status(RUNNING | CORE_RESET, 32'd0, 400, "stopped before the frame");
    if (regs != run_regs) begin
      for (int index = 0; index < config_count; index++)
        reg_write(config_address(index), regs == RUN_WRITTEN ? case_config[index][31:0] : config_reset(index), 1'b0);
      run_regs = regs;
    end
    if (running && !run_set) begin
      reg_write(ADDR_CTRL, 32'd1, 1'b0);
      wait_status(RUNNING | CORE_RESET, RUNNING, 200, "RUNNING before the frame");
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic run_access(input bit write, input logic [11:0] address);
    int edge_number;
    edge_number = pclk_edges + 1;
    apb_transfer(write, address, 32'd1, 1'b1);
    if (run_access_count < RUN_ACCESSES) begin
      run_access_edge[run_access_count] = edge_number;
      run_access_write[run_access_count] = write;
      run_access_address[run_access_count] = address;
      run_access_data[run_access_count] = apb_rdata;
      run_access_refused[run_access_count] = apb_slverr;
      run_access_count++;
    end
    if (apb_abandoned)
      fail($sformatf("frame %0d: transfer after the reset abandoned", frame_count));
  endtask

  // RUN=1 until it is taken, as firmware does after a refusal
  task automatic run_start_write();
    run_access(1'b1, ADDR_CTRL);
    while (apb_slverr && run_access_count < RUN_ACCESSES) begin
      run_refusals++;
      repeat (6) @(negedge apb_pclk);
      run_access(1'b1, ADDR_CTRL);
    end
  endtask

  task automatic run_reset(input int edge_number);
    bit core;
    bit apb;
    core = run_kind != RUN_APB;
    apb = run_kind != RUN_CORE;
    run_fall_ns = reset_moment(edge_number);
    wait_until(run_fall_ns);
    if (core)
      rst_n = 1'b0;
    if (apb) begin
      apb_presetn = 1'b0;
      run_apb_fall_ns = $realtime;
    end
    fork
      if (core) begin
        repeat (4) @(posedge clk);
        clk_step();
        run_moved = 1'b1;
        source_enable <= 1'b0;
        sink_enable <= 1'b0;
        clk_step();
        source_first <= run_header(1);
        source_end <= run_header(2);
        sink_first <= run_soundings(1);
        sink_end <= run_soundings(2);
        repeat (CORE_RESET_CYCLES - 6) @(posedge clk);
        wait_clear(run_fall_ns - clk_at(edge_number - 1));
        rst_n = 1'b1;
        run_core_rise_ns = $realtime;
        source_enable <= 1'b1;
        sink_enable <= 1'b1;
      end
      if (apb) begin
        if (run_kind == RUN_BOTH_APB_LAST) begin
          wait (rst_n === 1'b1);
          @(posedge apb_pclk);
          wait_clear(pclk_period_ns / 2.0);
        end else begin
          wait_clear(APB_RESET_CYCLES * pclk_period_ns);
        end
        apb_presetn = 1'b1;
        run_apb_rise_ns = $realtime;
      end
    join

    // the next segment, then the first access in the first apb_pclk cycle after release
    if (!core) begin
      source_end = run_header(2);
      sink_end = run_soundings(2);
      if (!source_enable) begin
        source_enable = 1'b1;
        sink_enable = 1'b1;
      end
    end
    run_fill_segment = run_transfer == RUN_FALL || core || beat_cycle[run_header(0)] >= 0 ? 1 : 0;
    run_fill_index = run_header(run_fill_segment);
    case (frame_count % 3)
      0: begin
        run_access(1'b0, ADDR_STATUS);
        run_start_write();
      end
      1: begin
        run_start_write();
        run_access(1'b0, ADDR_STATUS);
      end
      default: begin
        run_access(1'b0, ADDR_CTRL);
        run_start_write();
      end
    endcase
  endtask

  task automatic run_frame(input int transfer, input int kind, input int shift, input real target_ns, input bit open);
    int first_sync;
    int lead;
    int patience;
    int best;
    int mismatches;
    int best_order;
    int free;
    bit early_ok;
    bit late_ok;
    int taken;
    string direction;
    string closeness;
    string order_seen;
    bit near;
    bit either_write;
    real offset;
    string what;
    frame_count++;
    run_transfer = transfer;
    run_kind = kind;
    run_open = transfer == RUN_FALL && open;
    run_prepare(transfer == RUN_FALL, transfer == RUN_RISE && kind == RUN_APB ? RUN_WRITTEN : pick(0, 1));

    // segments and their expectations
    run_moved = 1'b0;
    run_access_count = 0;
    run_apb_fall_ns = RUN_FAR_NS;
    run_core_rise_ns = -RUN_FAR_NS;
    run_apb_rise_ns = -RUN_FAR_NS;
    for (int index = 0; index < 2 * (RUN_SAMPLES + 1); index++)
      beat_cycle[run_stim_base + index] = -1;
    for (int index = 0; index < 2 * RUN_SAMPLES; index++)
      taken_cycle[run_expect_base + index] = -1;
    run_fill(0, run_regs);
    run_fill_index = transfer == RUN_RISE ? run_header(0) : RUN_NONE;
    run_fill_segment = 0;
    run_sink_errors = sink_errors;
    if (transfer == RUN_FALL && !open) begin
      source_first = run_header(1);
      source_end = run_header(2);
      sink_first = run_soundings(1);
      sink_end = run_soundings(2);
    end

    // W, the setup edge of the CTRL write, at a planned distance before a clk edge
    @(negedge clk);
    run_write_edge = pclk_edges + 6;
    for (int step = 0; step < 40; step++) begin
      offset = clk_at(clk_after(pclk_at(run_write_edge))) - pclk_at(run_write_edge);
      if (target_ns < 0.0 ? offset > 2.0 && offset < 6.5 : offset > target_ns - 0.25 && offset < target_ns + 0.25)
        break;
      run_write_edge++;
    end
    run_write_ns = pclk_at(run_write_edge);
    first_sync = clk_after(run_write_ns);
    near = clk_after(run_write_ns - EDGE_MARGIN_NS) != clk_after(run_write_ns + EDGE_MARGIN_NS);
    run_trace_base = cycle;
    lead = pick(1, 3);
    run_header_plan = first_sync - lead;
    run_release_plan = first_sync + pick(0, 3);

    if (transfer == RUN_RISE)
      stream_beats(run_header(0), run_header(1), run_soundings(0), run_soundings(1), SINK_READY, 0);
    fork
      begin
        transfer_at(run_write_edge, OP_TRANSFER, 1'b1, ADDR_CTRL, transfer == RUN_RISE ? 32'd1 : 32'd0, 32'd0, 1'b0);
        if (!apb_abandoned && apb_slverr)
          fail($sformatf("frame %0d: CTRL write at W refused", frame_count));
      end
      if (run_open) begin
        while (cycle < run_header_plan - 5)
          @(negedge clk);
        stream_beats(run_header(0), run_header(0) + 1, run_soundings(0), run_soundings(1), SINK_READY, 0);
        while (cycle < run_release_plan - 1)
          @(negedge clk);
        if (!run_moved)
          source_end = run_header(1);
      end
      run_reset(first_sync + shift);
    join

    // soundings of the segments still to come
    patience = 0;
    while (!(source_position >= source_end && !smp_valid && sink_position >= sink_end) && patience < 1500) begin
      @(posedge clk);
      patience++;
    end
    if (patience >= 1500)
      fail($sformatf("frame %0d: segments after the reset never finished: beat %0d of %0d, sounding %0d of %0d",
                     frame_count, source_position, source_end, sink_position, sink_end));
    repeat (2) @(posedge clk);
    end_stream();
    if (run_kind != RUN_CORE)
      run_regs = RUN_DEFAULTS;

    // the reference offsets hold wherever the open segment ran to its end
    if (run_open && beat_cycle[run_header(1) - 1] >= 0 && taken_cycle[run_soundings(0) + RUN_SAMPLES - 1] >= 0)
      for (int index = 0; index < RUN_SAMPLES; index++)
        if (taken_cycle[run_soundings(0) + index] - beat_cycle[run_header(1) - 1] - 1 != run_offset[index])
          abort($sformatf("frame %0d does not repeat the reference frame: sounding %0d taken %0d edges after smp_last, against %0d",
                          frame_count, index, taken_cycle[run_soundings(0) + index] - beat_cycle[run_header(1) - 1] - 1,
                          run_offset[index]));

    // judge every order of the edges that came within the margin
    either_write = 1'b0;
    for (int access = 0; access < run_access_count; access++) begin
      taken = run_access_edge[access];
      if (kind != RUN_CORE)
        taken = run_max(taken, pclk_after(run_apb_rise_ns) + 3);
      if (run_access_write[access] && clk_after(pclk_at(taken) - EDGE_MARGIN_NS) != clk_after(pclk_at(taken) + EDGE_MARGIN_NS))
        either_write = 1'b1;
    end
    best = RUN_NEVER;
    best_order = 0;
    early_ok = 1'b0;
    late_ok = 1'b0;
    for (int order = 0; order < 4; order++) begin
      run_order_valid[order] = !((!near && order[1]) || (!either_write && order[0]));
      if (!run_order_valid[order])
        continue;
      run_predict(order[1], order[0]);
      for (int index = 0; index < run_item_count; index++)
        run_order_expected[order][index] = run_item_expected[index];
      mismatches = run_mismatches();
      if (mismatches == 0) begin
        early_ok |= order[1];
        late_ok |= !order[1];
      end
      if (mismatches < best) begin
        best = mismatches;
        best_order = order;
      end
    end
    run_predict(best_order[1], best_order[0]);
    free = 0;
    for (int index = 0; index < run_item_count; index++) begin
      for (int order = 0; order < 4; order++)
        if (run_order_valid[order] && run_order_expected[order][index] != run_item_expected[index])
          run_item_free[index] = 1'b1;
      free += run_item_free[index];
      if (run_item_expected[index] == EITHER)
        run_read_either[run_item_seen[index] != 0]++;
    end
    run_checks += run_item_count;
    run_either += free;

    direction = "rises";
    if (transfer == RUN_FALL)
      direction = run_open ? "falls with a segment open" : "falls, no segment open";
    closeness = "";
    if (near)
      closeness = ", W within the margin of a clk edge";
    what = $sformatf("frame %0d: RUN %s, %s from S1%s (W at %0.2f ns, S1 %0.2f ns after W, reset at S1%s ns%s)",
                     frame_count, direction, run_kind_name(kind), counted(shift), run_write_ns, clk_at(first_sync) - run_write_ns,
                     relative(run_fall_ns - clk_at(first_sync)), closeness);
    order_seen = "";
    if (near && best == 0 && early_ok && late_ok)
      order_seen = ", either order";
    else if (near && best == 0 && early_ok)
      order_seen = ", RUN taken at the clk edge within the margin";
    else if (near && best == 0)
      order_seen = ", RUN taken at the clk edge after it";
    if (best != 0) begin
      run_failed_frames++;
      for (int index = 0; index < run_item_count; index++)
        if (run_item_expected[index] != EITHER && run_item_expected[index] != run_item_seen[index])
          fail($sformatf("%s: %s %s, expected %s", what, run_item_name[index], run_edge_name(run_item_seen[index]),
                         shown(run_item_expected[index])));
    end else begin
      if (near) begin
        run_near_frames++;
        if (early_ok && late_ok)
          run_near_both++;
        else if (early_ok)
          run_near_early++;
        else
          run_near_late++;
      end
      if (beat_cycle[run_header(0)] < 0)
        run_fate[0]++;
      else if (taken_cycle[run_soundings(0) + RUN_SAMPLES - 1] < 0)
        run_fate[1]++;
      else
        run_fate[2 + run_fill_kind[0]]++;
      run_after[run_fill_kind[1]]++;
    end
    $display("run_crossing %s: A header %s, A soundings %0d, next header %s, configuration %s then %s, %0d accesses%s",
             what, run_edge_name(beat_cycle[run_header(0)] >= 0 ? beat_cycle[run_header(0)] + 1 : RUN_NONE),
             run_out_count(),
             run_edge_name(beat_cycle[run_header(1)] >= 0 ? beat_cycle[run_header(1)] + 1 : RUN_NONE),
             run_config_name(run_fill_kind[0]), run_config_name(run_fill_kind[1]), run_access_count, order_seen);
  endtask

  // The frame segment reads four table cells under each configuration (rows 17 and 18, columns 9
  // and 10 written, rows 0 and 1, columns 0 and 1 at the reset values), so only those are loaded.
  task automatic run_load_cells();
    int cells [0:3];
    cells[0] = 0;
    cells[1] = 32;
    cells[2] = 553;
    cells[3] = 585;
    for (int pair = 0; pair < 4; pair++) begin
      reg_write(ADDR_TABLE_ADDR, cells[pair], 1'b0);
      for (int index = 0; index < 2; index++) begin
        reg_write(ADDR_TABLE_DATA, case_table[cells[pair] + index][31:0], 1'b0);
        block_table[cells[pair] + index] = case_table[cells[pair] + index][31:0];
      end
    end
    for (int pair = 0; pair < 4; pair++)
      for (int index = 0; index < 2; index++)
        table_read_check(cells[pair] + index);
  endtask

  // open segment run to its end without a reset, for the sounding latency
  task automatic run_reference();
    int first_sync;
    int last;
    run_prepare(1'b1, RUN_WRITTEN);
    for (int index = 0; index < 2 * (RUN_SAMPLES + 1); index++)
      beat_cycle[run_stim_base + index] = -1;
    for (int index = 0; index < 2 * RUN_SAMPLES; index++)
      taken_cycle[run_expect_base + index] = -1;
    run_fill(0, RUN_WRITTEN);
    @(negedge clk);
    first_sync = cycle + 20;
    stream_beats(run_header(0), run_header(0) + 1, run_soundings(0), run_soundings(1), SINK_READY, 0);
    repeat (3) @(negedge clk);
    source_end = run_header(1);
    wait_stream(2000);
    end_stream();
    last = beat_cycle[run_header(1) - 1];
    if (last < 0)
      abort("reference frame: the open segment never reached its last beat");
    for (int index = 0; index < RUN_SAMPLES; index++) begin
      if (taken_cycle[run_soundings(0) + index] < 0)
        abort($sformatf("reference frame: sounding %0d never taken", index));
      run_offset[index] = taken_cycle[run_soundings(0) + index] - last - 1;
    end
    $display("run_crossing reference frame: soundings taken %0d to %0d edges after smp_last", run_offset[0],
             run_offset[RUN_SAMPLES - 1]);
  endtask

  task automatic test_run_crossing();
    int segment_start;
    int last_shift;
    init_block();
    set_edge_origins();
    frame_count = 0;
    run_checks = 0;
    run_either = 0;
    run_read_either[0] = 0;
    run_read_either[1] = 0;
    for (int index = 0; index < 4; index++)
      run_fate[index] = 0;
    run_after[0] = 0;
    run_after[1] = 0;

    // frame segment: header with a count of four, then the first four samples of segment 1
    load_case("config_a");
    run_load_cells();
    segment_start = segment_header[1];
    if (stim[segment_start][63:0] !== RUN_HEADER)
      abort("case config_a: segment 1 no longer starts with the header the frame expectations were made for");
    run_stim_base = stim_lines;
    run_expect_base = expect_lines;
    for (int segment = 0; segment < 2; segment++) begin
      stim[run_header(segment)] = {4'b0010, RUN_HEADER[63:10], 10'd4};
      for (int index = 1; index <= RUN_SAMPLES; index++)
        stim[run_header(segment) + index] = {3'b000, index == RUN_SAMPLES, stim[segment_start + index][63:0]};
    end
    run_sounding[RUN_WRITTEN][0] = 65'h0_4316_e603_00fe_4706;
    run_sounding[RUN_WRITTEN][1] = 65'h0_4325_e603_00fe_4706;
    run_sounding[RUN_WRITTEN][2] = 65'h0_4334_e603_00fe_4706;
    run_sounding[RUN_WRITTEN][3] = 65'h1_4343_e603_00fe_4706;
    for (int index = 0; index < RUN_SAMPLES; index++)
      run_sounding[RUN_DEFAULTS][index] = {index == RUN_SAMPLES - 1, 64'h0190_c310_0000_4706};
    for (int index = 0; index < RUN_SAMPLES - 1; index++)
      if (run_sounding[RUN_WRITTEN][index] !== sounding_expect[segment_sounding[1] + index])
        abort("case config_a: the frame segment's expectations no longer match the case");
    run_regs = RUN_DEFAULTS;
    run_reference();

    // RUN rising, each reset in each cycle up to the RUNNING read, which samples the running
    // flag up to 76.6 ns after S1
    last_shift = int'($ceil(RUN_RISE_SPAN_NS / clk_period_ns));
    for (int kind = RUN_CORE; kind <= RUN_BOTH_APB_LAST; kind++)
      for (int shift = RUN_FIRST_SHIFT; shift <= last_shift; shift++)
        run_frame(RUN_RISE, kind, shift, -1.0, 1'b1);

    // RUN falling with a segment open, up to the RUNNING read after the last sounding, whose
    // setup edge comes up to three apb_pclk cycles after the running flag falls
    last_shift = 3 + RUN_SAMPLES + run_offset[RUN_SAMPLES - 1] + 6 + int'($ceil(RUN_READ_SPAN_NS / clk_period_ns));
    for (int kind = RUN_CORE; kind <= RUN_BOTH_APB_LAST; kind++)
      for (int shift = RUN_FIRST_SHIFT; shift <= last_shift; shift++)
        run_frame(RUN_FALL, kind, shift, -1.0, 1'b1);

    // no segment open, and W within the margin of a clk edge
    for (int kind = RUN_CORE; kind <= RUN_BOTH_APB_LAST; kind++)
      run_frame(RUN_FALL, kind, pick(0, 12), -1.0, 1'b0);
    for (int kind = RUN_CORE; kind <= RUN_BOTH_APB_LAST; kind++)
      for (int side = 0; side < 2; side++) begin
        run_frame(RUN_RISE, kind, pick(0, 4), side == 0 ? 0.4 : 8.1, 1'b1);
        run_frame(RUN_FALL, kind, pick(0, 6), side == 0 ? 0.4 : 8.1, 1'b1);
      end

    $display("run_crossing: %0d frames, %0d checks, %0d of them open to either outcome", frame_count, run_checks, run_either);
    $display("run_crossing outcomes: W within the margin in %0d frames, RUN taken at the clk edge next to W in %0d, one edge later in %0d, either in %0d",
             run_near_frames, run_near_early, run_near_late, run_near_both);
    $display("run_crossing outcomes: first segment not accepted %0d, cut by the core reset %0d, written configuration %0d, reset values %0d",
             run_fate[0], run_fate[1], run_fate[2], run_fate[3]);
    $display("run_crossing outcomes: segment after the reset with the written configuration %0d, with reset values %0d; RUN=1 refused %0d times",
             run_after[0], run_after[1], run_refusals);
    $display("run_crossing outcomes: reads open to either value read 0 in %0d, 1 in %0d; frames failed %0d",
             run_read_either[0], run_read_either[1], run_failed_frames);
  endtask
