`timescale 1ns/1ps

module adelaide_ibp_tb;

  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int SEGMENT_DEPTH = 1024;
  localparam int INJECT_ROOM = 1024;
  localparam int ERROR_LIMIT = 40;
  localparam int TABLE_WAIT_LIMIT = 12;
  localparam int GAP_LIMIT = 8;
  localparam int HOLD_LIMIT = 64;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 5;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEGMENTS = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW = 12'h020;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h024;
  localparam logic [11:0] ADDR_CARRIER = 12'h028;
  localparam logic [11:0] ADDR_TIME_ORIGIN = 12'h02C;
  localparam logic [11:0] ADDR_TIME_SCALE = 12'h030;
  localparam logic [11:0] ADDR_PHASE_ORIGIN = 12'h034;
  localparam logic [11:0] ADDR_PHASE_SCALE = 12'h038;
  localparam logic [11:0] ADDR_TABLE_ADDR = 12'h040;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h1B90_0100;
  localparam logic [31:0] RUNNING = 32'h001;
  localparam logic [31:0] IDLE = 32'h002;
  localparam logic [31:0] CORE_RESET = 32'h004;
  localparam logic [31:0] FRAME_ERR = 32'h100;
  localparam logic [31:0] HEADER_ERR = 32'h200;
  localparam logic [31:0] STICKY = 32'h300;
  localparam logic [31:0] STATUS_FIELDS = 32'h307;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;
  localparam int SINK_SPARSE = 3;

  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_BOTH = 2;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [63:0] smp_data = 64'd0;
  logic smp_header = 1'b0;
  logic smp_last = 1'b0;
  wire snd_valid;
  logic snd_ready = 1'b0;
  wire [63:0] snd_data;
  wire snd_last;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  adelaide_ibp dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_header(smp_header),
    .smp_last(smp_last),
    .snd_valid(snd_valid),
    .snd_ready(snd_ready),
    .snd_data(snd_data),
    .snd_last(snd_last),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings

  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real clk_period_ns = 8.51;
  real pclk_period_ns = 20.0;
  real watchdog_us = 3000.0;
  int cycle = 0;
  int config_count = 7;
  int reset_rounds = 12;
  int clear_attempts = 4;
  int control_errors = 0;
  int sink_errors = 0;
  int apb_monitor_errors = 0;
  bit checks_armed = 1'b0;
  bit finished = 1'b0;

  // clocks

  localparam real PERIOD_LOW_NS = 7.400;
  localparam real PERIOD_HIGH_NS = 9.500;
  localparam longint PCLK_HALF_PS = 10_000;
  localparam longint PHASE_STEP_LIMIT_PS = 500;

  longint clk_ps = 8510;
  longint clk_high_ps = 4255;
  longint pclk_offset_ps = 1000;
  real clk_high_ns = 4.255;
  bit clocks_checked = 1'b0;

  function automatic longint phase_step_ps(input longint first, input longint second);
    longint larger;
    longint smaller;
    longint rest;
    larger = first;
    smaller = second;
    while (smaller != 0) begin
      rest = larger % smaller;
      larger = smaller;
      smaller = rest;
    end
    return larger;
  endfunction

  function automatic longint common_period_ps(input longint first, input longint second);
    return first / phase_step_ps(first, second) * second;
  endfunction

  // The clk edges lie on the picosecond grid, so planned edge times hold exactly for the whole
  // run, and the two clocks come back to their phase within 20 ns times the period in ps. The
  // crossing runs place edges of one clock within 1 ns of the other's, which needs the phases
  // at which the clocks meet to lie close together.
  task automatic check_clocks();
    clk_ps = longint'(clk_period_ns * 1000.0);
    if (clk_period_ns < PERIOD_LOW_NS - 0.0005 || clk_period_ns > PERIOD_HIGH_NS + 0.0005)
      abort($sformatf("clk period %0.4f ns lies outside %0.3f to %0.3f ns, the range over which the crossing outcomes hold",
                      clk_period_ns, PERIOD_LOW_NS, PERIOD_HIGH_NS));
    else if (clk_ps * 1.0 - clk_period_ns * 1000.0 > 1.0e-6 || clk_period_ns * 1000.0 - clk_ps * 1.0 > 1.0e-6)
      abort($sformatf("clk period %0.4f ns is not a whole number of picoseconds", clk_period_ns));
    else if (phase_step_ps(clk_ps, 2 * PCLK_HALF_PS) > PHASE_STEP_LIMIT_PS)
      abort($sformatf("clk at %0.3f ns meets apb_pclk at phases %0.3f ns apart, and the crossing runs need %0.3f ns or less",
                      clk_period_ns, phase_step_ps(clk_ps, 2 * PCLK_HALF_PS) / 1000.0, PHASE_STEP_LIMIT_PS / 1000.0));
    clk_high_ps = clk_ps / 2;
    clk_high_ns = clk_high_ps / 1000.0;
    clocks_checked = 1'b1;
  endtask

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.51;
    check_clocks();
    while (clocks_checked) begin
      #((clk_ps - clk_high_ps) / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // the start offset, in whole picoseconds, moves the two clocks against each other from one
  // seed to the next, also between the phases that a fixed start reaches
  initial begin : apb_clock
    int offset_seed;
    if (!$value$plusargs("seed=%d", offset_seed))
      offset_seed = 1;
    pclk_offset_ps = 1000 + longint'(offset_seed) * 7919 % 17000;
    #(pclk_offset_ps / 1000.0);
    forever begin
      apb_pclk = ~apb_pclk;
      #(PCLK_HALF_PS / 1000.0);
    end
  end

  function automatic bit on_edge_ps(input longint at);
    return at % clk_ps == 0 || at % clk_ps == clk_ps - clk_high_ps
           || (at >= pclk_offset_ps && (at - pclk_offset_ps) % PCLK_HALF_PS == 0);
  endfunction

  function automatic bit on_edge(input real moment);
    return on_edge_ps(longint'(moment * 1000.0));
  endfunction

  // a moment that no clock edge shares, since a change at an edge races the flops that sample it
  function automatic real off_edge(input real moment);
    longint at;
    at = longint'(moment * 1000.0);
    while (on_edge_ps(at))
      at++;
    return at / 1000.0;
  endfunction

  task automatic wait_clear(input real delay);
    #(off_edge($realtime + delay) - $realtime);
  endtask

  // Stimulus processes change what the source, the sink or the block sample a quarter cycle
  // after the rising edge. Written at the edge itself, some simulators let processes woken by
  // that edge see the new value and others do not.
  task automatic clk_step();
    @(posedge clk);
    #(clk_high_ns / 2.0);
  endtask

  task automatic pclk_step();
    @(posedge apb_pclk);
    #(PCLK_HALF_PS / 2000.0);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // random numbers

  logic [31:0] control_random = 32'h1234_5678;
  logic [31:0] source_random = 32'h9E37_79B9;
  logic [31:0] sink_random = 32'h7F4A_7C15;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int pick(input int low, input int high);
    control_random = next_random(control_random);
    return low + int'(control_random % (high - low + 1));
  endfunction

  // error reporting

  task automatic finish_bench();
    int total;
    if (!finished) begin
      finished = 1'b1;
      total = control_errors + sink_errors + apb_monitor_errors;
      $display("FIGURE cycles %0d", cycle);
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", total);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  task automatic fail(input string text);
    control_errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  task automatic sink_error(input string text);
    sink_errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  task automatic apb_monitor_error(input string text);
    apb_monitor_errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  always @(control_errors or sink_errors or apb_monitor_errors)
    if (control_errors + sink_errors + apb_monitor_errors >= ERROR_LIMIT) begin
      $display("error limit reached, run stopped");
      finish_bench();
    end

  task automatic abort(input string text);
    fail(text);
    finish_bench();
  endtask

  initial begin : watchdog
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 3000.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_bench();
  end

  // test case data

  logic [67:0] stim [0:STIM_DEPTH-1];
  logic [65:0] sounding_expect [0:EXPECT_DEPTH-1];
  logic [32:0] case_config [0:6];
  logic [32:0] case_table [0:1023];
  logic [32:0] case_counts [0:2];
  logic [31:0] block_table [0:1023];
  bit block_table_valid = 1'b0;

  string case_name = "";
  int stim_lines = 0;
  int expect_lines = 0;
  logic [31:0] expect_sticky = 32'd0;
  bit case_clean = 1'b0;
  int segment_total = 0;
  int sample_total = 0;
  int segment_header [0:SEGMENT_DEPTH];
  int segment_sounding [0:SEGMENT_DEPTH];
  int segment_length [0:SEGMENT_DEPTH];

  // sample source

  bit source_enable = 1'b0;
  int source_first = 0;
  int source_end = 0;
  int source_idle_percent = 0;
  int source_position = 0;
  bit source_in_segment = 1'b0;
  bit source_wait_first = 1'b0;
  bit source_seen_sample = 1'b0;
  int source_last_sample_cycle = 0;
  int source_gap_max = 0;
  int source_stall_cycles = 0;
  int source_hold_run = 0;
  int source_hold_max = 0;
  int source_ready_low = 0;
  int source_accepted = 0;
  int source_last_accept_cycle = 0;
  int beat_cycle [0:STIM_DEPTH-1];

  always @(posedge clk) begin : source
    logic accepted;
    logic idle;
    logic [67:0] beat;
    accepted = smp_valid && (smp_ready === 1'b1);
    if (!source_enable) begin
      source_position = source_first;
      smp_valid <= 1'b0;
      source_in_segment = 1'b0;
      source_wait_first = 1'b0;
      source_seen_sample = 1'b0;
      source_gap_max = 0;
      source_stall_cycles = 0;
      source_hold_run = 0;
      source_hold_max = 0;
      source_ready_low = 0;
      source_accepted = 0;
    end else begin

      // throughput and hold measurements
      if (smp_valid && !accepted)
        source_ready_low++;
      if (smp_valid && !smp_header && source_in_segment && !accepted) begin
        source_stall_cycles++;
      end
      if (smp_valid && smp_header && !accepted) begin
        source_hold_run++;
        if (source_hold_run > source_hold_max)
          source_hold_max = source_hold_run;
      end else begin
        source_hold_run = 0;
      end

      if (accepted) begin
        source_accepted++;
        source_last_accept_cycle = cycle;
        beat_cycle[source_position] = cycle;
        if (smp_header) begin
          source_in_segment = 1'b1;
          source_wait_first = 1'b1;
        end else if (source_in_segment) begin
          if (source_wait_first && source_seen_sample && cycle - source_last_sample_cycle - 1 > source_gap_max)
            source_gap_max = cycle - source_last_sample_cycle - 1;
          source_wait_first = 1'b0;
          source_seen_sample = 1'b1;
          source_last_sample_cycle = cycle;
          if (smp_last)
            source_in_segment = 1'b0;
        end
        source_position++;
      end

      // next beat, held until taken
      if (!smp_valid || accepted) begin
        idle = 1'b0;
        if (source_idle_percent > 0) begin
          source_random = next_random(source_random);
          idle = (source_random % 100) < source_idle_percent;
        end
        if (source_position < source_end && !idle) begin
          beat = stim[source_position];
          smp_valid <= 1'b1;
          smp_header <= beat[65];
          smp_last <= beat[64];
          smp_data <= beat[63:0];
        end else begin
          smp_valid <= 1'b0;
        end
      end
    end
  end

  // sounding sink and stream checks

  bit sink_enable = 1'b0;
  int sink_first = 0;
  int sink_end = 0;
  int sink_mode = SINK_READY;
  int sink_position = 0;
  int sink_segments = 0;
  int sink_transfers = 0;
  int sink_last_transfer_cycle = 0;
  int sink_run = 0;
  bit sink_stalling = 1'b0;
  bit sink_previous_valid = 1'b0;
  bit sink_previous_ready = 1'b0;
  logic [64:0] sink_previous_beat = 65'd0;
  int core_reset_edges = 0;

  function automatic string describe(input logic [64:0] beat);
    return $sformatf("depth %0d across %0d pass %0d range %0d jump %0d u 0x%06h last %0d",
                     $signed(beat[63:48]), $signed(beat[47:32]), beat[31], beat[30],
                     $signed(beat[29:24]), beat[23:0], beat[64]);
  endfunction

  function automatic string locate(input int index);
    int segment;
    segment = 0;
    if (!case_clean)
      return $sformatf("sounding %0d", index);
    while (segment + 1 < segment_total && segment_sounding[segment + 1] <= index)
      segment++;
    return $sformatf("sounding %0d (segment %0d, sample %0d)", index, segment, index - segment_sounding[segment]);
  endfunction

  always @(posedge clk) begin : sink
    logic transfer;
    logic [64:0] beat;
    transfer = (snd_valid === 1'b1) && snd_ready;
    beat = {snd_last, snd_data};

    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    // reset behaviour: both stream flags fall within four clk cycles
    if (core_reset_edges >= 5) begin
      if (smp_ready !== 1'b0 || snd_valid !== 1'b0)
        sink_error($sformatf("smp_ready %b snd_valid %b while the core is in reset", smp_ready, snd_valid));
      sink_segments = 0;
    end

    if (checks_armed && rst_n && core_reset_edges == 0) begin
      if ((^{smp_ready, snd_valid}) === 1'bx)
        sink_error($sformatf("unknown stream flag: smp_ready %b snd_valid %b", smp_ready, snd_valid));
      if (snd_valid === 1'b1 && (^beat) === 1'bx)
        sink_error("unknown bits in an offered sounding");
    end

    // valid/ready rules, not judged across a core reset
    if (checks_armed && sink_previous_valid && !sink_previous_ready && rst_n && core_reset_edges == 0) begin
      if (snd_valid !== 1'b1)
        sink_error("snd_valid fell without a transfer");
      else if (beat !== sink_previous_beat)
        sink_error($sformatf("sounding changed while stalled: %s, then %s", describe(sink_previous_beat), describe(beat)));
    end

    if (transfer && checks_armed) begin
      if (!sink_enable || sink_position >= sink_end) begin
        sink_error($sformatf("unexpected sounding after %0d of case %s: %s", sink_position, case_name, describe(beat)));
      end else begin
        if (beat !== sounding_expect[sink_position][64:0])
          sink_error($sformatf("case %s %s: got %s, expected %s", case_name, locate(sink_position),
                               describe(beat), describe(sounding_expect[sink_position][64:0])));
        sink_position++;
      end
      if (snd_last)
        sink_segments++;
      sink_transfers++;
      sink_last_transfer_cycle = cycle;
    end
    if (!sink_enable)
      sink_position = sink_first;

    sink_previous_valid = (snd_valid === 1'b1) && rst_n;
    sink_previous_ready = snd_ready;
    sink_previous_beat = beat;

    // ready pattern
    if (sink_mode == SINK_READY) begin
      snd_ready <= 1'b1;
    end else if (sink_mode == SINK_HOLD) begin
      snd_ready <= 1'b0;
    end else if (sink_mode == SINK_SPARSE) begin
      snd_ready <= cycle % 5 == 0;
    end else begin
      if (sink_run > 0) begin
        sink_run--;
      end else begin
        sink_random = next_random(sink_random);
        if (sink_stalling) begin
          sink_stalling = 1'b0;
          sink_run = int'(sink_random % 24);
        end else begin
          sink_stalling = 1'b1;
          if (sink_random[7:0] < 8'd128)
            sink_run = int'(sink_random[15:8]) % 3;
          else if (sink_random[7:0] < 8'd205)
            sink_run = 3 + int'(sink_random[15:8]) % 21;
          else if (sink_random[7:0] < 8'd246)
            sink_run = 24 + int'(sink_random[15:8]) % 100;
          else
            sink_run = 600 + int'(sink_random[17:8]) % 800;
        end
      end
      snd_ready <= !sink_stalling;
    end
  end

  // scan outputs are held low outside test mode, judged mid-cycle once a scan_in change
  // made at the rising edge has settled
  always @(negedge clk)
    if (checks_armed && rst_n && core_reset_edges == 0 && !test_mode && scan_out !== 8'h00)
      sink_error($sformatf("scan_out 0x%02h with test_mode 0 and scan_in 0x%02h", scan_out, scan_in));

  // apb side reset check

  int apb_reset_edges = 0;

  always @(posedge apb_pclk) begin : apb_monitor
    if (!apb_presetn)
      apb_reset_edges++;
    else
      apb_reset_edges = 0;
    if (apb_reset_edges >= 2 && apb_pready !== 1'b0)
      apb_monitor_error("PREADY high while the APB reset is asserted");
    if (checks_armed && apb_presetn && apb_psel && (^{apb_pready, apb_pslverr}) === 1'bx)
      apb_monitor_error("unknown PREADY or PSLVERR");
  end

  // apb master

  logic [31:0] apb_rdata = 32'd0;
  logic apb_slverr = 1'b0;
  int apb_waits = 0;
  bit apb_abandoned = 1'b0;
  int table_wait_max = 0;

  function automatic string register_name(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_SEGMENTS: return "SEGMENTS";
      ADDR_WINDOW: return "WINDOW";
      ADDR_THRESHOLD: return "THRESHOLD";
      ADDR_CARRIER: return "CARRIER";
      ADDR_TIME_ORIGIN: return "TIME_ORIGIN";
      ADDR_TIME_SCALE: return "TIME_SCALE";
      ADDR_PHASE_ORIGIN: return "PHASE_ORIGIN";
      ADDR_PHASE_SCALE: return "PHASE_SCALE";
      ADDR_TABLE_ADDR: return "TABLE_ADDR";
      ADDR_TABLE_DATA: return "TABLE_DATA";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // Every transfer and its checks run in one agent process, so the simulator builds
  // that code once rather than at each of the many register accesses.
  localparam int OP_TRANSFER = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CHECK = 3;

  int request_kind = OP_TRANSFER;
  bit request_write = 1'b0;
  logic [11:0] request_address = 12'd0;
  logic [31:0] request_data = 32'd0;
  logic [31:0] request_mask = 32'd0;
  bit request_refused = 1'b0;
  bit request_now = 1'b0;
  int request_count = 0;
  int done_count = 0;

  initial begin : apb_agent
    forever begin
      wait (request_count != done_count);

      // With request_now set, the setup phase is driven at once, so the first rising
      // edge of apb_pclk after the request already samples it. Otherwise the bus is driven
      // and sampled on falling edges only. Some simulators let a flop see a value that a
      // process drives when that flop's own edge wakes it, which made every transfer start
      // a cycle early on the bus and end a cycle late at the agent.
      if (!request_now) begin
        @(posedge apb_pclk);
        @(negedge apb_pclk);
      end else if (on_edge($realtime)) begin
        wait_clear(0.0);
      end
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request_write;
      apb_paddr <= request_address;
      apb_pwdata <= request_data;
      @(posedge apb_pclk);
      @(negedge apb_pclk);
      apb_penable <= 1'b1;
      apb_waits = 0;
      apb_abandoned = 1'b0;
      while (apb_pready !== 1'b1 && apb_presetn && apb_waits < 400) begin
        apb_waits++;
        @(negedge apb_pclk);
      end
      if (!apb_presetn) begin
        apb_abandoned = 1'b1;
        apb_rdata = 32'd0;
        apb_slverr = 1'b0;
      end else begin
        if (apb_pready !== 1'b1)
          abort($sformatf("APB transfer to %s never completed", register_name(request_address)));
        apb_rdata = apb_prdata;
        apb_slverr = apb_pslverr;
        if ({request_address[11:2], 2'b00} == ADDR_TABLE_DATA && !apb_slverr) begin
          if (apb_waits > table_wait_max)
            table_wait_max = apb_waits;
          if (apb_waits > TABLE_WAIT_LIMIT)
            fail($sformatf("table access took %0d wait cycles", apb_waits));
        end
      end

      // the transfer completes at the next rising edge, and an APB reset before it abandons it
      @(posedge apb_pclk);
      if (!apb_abandoned && !apb_presetn) begin
        apb_abandoned = 1'b1;
        apb_rdata = 32'd0;
        apb_slverr = 1'b0;
      end
      @(negedge apb_pclk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;

      // checks
      if (!apb_abandoned && request_kind != OP_TRANSFER) begin
        if (apb_slverr !== request_refused)
          fail($sformatf("%s of %s: PSLVERR %b, expected %b", request_write ? "write" : "read",
                         register_name(request_address), apb_slverr, request_refused));
        if (!request_write && {request_address[11:2], 2'b00} == ADDR_STATUS && (apb_rdata & ~STATUS_FIELDS) != 32'd0)
          fail($sformatf("STATUS 0x%08h has reserved bits set", apb_rdata));
        if (request_kind == OP_CHECK && (apb_rdata & request_mask) !== (request_data & request_mask))
          fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", register_name(request_address), apb_rdata,
                         request_data, request_mask));
      end

      // report back once the bus shows idle, so a caller that waits on it sees the next transfer
      wait_clear(0.001);
      done_count++;
    end
  end

  task automatic apb_request(input int kind, input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] mask, input bit refused, input bit now);
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_refused = refused;
    request_now = now;
    request_count++;
    wait (done_count == request_count);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit now);
    apb_request(OP_TRANSFER, write, address, wdata, 32'd0, 1'b0, now);
  endtask

  // for read-only registers, where PSLVERR on a write is left open
  task automatic reg_write_any(input logic [11:0] address, input logic [31:0] value);
    apb_request(OP_TRANSFER, 1'b1, address, value, 32'd0, 1'b0, 1'b0);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input bit refused);
    apb_request(OP_WRITE, 1'b1, address, value, 32'd0, refused, 1'b0);
  endtask

  task automatic reg_read(input logic [11:0] address, input bit refused);
    apb_request(OP_READ, 1'b0, address, 32'd0, 32'd0, refused, 1'b0);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    apb_request(OP_CHECK, 1'b0, address, expected, mask, 1'b0, 1'b0);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
    int count;
    count = 0;
    reg_read(ADDR_STATUS, 1'b0);
    while ((apb_rdata & mask) != value && count < polls) begin
      count++;
      reg_read(ADDR_STATUS, 1'b0);
    end
    if ((apb_rdata & mask) != value)
      fail($sformatf("STATUS 0x%08h never showed %s", apb_rdata, what));
  endtask

  // configuration registers

  function automatic logic [11:0] config_address(input int index);
    case (index)
      0: return ADDR_WINDOW;
      1: return ADDR_THRESHOLD;
      2: return ADDR_CARRIER;
      3: return ADDR_TIME_ORIGIN;
      4: return ADDR_TIME_SCALE;
      5: return ADDR_PHASE_ORIGIN;
      default: return ADDR_PHASE_SCALE;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input int index);
    case (index)
      0: return 32'h0000_003F;
      3: return 32'h0003_FFFF;
      5: return 32'hFFFF_FFFF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] config_reset(input int index);
    case (index)
      0: return 32'd16;
      1: return 32'h8000;
      default: return 32'd0;
    endcase
  endfunction

  task automatic write_config();
    for (int index = 0; index < config_count; index++)
      reg_write(config_address(index), case_config[index][31:0], 1'b0);
    for (int index = 0; index < config_count; index++)
      reg_check(config_address(index), case_config[index][31:0], config_mask(index));
  endtask

  task automatic check_config_kept();
    for (int index = 0; index < config_count; index++)
      reg_check(config_address(index), case_config[index][31:0], config_mask(index));
  endtask

  task automatic check_reset_values(input bit with_status);
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF);
    if (with_status)
      reg_check(ADDR_STATUS, 32'd0, STICKY);
    for (int index = 0; index < config_count; index++)
      reg_check(config_address(index), config_reset(index), 32'hFFFF_FFFF);
    reg_check(ADDR_TABLE_ADDR, 32'd0, 32'hFFFF_FFFF);
  endtask

  // ray table

  task automatic table_read_check(input int address);
    reg_write(ADDR_TABLE_ADDR, address, 1'b0);
    reg_read(ADDR_TABLE_DATA, 1'b0);
    if (apb_rdata !== block_table[address])
      fail($sformatf("table entry %0d reads 0x%08h, expected 0x%08h", address, apb_rdata, block_table[address]));
    reg_check(ADDR_TABLE_ADDR, (address + 1) % 1024, 32'hFFFF_FFFF);
  endtask

  task automatic table_spot_check(input int count);
    table_read_check(0);
    table_read_check(1023);
    for (int index = 0; index < count; index++)
      table_read_check(pick(0, 1023));
  endtask

  task automatic load_table();
    int next_address;
    int written;
    next_address = -1;
    written = 0;
    for (int address = 0; address < 1024; address++) begin
      if (!block_table_valid || block_table[address] !== case_table[address][31:0]) begin
        if (address != next_address)
          reg_write(ADDR_TABLE_ADDR, address, 1'b0);
        reg_write(ADDR_TABLE_DATA, case_table[address][31:0], 1'b0);
        block_table[address] = case_table[address][31:0];
        next_address = address + 1;
        written++;
      end
    end
    block_table_valid = 1'b1;
    $display("table for %s: %0d entries written", case_name, written);
    table_spot_check(6);
  endtask

  // test cases

  task automatic load_case(input string name);
    string folder;
    bit open;
    int length;
    int count_field;
    int lasts;
    folder = {case_root, "/", name, "/"};
    case_name = name;

    for (int index = 0; index < STIM_DEPTH; index++)
      stim[index] = {1'b1, 67'd0};
    for (int index = 0; index < EXPECT_DEPTH; index++)
      sounding_expect[index] = {1'b1, 65'd0};
    for (int index = 0; index < 7; index++)
      case_config[index] = {1'b1, 32'd0};
    for (int index = 0; index < 1024; index++)
      case_table[index] = {1'b1, 32'd0};
    for (int index = 0; index < 3; index++)
      case_counts[index] = {1'b1, 32'd0};

    $readmemh({folder, "counts.hex"}, case_counts);
    for (int index = 0; index < 3; index++)
      if (case_counts[index][32] !== 1'b0 || (^case_counts[index]) === 1'bx)
        abort($sformatf("case %s: counts.hex missing or short", name));
    stim_lines = case_counts[0][31:0];
    expect_lines = case_counts[1][31:0];
    expect_sticky = case_counts[2][31:0];
    if (stim_lines < 1 || stim_lines > STIM_DEPTH - INJECT_ROOM || expect_lines > EXPECT_DEPTH - 1)
      abort($sformatf("case %s: %0d stimulus and %0d expected lines do not fit the bench", name, stim_lines, expect_lines));

    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "table.hex"}, case_table);
    $readmemh({folder, "stim.hex"}, stim);
    if (expect_lines > 0)
      $readmemh({folder, "expect.hex"}, sounding_expect);

    for (int index = 0; index < 7; index++)
      if (case_config[index][32] !== 1'b0 || (^case_config[index]) === 1'bx)
        abort($sformatf("case %s: config.hex missing or short", name));
    for (int index = 0; index < 1024; index++)
      if (case_table[index][32] !== 1'b0 || (^case_table[index]) === 1'bx)
        abort($sformatf("case %s: table.hex missing or short at line %0d", name, index));
    for (int index = 0; index < stim_lines; index++)
      if (stim[index][67:66] !== 2'b00 || (^stim[index]) === 1'bx)
        abort($sformatf("case %s: stim.hex missing, short or malformed at line %0d", name, index));
    if (stim[stim_lines][67] !== 1'b1)
      abort($sformatf("case %s: stim.hex is longer than counts.hex says", name));
    for (int index = 0; index < expect_lines; index++)
      if (sounding_expect[index][65] !== 1'b0 || (^sounding_expect[index]) === 1'bx)
        abort($sformatf("case %s: expect.hex missing or short at line %0d", name, index));
    if (sounding_expect[expect_lines][65] !== 1'b1)
      abort($sformatf("case %s: expect.hex is longer than counts.hex says", name));

    // segment map, exact for cases without framing faults
    case_clean = 1'b1;
    segment_total = 0;
    sample_total = 0;
    open = 0;
    length = 0;
    count_field = 0;
    for (int index = 0; index < stim_lines; index++) begin
      if (stim[index][65]) begin
        if (open)
          case_clean = 1'b0;
        if (segment_total >= SEGMENT_DEPTH)
          abort($sformatf("case %s: more than %0d segments", name, SEGMENT_DEPTH));
        segment_header[segment_total] = index;
        segment_sounding[segment_total] = sample_total;
        segment_total++;
        open = 1;
        length = 0;
        count_field = int'(stim[index][9:0]);
      end else if (!open) begin
        case_clean = 1'b0;
      end else begin
        sample_total++;
        length++;
        if (stim[index][64]) begin
          open = 0;
          segment_length[segment_total - 1] = length;
          if (length != count_field || length > 512)
            case_clean = 1'b0;
        end
      end
    end
    if (open)
      case_clean = 1'b0;
    segment_header[segment_total] = stim_lines;
    segment_sounding[segment_total] = sample_total;

    lasts = 0;
    for (int index = 0; index < expect_lines; index++)
      lasts += sounding_expect[index][64];
    if (case_clean && (sample_total != expect_lines || lasts != segment_total))
      abort($sformatf("case %s: %0d samples in %0d segments, but %0d soundings with %0d last flags expected",
                      name, sample_total, segment_total, expect_lines, lasts));
    if (!case_clean && expect_sticky[8] !== 1'b1)
      abort($sformatf("case %s has framing faults but expects no FRAME_ERR", name));
    $display("case %s: %0d beats, %0d soundings, %0d segments, sticky 0x%03h", name, stim_lines, expect_lines,
             segment_total, expect_sticky);
  endtask

  // A case that no longer shows the behaviour it was made for would pass without testing it.
  task automatic check_case_purpose();
    int passes;
    int fails;
    int ranged;
    int big_jumps;
    int small_segments;
    logic signed [5:0] jump;
    passes = 0;
    fails = 0;
    ranged = 0;
    big_jumps = 0;
    small_segments = 0;
    for (int index = 0; index < expect_lines; index++) begin
      jump = sounding_expect[index][29:24];
      passes += sounding_expect[index][31];
      fails += !sounding_expect[index][31];
      ranged += sounding_expect[index][30];
      if (jump >= 2 || jump <= -2)
        big_jumps++;
    end
    for (int segment = 0; segment < segment_total; segment++)
      if (segment_length[segment] < 32)
        small_segments++;
    if (case_name == "slip_bridge" && big_jumps == 0)
      fail("case slip_bridge has no cycle jump of 2 or more");
    if (case_name == "slip_zero" && (big_jumps != 0 || fails == 0))
      fail("case slip_zero needs failing samples and no cycle jump beyond one");
    if (case_name == "coherence" && (passes == 0 || fails == 0))
      fail("case coherence needs passing and failing samples");
    if (case_name == "table_edges" && (ranged == 0 || ranged == expect_lines))
      fail("case table_edges needs soundings with and without the range flag");
    if (case_name == "framing" && expect_sticky[9:8] != 2'b11)
      fail("case framing must expect both FRAME_ERR and HEADER_ERR");
    if (case_name == "hold" && small_segments < 2)
      fail("case hold has no short segments");
    if (case_name == "reader_queue" && (case_clean || small_segments < 8))
      fail("case reader_queue needs a run of short segments and a header inside an open segment");
    if (case_name == "header_pair" && expect_sticky[9:8] != 2'b10)
      fail("case header_pair must expect HEADER_ERR alone");
    if ((case_name == "workload_512" || case_name == "workload_mix") && (!case_clean || small_segments != 0 || segment_total < 8))
      fail($sformatf("case %s must be clean, with 8 or more segments of 32 samples or more", case_name));
    $display("case %s: %0d passing, %0d failing, %0d range flags, %0d jumps beyond one, %0d segments under 32",
             case_name, passes, fails, ranged, big_jumps, small_segments);
  endtask

  // block control

  task automatic start_block();
    reg_write(ADDR_CTRL, 32'd1, 1'b0);
    wait_status(RUNNING | CORE_RESET, RUNNING, 200, "RUNNING");
  endtask

  task automatic stop_block();
    reg_write(ADDR_CTRL, 32'd0, 1'b0);
    wait_status(RUNNING | IDLE | CORE_RESET, IDLE, 4000, "stopped and idle");
  endtask

  // loads the table and configuration with the block stopped, then starts it
  task automatic prepare_case(input string name);
    load_case(name);
    check_case_purpose();
    reg_read(ADDR_CTRL, 1'b0);
    if (apb_rdata[0])
      stop_block();
    load_table();
    write_config();
    start_block();

    // the block must not wait for smp_valid before taking a header
    repeat (4) @(posedge clk);
    if (smp_ready !== 1'b1)
      fail("smp_ready low in a running, empty block");
  endtask

  task automatic stream_beats(input int first_beat, input int end_beat, input int first_sounding, input int end_sounding,
                              input int mode, input int idle_percent);
    clk_step();
    source_enable <= 1'b0;
    sink_enable <= 1'b0;
    clk_step();
    source_first <= first_beat;
    source_end <= end_beat;
    sink_first <= first_sounding;
    sink_end <= end_sounding;
    source_idle_percent <= idle_percent;
    sink_mode <= mode;
    clk_step();
    source_enable <= 1'b1;
    sink_enable <= 1'b1;
    @(posedge clk);
  endtask

  task automatic stream(input int first_segment, input int end_segment, input int mode, input int idle_percent);
    if (first_segment == 0 && end_segment >= segment_total)
      stream_beats(0, stim_lines, 0, expect_lines, mode, idle_percent);
    else if (end_segment >= segment_total)
      stream_beats(segment_header[first_segment], stim_lines, segment_sounding[first_segment], expect_lines, mode, idle_percent);
    else
      stream_beats(segment_header[first_segment], segment_header[end_segment], segment_sounding[first_segment],
                   segment_sounding[end_segment], mode, idle_percent);
  endtask

  // Waits for the source to run dry and every expected sounding to arrive.
  task automatic wait_stream(input int patience);
    int quiet;
    int last_source;
    int last_sink;
    quiet = 0;
    last_source = source_position;
    last_sink = sink_position;
    while (!(source_position >= source_end && !smp_valid && sink_position >= sink_end)) begin
      clk_step();
      if (source_position != last_source || sink_position != last_sink)
        quiet = 0;
      else
        quiet++;
      last_source = source_position;
      last_sink = sink_position;
      if (quiet > patience) begin
        fail($sformatf("case %s stalled: beat %0d of %0d offered, sounding %0d of %0d awaited, smp_ready %b snd_valid %b",
                       case_name, source_position, source_end, sink_position, sink_end, smp_ready, snd_valid));
        return;
      end
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic end_stream();
    clk_step();
    source_enable <= 1'b0;
    sink_enable <= 1'b0;
    sink_mode <= SINK_READY;
    source_idle_percent <= 0;
    @(posedge clk);
  endtask

  // status after a case: sticky bits, counter, idle, then clear
  task automatic check_case_end(input logic [31:0] sticky);
    logic [31:0] status;
    repeat (8) @(posedge apb_pclk);
    reg_read(ADDR_STATUS, 1'b0);
    status = apb_rdata;
    if ((status & STICKY) != (sticky & STICKY))
      fail($sformatf("case %s: STATUS 0x%08h, expected sticky bits 0x%03h", case_name, status, sticky & STICKY));
    if ((status & (RUNNING | IDLE | CORE_RESET)) != (RUNNING | IDLE))
      fail($sformatf("case %s: STATUS 0x%08h after the case, expected RUNNING and IDLE", case_name, status));
    reg_check(ADDR_SEGMENTS, sink_segments, 32'hFFFF_FFFF);
    if ((status & STICKY) != 32'd0) begin
      reg_write(ADDR_STATUS, STICKY, 1'b0);
      reg_check(ADDR_STATUS, 32'd0, STICKY);
    end
  endtask

  task automatic run_case(input string name, input int mode, input int idle_percent);
    prepare_case(name);
    stream(0, segment_total, mode, idle_percent);
    wait_stream(mode == SINK_READY ? 4000 : 20000);
    check_case_end(expect_sticky);
  endtask

  // first segment whose soundings have not all been received
  function automatic int resume_segment();
    int segment;
    segment = 0;
    while (segment < segment_total && segment_sounding[segment + 1] <= sink_position)
      segment++;
    return segment;
  endfunction

  // resets

  task automatic initial_reset();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (CORE_RESET_CYCLES + 6) @(posedge clk);
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    wait_clear(pick(1, 19) * 1.0);
    apb_presetn = 1'b1;
    repeat (pick(0, 3)) @(posedge clk);
    wait_clear(pick(1, 8) * 1.0);
    rst_n = 1'b1;
    checks_armed = 1'b1;
    wait_status(CORE_RESET, 32'd0, 100, "CORE_RESET cleared");
  endtask

  task automatic init_block();
    initial_reset();
    check_reset_values(1'b1);
  endtask

  // rst_n low for the given number of clk cycles, at a moment inside the clk period
  task automatic pulse_core_reset(input int cycles, input real phase);
    wait_clear(phase);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    wait_clear(phase);
    rst_n = 1'b1;
  endtask

  // The source and sink follow a core reset: once the core is cleared they are moved
  // back to the first segment whose soundings were lost, and the source offers that
  // header from the release on.
  task automatic follow_core_reset();
    int segment;
    bit active;
    while (core_reset_edges < 5)
      clk_step();
    active = source_enable;
    segment = resume_segment();
    if (segment >= segment_total)
      segment = segment_total - 1;
    source_enable <= 1'b0;
    sink_enable <= 1'b0;
    source_first <= segment_header[segment];
    sink_first <= segment_sounding[segment];
    while (!rst_n)
      clk_step();
    if (active) begin
      source_enable <= 1'b1;
      sink_enable <= 1'b1;
    end
  endtask

  task automatic wait_source(input int position);
    int waited;
    waited = 0;
    while (source_position < position && waited < 100000) begin
      clk_step();
      waited++;
    end
    if (source_position < position)
      abort($sformatf("case %s: beat %0d never accepted, source at %0d", case_name, position, source_position));
  endtask

  task automatic wait_sink(input int position);
    int waited;
    waited = 0;
    while (sink_position < position && waited < 100000) begin
      clk_step();
      waited++;
    end
    if (sink_position < position)
      abort($sformatf("case %s: sounding %0d never arrived, sink at %0d", case_name, position, sink_position));
  endtask

  // source stuck on a header with nothing accepted for a while
  task automatic wait_source_parked(input int cycles);
    int quiet;
    int last_source;
    int last_sink;
    int polls;
    quiet = 0;
    polls = 0;
    last_source = source_position;
    last_sink = sink_position;
    while (quiet < cycles && polls < 200000) begin
      clk_step();
      polls++;
      if (source_position != last_source || sink_position != last_sink)
        quiet = 0;
      else
        quiet++;
      last_source = source_position;
      last_sink = sink_position;
    end
    if (quiet < cycles)
      fail("stream never came to rest");
  endtask

  // tests

  task automatic test_workload();
    int gap_512;
    int gap_mix;
    int stall_512;
    int stall_mix;
    int start_cycle;
    real start_ns;
    init_block();

    prepare_case("workload_512");
    start_cycle = cycle;
    start_ns = $realtime;
    stream(0, segment_total, SINK_READY, 0);
    wait_stream(4000);
    gap_512 = source_gap_max;
    stall_512 = source_stall_cycles;
    $display("workload_512: %0d samples in %0d cycles", source_accepted, source_last_accept_cycle - start_cycle);
    check_case_end(expect_sticky);
    end_stream();

    prepare_case("workload_mix");
    stream(0, segment_total, SINK_READY, 0);
    wait_stream(4000);
    gap_mix = source_gap_max;
    stall_mix = source_stall_cycles;
    check_case_end(expect_sticky);
    end_stream();

    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE segment_gap_cycles_seg512 %0d", gap_512);
    $display("FIGURE segment_gap_cycles_mix %0d", gap_mix);
    $display("FIGURE sample_stall_cycles_seg512 %0d", stall_512);
    $display("FIGURE sample_stall_cycles_mix %0d", stall_mix);
    $display("FIGURE segment_gap_cycles %0d", gap_512 > gap_mix ? gap_512 : gap_mix);
    $display("FIGURE sample_stall_cycles %0d", stall_512 > stall_mix ? stall_512 : stall_mix);
    $display("FIGURE table_access_wait_cycles %0d", table_wait_max);
    if (gap_512 > GAP_LIMIT || gap_mix > GAP_LIMIT)
      fail($sformatf("segment gap of %0d and %0d cycles, limit %0d", gap_512, gap_mix, GAP_LIMIT));
    if (stall_512 != 0 || stall_mix != 0)
      fail($sformatf("%0d and %0d stall cycles inside segments", stall_512, stall_mix));
  endtask

  task automatic test_stalls();
    init_block();
    prepare_case("stalls");
    stream(0, segment_total, SINK_RANDOM, 10);

    // two long holds fill every buffer, so smp_ready must fall inside a segment
    wait_sink(expect_lines / 5);
    sink_mode <= SINK_HOLD;
    repeat (1500) clk_step();
    sink_mode <= SINK_RANDOM;
    wait_sink(expect_lines * 3 / 5);
    sink_mode <= SINK_HOLD;
    repeat (1200 + pick(0, 300)) clk_step();
    sink_mode <= SINK_RANDOM;
    wait_stream(20000);
    $display("stalls: smp_ready low for %0d cycles with a beat offered", source_ready_low);
    if (source_ready_low == 0)
      fail("the sounding stalls never reached the input");
    check_case_end(expect_sticky);
    end_stream();
  endtask

  task automatic test_short();
    init_block();
    run_case("short", SINK_READY, 0);
    end_stream();
  endtask

  // register rules with the block stopped
  task automatic check_register_rules();
    logic [31:0] value;
    logic [11:0] unmapped [0:6];
    unmapped[0] = 12'h010;
    unmapped[1] = 12'h01C;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h048;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h800;
    unmapped[6] = 12'hFFC;
    for (int index = 0; index < config_count; index++) begin
      reg_read(unmapped[index], 1'b1);
      if (apb_rdata !== 32'd0)
        fail($sformatf("unmapped %s reads 0x%08h", register_name(unmapped[index]), apb_rdata));
      reg_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end

    // every register address with one more address bit set decodes as unmapped
    for (int index = 0; index < 13; index++) begin
      logic [11:0] base;
      logic [11:0] probe;
      base = index < 4 ? 12'(index * 4) : index < 11 ? 12'h020 + 12'((index - 4) * 4) : 12'h040 + 12'((index - 11) * 4);
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        probe = base | (12'd1 << bit_index);
        if (probe != base && register_name(probe) == $sformatf("0x%03h", probe)) begin
          reg_read(probe, 1'b1);
          if (apb_rdata !== 32'd0)
            fail($sformatf("unmapped %s reads 0x%08h", register_name(probe), apb_rdata));
        end
      end
    end

    // unused bits read zero
    for (int index = 1; index < config_count; index++) begin
      reg_write(config_address(index), 32'hFFFF_FFFF, 1'b0);
      reg_check(config_address(index), config_mask(index), 32'hFFFF_FFFF);
    end
    reg_write(ADDR_TABLE_ADDR, 32'hFFFF_FFFF, 1'b0);
    reg_check(ADDR_TABLE_ADDR, 32'h3FF, 32'hFFFF_FFFF);

    // window range
    reg_write(ADDR_WINDOW, 32'd4, 1'b0);
    reg_check(ADDR_WINDOW, 32'd4, 32'hFFFF_FFFF);
    reg_write(ADDR_WINDOW, 32'd32, 1'b0);
    reg_check(ADDR_WINDOW, 32'd32, 32'hFFFF_FFFF);
    reg_write(ADDR_WINDOW, 32'd3, 1'b1);
    reg_write(ADDR_WINDOW, 32'd33, 1'b1);
    reg_write(ADDR_WINDOW, 32'd0, 1'b1);
    reg_write(ADDR_WINDOW, 32'd63, 1'b1);
    reg_check(ADDR_WINDOW, 32'd32, 32'hFFFF_FFFF);

    // byte address bits 1:0 are ignored
    reg_read(ADDR_WINDOW | 12'h003, 1'b1);
    if (apb_rdata !== 32'd0)
      fail($sformatf("a read at an unaligned address returned 0x%08h", apb_rdata));

    // read-only registers keep their values
    reg_write_any(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'h0000_00FF, 1'b0);
    reg_check(ADDR_STATUS, IDLE, STATUS_FIELDS);
    reg_read(ADDR_SEGMENTS, 1'b0);
    value = apb_rdata;
    reg_write_any(ADDR_SEGMENTS, 32'h1234);
    reg_check(ADDR_SEGMENTS, value, 32'hFFFF_FFFF);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0);
    reg_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF);
    repeat (8) @(posedge apb_pclk);
    reg_check(ADDR_STATUS, IDLE, RUNNING | IDLE);
  endtask

  // writes refused while the block runs, with no effect
  task automatic check_running_refusals();
    logic [31:0] table_address;
    for (int index = 0; index < config_count; index++) begin
      reg_write(config_address(index), ~case_config[index][31:0] & config_mask(index), 1'b1);
      reg_write(config_address(index), 32'd5, 1'b1);
    end
    check_config_kept();
    reg_read(ADDR_TABLE_ADDR, 1'b0);
    table_address = apb_rdata;
    reg_write(ADDR_TABLE_DATA, 32'hDEAD_BEEF, 1'b1);
    reg_read(ADDR_TABLE_DATA, 1'b1);
    reg_check(ADDR_TABLE_ADDR, table_address, 32'hFFFF_FFFF);
    reg_write(ADDR_CTRL, 32'd1, 1'b0);
    reg_check(ADDR_STATUS, RUNNING, RUNNING | IDLE | CORE_RESET);
  endtask

  task automatic test_config();
    int last_segment;
    init_block();
    check_register_rules();

    // refusals while running
    prepare_case("config_a");
    stream(0, segment_total, SINK_READY, 0);
    wait_sink(expect_lines / 4);
    check_running_refusals();

    // stop with soundings still waiting: RUNNING stays, RUN cannot rise again
    last_segment = segment_total - 1;
    wait_source(segment_header[last_segment] + 1);
    sink_mode <= SINK_HOLD;
    wait_source(source_end);
    reg_write(ADDR_CTRL, 32'd0, 1'b0);
    repeat (6) @(posedge apb_pclk);
    reg_check(ADDR_STATUS, RUNNING, RUNNING | IDLE);
    reg_write(ADDR_CTRL, 32'd1, 1'b1);
    reg_check(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF);
    reg_write(ADDR_WINDOW, 32'd8, 1'b1);
    reg_write(ADDR_TABLE_DATA, 32'h0, 1'b1);
    check_config_kept();
    sink_mode <= SINK_READY;
    wait_stream(4000);
    wait_status(RUNNING | IDLE, IDLE, 200, "stopped and idle");
    reg_check(ADDR_SEGMENTS, sink_segments, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 32'd0, STICKY);
    end_stream();

    // new configuration after the stop
    run_case("config_b", SINK_READY, 0);
    end_stream();
  endtask

  task automatic test_hold();
    init_block();
    prepare_case("hold");
    stream(0, segment_total, SINK_READY, 0);
    wait_stream(4000);
    $display("FIGURE header_hold_cycles %0d", source_hold_max);
    if (source_hold_max > HOLD_LIMIT)
      fail($sformatf("a header was held for %0d cycles", source_hold_max));
    check_case_end(expect_sticky);
    end_stream();
  endtask

  task automatic test_slip();
    init_block();
    run_case("slip_zero", SINK_READY, 0);
    end_stream();
    run_case("slip_bridge", SINK_READY, 0);
    end_stream();
  endtask

  task automatic test_coherence();
    init_block();
    run_case("coherence", SINK_RANDOM, 0);
    end_stream();
  endtask

  task automatic test_table_edges();
    init_block();
    run_case("table_edges", SINK_READY, 0);
    end_stream();
  endtask

  // edge times for crossing frames

  localparam real EDGE_MARGIN_NS = 1.0;
  localparam int EITHER = 2;

  int pclk_edges = 0;
  real clk_rise_ns = 0.0;
  real pclk_rise_ns = 0.0;
  int clk_origin = 0;
  real clk_origin_ns = 0.0;
  int pclk_origin = 0;
  real pclk_origin_ns = 0.0;
  int frame_count = 0;
  int taken_cycle [0:EXPECT_DEPTH-1];
  int taken_seen = 0;

  always @(posedge apb_pclk) begin
    pclk_edges <= pclk_edges + 1;
    pclk_rise_ns = $realtime;
  end

  always @(posedge clk)
    clk_rise_ns = $realtime;

  // clk edge at which each sounding is taken; a jump of sink_position starts a new stream
  always @(negedge clk) begin
    if (sink_enable && sink_position == taken_seen + 1)
      taken_cycle[taken_seen] = cycle;
    taken_seen = sink_position;
  end

  // edge times

  function automatic real clk_at(input int number);
    return clk_origin_ns + (number - clk_origin) * clk_period_ns;
  endfunction

  function automatic real pclk_at(input int number);
    return pclk_origin_ns + (number - pclk_origin) * pclk_period_ns;
  endfunction

  function automatic int clk_after(input real moment);
    return clk_origin + int'($floor((moment - clk_origin_ns) / clk_period_ns)) + 1;
  endfunction

  function automatic int pclk_after(input real moment);
    return pclk_origin + int'($floor((moment - pclk_origin_ns) / pclk_period_ns)) + 1;
  endfunction

  task automatic set_edge_origins();
    @(negedge clk);
    clk_origin = cycle;
    clk_origin_ns = $realtime - clk_high_ns;
    @(negedge apb_pclk);
    pclk_origin = pclk_edges;
    pclk_origin_ns = $realtime - pclk_period_ns / 2.0;
  endtask

  task automatic wait_until(input real moment);
    if ($realtime > moment)
      abort($sformatf("frame %0d: planned moment %0.3f ns already passed", frame_count, moment));
    #(off_edge(moment) - $realtime);
  endtask

  // a moment in the clk cycle that ends at the given edge, as far from apb_pclk edges as it can be
  function automatic real reset_moment(input int edge_number);
    real best;
    real moment;
    real candidate;
    real behind;
    real ahead;
    best = -1.0;
    moment = 0.0;
    for (int step = 0; step <= 18; step++) begin
      candidate = clk_at(edge_number - 1) + 2.0 + 0.25 * step;
      behind = candidate - pclk_at(pclk_after(candidate) - 1);
      ahead = pclk_at(pclk_after(candidate)) - candidate;
      if ((behind < ahead ? behind : ahead) > best) begin
        best = behind < ahead ? behind : ahead;
        moment = candidate;
      end
    end
    return moment;
  endfunction

  // planned time from T to the next apb_pclk edge, spread over 2 to 18 ns
  function automatic real spread(input int index, input real step);
    real value;
    value = index * step;
    return 2.0 + value - 16.0 * $floor(value / 16.0);
  endfunction

  function automatic string relative(input real value);
    if (value < 0.0)
      return $sformatf("-%0.2f", -value);
    return $sformatf("+%0.2f", value);
  endfunction

  function automatic string counted(input int value);
    if (value < 0)
      return $sformatf("%0d", value);
    return $sformatf("+%0d", value);
  endfunction

  function automatic string shown(input int expected);
    if (expected == EITHER)
      return $sformatf("either, edges within %0.1f ns", EDGE_MARGIN_NS);
    return $sformatf("%0d", expected);
  endfunction

  // APB transfer whose setup phase is sampled at the given apb_pclk edge
  task automatic transfer_at(input int edge_number, input int kind, input bit write, input logic [11:0] address,
                             input logic [31:0] data, input logic [31:0] mask, input bit refused);
    if (pclk_edges >= edge_number)
      abort($sformatf("frame %0d: transfer planned for apb_pclk edge %0d, already at edge %0d", frame_count,
                      edge_number, pclk_edges));
    while (pclk_edges < edge_number - 1)
      @(negedge apb_pclk);
    if (pclk_at(pclk_edges) - pclk_rise_ns > 0.001 || pclk_rise_ns - pclk_at(pclk_edges) > 0.001)
      abort("apb_pclk edges drift from their period");
    apb_request(kind, write, address, data, mask, refused, 1'b1);
  endtask

  // STATUS transfer whose setup phase is sampled at the next apb_pclk edge
  task automatic status_now(input bit write, input logic [31:0] data);
    apb_request(write ? OP_WRITE : OP_READ, write, ADDR_STATUS, data, 32'd0, 1'b0, 1'b1);
  endtask

  task automatic status_at(input int edge_number, input bit write, input logic [31:0] data);
    transfer_at(edge_number, write ? OP_WRITE : OP_READ, write, ADDR_STATUS, data, 32'd0, 1'b0);
  endtask

  // Crossing sweeps, each in a process of its own. The simulator expands every task into the
  // process that calls it, and one process for all four gave a 35 MB function that took over
  // half an hour to compile.
  int crossing_code = 0;

  `include "tb/crossing_run.svh"
  `include "tb/crossing_level.svh"
  `include "tb/crossing_table.svh"
  `include "tb/crossing_error.svh"

  function automatic int crossing_of(input string name);
    if (name == "run_crossing")
      return 1;
    if (name == "level_crossing")
      return 2;
    if (name == "table_crossing")
      return 3;
    if (name == "error_crossing")
      return 4;
    if (name == "apb_reset")
      return 5;
    if (name == "table_after_apb_reset")
      return 6;
    return 0;
  endfunction

  initial begin : run_crossing_process
    forever begin
      wait (crossing_code == 1);
      test_run_crossing();
      crossing_code = 0;
    end
  end

  initial begin : level_crossing_process
    forever begin
      wait (crossing_code == 2);
      test_level_crossing();
      crossing_code = 0;
    end
  end

  initial begin : table_crossing_process
    forever begin
      wait (crossing_code == 3);
      test_table_crossing();
      crossing_code = 0;
    end
  end

  initial begin : error_crossing_process
    forever begin
      wait (crossing_code == 4);
      test_error_crossing();
      crossing_code = 0;
    end
  end


  // extra beats placed after the case's own lines
  task automatic inject(input int count);
    clk_step();
    source_enable <= 1'b0;
    sink_enable <= 1'b0;
    clk_step();
    source_first <= stim_lines;
    source_end <= stim_lines + count;
    sink_first <= 0;
    sink_end <= 0;
    clk_step();
    source_enable <= 1'b1;
    sink_enable <= 1'b1;
    wait_source(stim_lines + count);
    repeat (4) @(posedge clk);
  endtask

  task automatic test_framing();
    int stray_count;
    init_block();
    prepare_case("framing");
    stream(0, segment_total, SINK_READY, 0);
    wait_stream(4000);
    repeat (8) @(posedge apb_pclk);

    // clear one sticky bit at a time
    reg_check(ADDR_STATUS, (expect_sticky & STICKY) | RUNNING | IDLE, STICKY | RUNNING | IDLE);
    reg_check(ADDR_SEGMENTS, sink_segments, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, FRAME_ERR, 1'b0);
    reg_check(ADDR_STATUS, HEADER_ERR, STICKY);
    reg_write(ADDR_STATUS, 32'd0, 1'b0);
    reg_check(ADDR_STATUS, HEADER_ERR, STICKY);
    reg_write(ADDR_STATUS, HEADER_ERR, 1'b0);
    reg_check(ADDR_STATUS, 32'd0, STICKY);

    // two stray samples in consecutive cycles still set FRAME_ERR
    for (int index = 0; index < 2; index++)
      stim[stim_lines + index] = {4'b0000, next_random(control_random + index), 32'h0BAD_0000 + index};
    inject(2);
    repeat (8) @(posedge apb_pclk);
    reg_check(ADDR_STATUS, FRAME_ERR, STICKY);
    reg_write(ADDR_STATUS, STICKY, 1'b0);
    reg_check(ADDR_STATUS, 32'd0, STICKY);

    // a clear that meets a steady run of errors leaves the bit set
    stray_count = 400;
    for (int index = 0; index < stray_count; index++)
      stim[stim_lines + index] = {4'b0000, 32'h5A5A_0000 + index, 32'h0BAD_1000 + index};
    clk_step();
    source_enable <= 1'b0;
    clk_step();
    source_first <= stim_lines;
    source_end <= stim_lines + stray_count;
    clk_step();
    source_enable <= 1'b1;
    wait_source(stim_lines + 40);
    for (int attempt = 0; attempt < clear_attempts; attempt++) begin
      reg_write(ADDR_STATUS, FRAME_ERR, 1'b0);
      repeat (attempt) @(posedge apb_pclk);
      reg_read(ADDR_STATUS, 1'b0);
      if (!apb_rdata[8]) begin
        repeat (4) @(posedge apb_pclk);
        reg_read(ADDR_STATUS, 1'b0);
      end
      if (!apb_rdata[8])
        fail("FRAME_ERR stayed clear under a steady run of framing errors");
    end
    if (source_position >= stim_lines + stray_count)
      fail("error run ended before the clear was tested");
    wait_source(stim_lines + stray_count);
    repeat (8) @(posedge apb_pclk);
    reg_check(ADDR_STATUS, FRAME_ERR, STICKY);
    reg_write(ADDR_STATUS, FRAME_ERR, 1'b0);
    repeat (8) @(posedge apb_pclk);
    reg_check(ADDR_STATUS, 32'd0, STICKY);

    // two bad headers in consecutive cycles set HEADER_ERR, the second also FRAME_ERR
    stim[stim_lines] = {2'b00, 1'b1, 1'b0, 16'd0, 16'd0, 16'd0, 16'd0};
    stim[stim_lines + 1] = {2'b00, 1'b1, 1'b0, 16'd0, 16'd0, 16'd0, 16'd0};
    inject(2);
    repeat (8) @(posedge apb_pclk);
    reg_check(ADDR_STATUS, HEADER_ERR | FRAME_ERR, STICKY);
    reg_write(ADDR_STATUS, STICKY, 1'b0);
    reg_check(ADDR_STATUS, 32'd0, STICKY);

    // the open empty segment is closed by the case's first header, with no sounding
    stream_beats(segment_header[0], stim_lines, 0, expect_lines, SINK_RANDOM, 5);
    wait_stream(20000);
    check_case_end(expect_sticky | FRAME_ERR);
    end_stream();
    $display("framing: sticky bits, W1C and back-to-back errors checked");
  endtask

  // core reset in mid-traffic, then the following segments must still match
  task automatic core_reset_in_traffic(input int cycles, input real phase);
    logic [31:0] status;
    fork
      pulse_core_reset(cycles, phase);
      follow_core_reset();
      begin
        repeat (5) @(posedge apb_pclk);
        reg_read(ADDR_STATUS, 1'b0);
        status = apb_rdata;
        wait (rst_n === 1'b1);
        apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1);
        if (apb_slverr)
          fail("STATUS read in the first apb_pclk cycle after the core reset refused");
        reg_check(ADDR_SEGMENTS, 32'd0, 32'hFFFF_FFFF);
        if (!status[2])
          fail($sformatf("STATUS 0x%08h during the core reset, CORE_RESET expected", status));
      end
    join
  endtask

  // A table access that meets a core reset ends with PSLVERR and leaves TABLE_ADDR.
  // When the reset falls just as the access starts, an acknowledge already on its way
  // can still complete it, so a read that completes must then return the right entry.
  task automatic table_access_with_core_reset(input bit write, input int address, input int delay, input bit early);
    bit completed_before;
    bit refused;
    reg_write(ADDR_TABLE_ADDR, address, 1'b0);
    completed_before = 1'b0;
    fork
      begin
        if (early)
          repeat (3) @(posedge apb_pclk);
        apb_transfer(write, ADDR_TABLE_DATA, block_table[address], 1'b0);
      end
      begin
        if (!early) begin
          wait (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_paddr == ADDR_TABLE_DATA);
          repeat (delay) clk_step();
          completed_before = (apb_psel === 1'b0);
        end
        pulse_core_reset(CORE_RESET_CYCLES, pick(1, 8) * 1.0);
      end
    join
    if (completed_before)
      fail($sformatf("table access ended within %0d clk cycles, before the core reset could meet it", delay));
    else if (early && !apb_slverr)
      fail($sformatf("table %s at %0d started while the core was in reset, yet no PSLVERR", write ? "write" : "read", address));
    else if (!apb_slverr && !write && apb_rdata !== block_table[address])
      fail($sformatf("table read at %0d that met the core reset returned 0x%08h, no PSLVERR", address, apb_rdata));
    else if (!apb_slverr)
      $display("table %s at %0d completed before the core reset reached it", write ? "write" : "read", address);
    refused = apb_slverr;
    wait_status(CORE_RESET, 32'd0, 100, "CORE_RESET cleared");
    reg_check(ADDR_TABLE_ADDR, refused ? address : (address + 1) % 1024, 32'hFFFF_FFFF);
  endtask

  task automatic test_core_reset();
    int target;
    init_block();
    prepare_case("stalls");
    stream(0, segment_total, SINK_RANDOM, 0);
    target = pick(expect_lines / 3, expect_lines / 2);
    wait_source(target);
    core_reset_in_traffic(CORE_RESET_CYCLES, pick(1, 8) * 1.0);
    $display("core reset at beat %0d, resumed at segment %0d", target, resume_segment());

    // the configuration is fetched again with RUN still set
    wait_status(RUNNING | CORE_RESET, RUNNING, 200, "RUNNING again after the core reset");
    reg_check(ADDR_CTRL, 32'd1, 32'hFFFF_FFFF);
    check_config_kept();
    wait_stream(20000);
    check_case_end(32'd0);
    end_stream();

    // table accesses against the core reset
    stop_block();
    table_access_with_core_reset(1'b0, 100, 0, 1'b0);
    table_access_with_core_reset(1'b0, 200, 1, 1'b0);
    table_access_with_core_reset(1'b1, 300, 2, 1'b0);
    table_access_with_core_reset(1'b0, 400, 0, 1'b1);
    table_access_with_core_reset(1'b1, 500, 0, 1'b1);
    check_config_kept();
    reg_check(ADDR_STATUS, IDLE, STATUS_FIELDS);
    table_spot_check(8);
    for (int address = 98; address < 98 + clear_attempts; address++)
      table_read_check(address);

    // the table was not reloaded
    start_block();
    stream(0, 4, SINK_READY, 0);
    wait_stream(4000);
    check_case_end(32'd0);
    end_stream();
  endtask

  task automatic test_apb_reset();
    int target;
    int segment;
    init_block();
    prepare_case("stalls");
    stream(0, segment_total, SINK_RANDOM, 0);
    target = pick(expect_lines / 3, expect_lines / 2);
    wait_source(target);

    // abandon a transfer, hold the minimum time, access in the first cycle after
    fork
      begin
        apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b0);
        if (!apb_abandoned)
          fail("transfer completed although the APB reset fell during it");
      end
      begin
        wait (apb_psel === 1'b1);
        wait_clear(3.0);
        apb_presetn = 1'b0;
        wait_clear(APB_RESET_CYCLES * pclk_period_ns);
        apb_presetn = 1'b1;
        sink_mode <= SINK_READY;
        apb_transfer(1'b0, ADDR_CTRL, 32'd0, 1'b1);
        if (apb_slverr || apb_rdata !== 32'd0)
          fail($sformatf("CTRL read in the first cycle after the APB reset: 0x%08h PSLVERR %b", apb_rdata, apb_slverr));
      end
    join
    check_reset_values(1'b1);

    // the open segment completes, then the next header waits
    wait_source_parked(300);
    segment = resume_segment();
    if (source_position != segment_header[segment] && source_position < source_end)
      fail($sformatf("after the APB reset the source rests at beat %0d, expected the header at %0d",
                     source_position, segment_header[segment]));
    if (smp_valid && smp_ready)
      fail("smp_ready high after the stop");
    wait_status(RUNNING | IDLE, IDLE, 400, "RUNNING cleared after the APB reset");
    reg_check(ADDR_SEGMENTS, sink_segments, 32'hFFFF_FFFF);
    $display("apb reset: stopped at segment %0d of %0d", segment, segment_total);

    // run on with a fresh configuration
    write_config();
    start_block();
    wait_stream(20000);
    check_case_end(32'd0);
    end_stream();

    // Table accesses that meet the APB reset every 1.3 ns along the handshake, each followed by
    // a read in the first cycle after release. A write carries the entry's own value,
    // so whether it completes or not, the table must read unchanged everywhere.
    stop_block();
    for (int offset = 0; offset < 12 * clear_attempts; offset++) begin
      reg_write(ADDR_TABLE_ADDR, 700 + offset, 1'b0);
      fork
        apb_transfer(offset % 2 == 1, ADDR_TABLE_DATA, block_table[700 + offset], 1'b0);
        begin
          wait (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_paddr == ADDR_TABLE_DATA);
          wait_clear(1.0 + 1.3 * offset);
          apb_presetn = 1'b0;
          wait_clear(APB_RESET_CYCLES * pclk_period_ns);
          apb_presetn = 1'b1;
          while (apb_psel === 1'b1)
            pclk_step();
          apb_transfer(1'b0, ADDR_TABLE_DATA, 32'd0, 1'b1);
          if (apb_slverr || apb_rdata !== block_table[0])
            fail($sformatf("%s of entry %0d met by the APB reset %0.0f ns into its access phase, then entry 0 reads 0x%08h PSLVERR %b, expected 0x%08h",
                           offset % 2 == 1 ? "write" : "read", 700 + offset, 1.0 + 1.3 * offset, apb_rdata, apb_slverr, block_table[0]));
        end
      join
      reg_check(ADDR_TABLE_ADDR, 32'd1, 32'hFFFF_FFFF);
      table_read_check(700 + offset);

      // entry 0 is written back, so each offset is judged on its own
      reg_write(ADDR_TABLE_ADDR, 32'd0, 1'b0);
      reg_write(ADDR_TABLE_DATA, block_table[0], 1'b0);
    end
    table_spot_check(4);

    // An APB reset that meets a header on its way in: a header that is taken opens its
    // segment, which must then be taken to its last beat.
    segment = 0;
    for (int offset = 0; offset < 4 * clear_attempts; offset++) begin
      write_config();
      start_block();
      fork
        stream(segment, segment + 1, SINK_READY, 0);
        begin
          wait_clear(1.0 + 3.0 * offset);
          apb_presetn = 1'b0;
          wait_clear(APB_RESET_CYCLES * pclk_period_ns);
          apb_presetn = 1'b1;
        end
      join
      wait_source_parked(300);
      if (source_position != segment_header[segment] && source_position < source_end)
        fail($sformatf("APB reset %0.0f ns after segment %0d was offered: header taken, segment stopped at beat %0d of %0d",
                       3.0 * offset + 1.0, segment, source_position - segment_header[segment], segment_length[segment]));
      wait_status(RUNNING | IDLE, IDLE, 400, "stopped and idle after the APB reset");
      reg_check(ADDR_STATUS, 32'd0, STICKY);
      if (source_position >= source_end)
        segment = (segment + 1) % segment_total;
      end_stream();
    end

    // table kept, configuration written again
    write_config();
    start_block();
    stream(0, 3, SINK_READY, 0);
    wait_stream(4000);
    check_case_end(32'd0);
    end_stream();
  endtask

  // A TABLE_DATA access set up in the first apb_pclk cycle after an APB reset alone is taken
  // up at Q4, where RUN, RUNNING and CORE_RESET all read 0 while the core still finishes its
  // open segment. It must end with PSLVERR one edge after the take-up, and the soundings of
  // that segment must come out as expected.
  localparam int TAKE_UP_EDGE = 4;
  localparam int LONG_SEGMENT = 256;

  task automatic table_access_after_apb_reset(input int segment, input int mode, input bit write);
    int ready_edge;
    int in_flight;
    int left;
    bit setup_seen;
    bit refused;
    string access;
    string pattern;
    string what;
    access = write ? "write" : "read";
    pattern = mode == SINK_SPARSE ? "high one cycle in five" : "always high";
    what = $sformatf("table %s after an APB reset in segment %0d, snd_ready %s", access, segment, pattern);
    stream(segment, segment + 1, mode, 0);
    wait_source(segment_header[segment] + 1 + segment_length[segment] / 2);

    // apb_presetn alone from a falling edge, then the access at once
    @(negedge apb_pclk);
    wait_clear(0.0);
    apb_presetn = 1'b0;
    wait_clear(APB_RESET_CYCLES * pclk_period_ns);
    apb_presetn = 1'b1;
    in_flight = source_position - segment_header[segment] - 1 - (sink_position - segment_sounding[segment]);
    if (source_position > segment_header[segment] + segment_length[segment])
      fail($sformatf("%s: the segment's last sample was taken before the APB reset ended", what));
    ready_edge = 0;
    setup_seen = 1'b0;
    fork
      if (write)
        apb_request(OP_WRITE, 1'b1, ADDR_TABLE_DATA, ~block_table[0], 32'd0, 1'b1, 1'b1);
      else
        apb_request(OP_CHECK, 1'b0, ADDR_TABLE_DATA, 32'd0, 32'hFFFF_FFFF, 1'b1, 1'b1);
      for (int number = 1; number <= 40 && ready_edge == 0; number++) begin
        @(posedge apb_pclk);
        if (number == 1)
          setup_seen = apb_psel === 1'b1 && apb_penable === 1'b0 && apb_paddr == ADDR_TABLE_DATA;
        @(negedge apb_pclk);
        if (apb_pready === 1'b1)
          ready_edge = number;
      end
    join
    refused = apb_slverr;
    left = sink_end - sink_position;

    // refused with one wait state after the take-up, and TABLE_ADDR left at its reset value
    if (!setup_seen)
      fail($sformatf("%s: the setup phase was not on the bus at the first apb_pclk edge after the release", what));
    if (ready_edge != TAKE_UP_EDGE + 1)
      fail($sformatf("%s: PREADY rose at apb_pclk edge %0d after the release, expected %0d, one edge after the take-up at Q%0d",
                     what, ready_edge, TAKE_UP_EDGE + 1, TAKE_UP_EDGE));
    reg_check(ADDR_TABLE_ADDR, 32'd0, 32'hFFFF_FFFF);
    if (in_flight < 1 || left < 1)
      fail($sformatf("%s: %0d samples in flight at the release and %0d soundings left after the access, so it met no beat",
                     what, in_flight, left));

    // every sounding of the segment, then the stop
    wait_stream(20000);
    wait_status(RUNNING | IDLE, IDLE, 400, "stopped and idle after the APB reset");
    reg_check(ADDR_SEGMENTS, sink_segments, 32'hFFFF_FFFF);
    end_stream();
    $display("%s: %0d samples in flight at the release, PREADY at edge %0d, PSLVERR %b, %0d soundings after the access",
             what, in_flight, ready_edge, refused, left);

    // A stored write would land in entry 0, since the reset clears TABLE_ADDR. The entry is
    // written back after a miss, so that the next pass is judged on its own.
    reg_write(ADDR_TABLE_ADDR, 32'd0, 1'b0);
    reg_read(ADDR_TABLE_DATA, 1'b0);
    if (apb_rdata !== block_table[0]) begin
      fail($sformatf("%s: table entry 0 reads 0x%08h, expected 0x%08h", what, apb_rdata, block_table[0]));
      reg_write(ADDR_TABLE_ADDR, 32'd0, 1'b0);
      reg_write(ADDR_TABLE_DATA, block_table[0], 1'b0);
    end
    reg_check(ADDR_TABLE_ADDR, 32'd1, 32'hFFFF_FFFF);

    // restart as after any APB reset
    write_config();
    start_block();
  endtask

  task automatic test_table_after_apb_reset();
    int chosen [0:3];
    int found;
    init_block();
    prepare_case("stalls");
    if (block_table[0] === 32'd0)
      abort("case stalls: table entry 0 is 0, so a read returning it would pass as refused");
    found = 0;
    for (int segment = 0; segment < segment_total && found < 4; segment++)
      if (segment_length[segment] >= LONG_SEGMENT) begin
        chosen[found] = segment;
        found++;
      end
    if (found < 4)
      abort($sformatf("case stalls has %0d segments of %0d samples or more, 4 needed", found, LONG_SEGMENT));

    table_access_after_apb_reset(chosen[0], SINK_SPARSE, 1'b0);
    table_access_after_apb_reset(chosen[1], SINK_SPARSE, 1'b1);
    table_access_after_apb_reset(chosen[2], SINK_READY, 1'b0);
    table_access_after_apb_reset(chosen[3], SINK_READY, 1'b1);

    // the restarted block runs clean
    stream(0, 2, SINK_READY, 0);
    wait_stream(4000);
    check_case_end(32'd0);
    end_stream();
  endtask

  // The APB reset runs also take a process of their own. In the respin's bench, every run of
  // a list goes to one process that reaches any run it does not name through crossing_of.
  initial begin : apb_reset_process
    forever begin
      wait (crossing_code == 5 || crossing_code == 6);
      if (crossing_code == 5)
        test_apb_reset();
      else
        test_table_after_apb_reset();
      crossing_code = 0;
    end
  end

  // one reset of the given kind; both together start at the same moment
  task automatic pulse_reset(input int kind);
    int core_cycles;
    int apb_cycles;
    real phase;
    core_cycles = CORE_RESET_CYCLES + (pick(0, 3) == 0 ? pick(1, 6) : 0);
    apb_cycles = APB_RESET_CYCLES + (pick(0, 3) == 0 ? pick(1, 3) : 0);
    phase = pick(1, 80) / 10.0;
    if (kind == RESET_CORE) begin
      fork
        pulse_core_reset(core_cycles, phase);
        follow_core_reset();
      join
    end else begin
      wait_clear(phase);
      fork
        begin
          apb_presetn = 1'b0;
          repeat (apb_cycles) @(posedge apb_pclk);
          wait_clear(pick(1, 19) * 1.0);
          apb_presetn = 1'b1;
        end
        if (kind == RESET_BOTH) begin
          rst_n = 1'b0;
          repeat (core_cycles) @(posedge clk);
          wait_clear(pick(1, 8) * 1.0);
          rst_n = 1'b1;
        end
        if (kind == RESET_BOTH)
          follow_core_reset();
      join
    end
  endtask

  task automatic test_resets();
    int kind;
    int scenario;
    int delay;
    int address;
    bit write;
    int segment;
    int last;
    int hits [0:2];
    string kinds [0:2];
    string scenarios [0:3];
    kinds[0] = "core";
    kinds[1] = "apb";
    kinds[2] = "both";
    scenarios[0] = "run start";
    scenarios[1] = "table access";
    scenarios[2] = "stop";
    scenarios[3] = "traffic";
    hits[0] = 0;
    hits[1] = 0;
    hits[2] = 0;

    // from the simulator's start state, with both resets released at random moments
    initial_reset();
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    load_case("stalls");
    load_table();
    write_config();
    segment = 0;

    for (int iteration = 0; iteration < reset_rounds; iteration++) begin
      kind = iteration % 3;
      scenario = (iteration / 3) % 4;
      last = segment + 3 > segment_total ? segment_total : segment + 3;
      $display("reset %0d: %s reset during %s, segments %0d to %0d", iteration, kinds[kind], scenarios[scenario], segment, last - 1);

      if (scenario == 0) begin
        reg_write(ADDR_CTRL, 32'd1, 1'b0);
        stream(segment, last, SINK_READY, 0);
        repeat (pick(0, 60)) @(posedge clk);
        pulse_reset(kind);
      end else if (scenario == 1) begin
        delay = pick(0, 30);
        address = pick(0, 1023);
        write = pick(0, 1) == 1;
        reg_write(ADDR_TABLE_ADDR, address, 1'b0);
        fork
          apb_transfer(write, ADDR_TABLE_DATA, block_table[address], 1'b0);
          begin
            wait (apb_psel === 1'b1 && apb_paddr == ADDR_TABLE_DATA);
            repeat (delay) @(posedge clk);
            pulse_reset(kind);
          end
        join
        if (!apb_abandoned && !apb_slverr && !write && apb_rdata !== block_table[address])
          fail($sformatf("table read at %0d around a reset returned 0x%08h without PSLVERR", address, apb_rdata));
      end else begin
        start_block();
        stream(segment, last, SINK_RANDOM, 5);
        wait_source((segment_header[segment] + segment_header[last]) / 2);
        if (scenario == 2)
          reg_write(ADDR_CTRL, 32'd0, 1'b0);
        repeat (pick(0, 40)) @(posedge clk);
        pulse_reset(kind);
      end
      hits[kind]++;
      sink_mode <= SINK_READY;

      // let the stream settle and bring the block to a stop
      wait_status(CORE_RESET, 32'd0, 100, "CORE_RESET cleared");
      wait_source_parked(300);
      reg_write(ADDR_CTRL, 32'd0, 1'b0);
      wait_status(RUNNING | IDLE | CORE_RESET, IDLE, 4000, "stopped and idle after the reset");
      if (kind != RESET_CORE)
        check_reset_values(1'b0);
      segment = resume_segment();
      if (kind == RESET_APB && source_position != segment_header[segment] && source_position < source_end)
        fail($sformatf("after the APB reset the source rests at beat %0d, expected the header at %0d",
                       source_position, segment_header[segment]));
      end_stream();
      reg_check(ADDR_STATUS, 32'd0, STICKY);

      // a short run afterwards must be exact
      if (segment >= segment_total)
        segment = 0;
      last = segment + 2 > segment_total ? segment_total : segment + 2;
      if (pick(0, 3) == 0)
        table_spot_check(2);
      write_config();
      start_block();
      stream(segment, last, SINK_READY, 0);
      wait_stream(4000);
      check_case_end(32'd0);
      end_stream();
      reg_write(ADDR_CTRL, 32'd0, 1'b0);
      wait_status(RUNNING | IDLE, IDLE, 4000, "stopped and idle");
      segment = last >= segment_total ? 0 : last;
    end
    $display("resets: %0d core, %0d apb, %0d both", hits[0], hits[1], hits[2]);
  endtask

  // runs on cases that keep to row 0 of the table

  task automatic table_rows_check(input int rows);
    reg_write(ADDR_TABLE_ADDR, 32'd0, 1'b0);
    for (int address = 0; address < rows * 32; address++) begin
      reg_read(ADDR_TABLE_DATA, 1'b0);
      if (apb_rdata !== block_table[address])
        fail($sformatf("table entry %0d reads 0x%08h, expected 0x%08h", address, apb_rdata, block_table[address]));
    end
    reg_check(ADDR_TABLE_ADDR, rows * 32, 32'hFFFF_FFFF);
  endtask

  // Writes the first rows of the case's table only, so the rest of the table is unknown
  // and a later full load must write every entry again.
  task automatic load_table_rows(input int rows);
    reg_write(ADDR_TABLE_ADDR, 32'd0, 1'b0);
    for (int address = 0; address < rows * 32; address++) begin
      reg_write(ADDR_TABLE_DATA, case_table[address][31:0], 1'b0);
      block_table[address] = case_table[address][31:0];
    end
    block_table_valid = 1'b0;
    table_rows_check(rows);
    $display("table for %s: rows 0 to %0d written", case_name, rows - 1);
  endtask

  task automatic prepare_rows_case(input string name, input int rows);
    load_case(name);
    check_case_purpose();
    reg_read(ADDR_CTRL, 1'b0);
    if (apb_rdata[0])
      stop_block();
    load_table_rows(rows);
    write_config();
    start_block();
  endtask

  // scan_in changes every clk cycle while set, and the sink compares scan_out with it
  bit scan_stir = 1'b0;
  logic [31:0] scan_random = 32'h2545_F491;

  always @(posedge clk)
    if (scan_stir) begin
      scan_random = next_random(scan_random);
      scan_in <= scan_random[7:0];
    end

  // outside test mode scan_out stays low for each scan_in bit alone high and alone low,
  // then for random patterns
  task automatic check_scan_low();
    logic [7:0] pattern;
    for (int step = 0; step < 24; step++) begin
      if (step < 8)
        pattern = 8'd1 << step;
      else if (step < 16)
        pattern = ~(8'd1 << (step - 8));
      else
        pattern = 8'(pick(0, 255));
      clk_step();
      scan_in <= pattern;
      clk_step();
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out 0x%02h for scan_in 0x%02h with test_mode 0", scan_out, pattern));
    end
    clk_step();
    scan_in <= 8'h00;
  endtask

  // A random sequence shifted into each chain must come out of it unchanged, at a lag that
  // is the chain's length. The RTL's chains are empty, so there the lag is 0; a routed
  // netlist shows its own lengths.
  localparam int FLUSH_CYCLES = 1200;
  localparam int FLUSH_MATCH = 64;

  task automatic flush_chains(input bit on_apb, input int first, input int last);
    logic [7:0] sent [FLUSH_CYCLES];
    logic [7:0] seen [FLUSH_CYCLES];
    logic [31:0] state;
    int lag;
    bit match;
    state = on_apb ? 32'h1F2E_3D4C : 32'h7A6B_5C4D;
    for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
      if (on_apb)
        pclk_step();
      else
        clk_step();
      state = next_random(state);
      sent[cycle] = state[7:0];
      for (int chain = first; chain <= last; chain++)
        scan_in[chain] <= state[chain];
      if (on_apb)
        @(negedge apb_pclk);
      else
        @(negedge clk);
      seen[cycle] = scan_out;
    end
    for (int chain = first; chain <= last; chain++) begin
      lag = -1;
      for (int candidate = 0; candidate <= FLUSH_CYCLES - FLUSH_MATCH && lag < 0; candidate++) begin
        match = 1'b1;
        for (int cycle = 0; cycle + candidate < FLUSH_CYCLES && match; cycle++)
          match = seen[cycle + candidate][chain] === sent[cycle][chain];
        if (match)
          lag = candidate;
      end
      if (lag < 0)
        fail($sformatf("chain %0d: the sequence shifted into scan_in never comes out of scan_out", chain));
      else
        $display("chain %0d: shifted through with a lag of %0d cycles", chain, lag);
    end
  endtask

  // While the chains shift, the block's outputs carry chain data, not soundings or APB
  // responses, so the stream and bus checks are disarmed until init_block resets and
  // arms them again; a run earlier in the same simulation leaves them armed.
  task automatic check_scan_flush();
    checks_armed = 1'b0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    scan_en = 1'b1;
    fork
      flush_chains(1'b0, 0, 6);
      flush_chains(1'b1, 7, 7);
    join
    scan_en = 1'b0;
    scan_in = 8'h00;
  endtask

  // Capture mode from power-up: both resets act straight from their ports, and otherwise
  // the block works as in normal operation. The chains are shifted through first.
  task automatic test_capture();
    test_mode = 1'b1;
    check_scan_flush();
    init_block();
    prepare_rows_case("capture", 2);
    scan_stir = 1'b1;
    stream(0, segment_total, SINK_READY, 5);
    wait_stream(4000);
    check_case_end(expect_sticky);
    end_stream();

    // The core reset is held longer than its minimum, so that the refused table read
    // still falls inside it.
    stop_block();
    fork
      pulse_core_reset(4 * CORE_RESET_CYCLES, pick(1, 8) * 1.0);
      begin
        wait_status(CORE_RESET, CORE_RESET, 10, "CORE_RESET during the core reset");
        reg_read(ADDR_TABLE_DATA, 1'b1);
        if (rst_n !== 1'b0)
          fail("the core reset ended before the table read was refused");
      end
    join
    wait_status(CORE_RESET, 32'd0, 100, "CORE_RESET cleared");
    reg_check(ADDR_SEGMENTS, 32'd0, 32'hFFFF_FFFF);
    table_rows_check(2);
    start_block();
    stream(0, 3, SINK_READY, 0);
    wait_stream(4000);
    check_case_end(32'd0);
    end_stream();
    scan_stir = 1'b0;

    // back to normal operation under both resets
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (2) clk_step();
    test_mode = 1'b0;
    init_block();
    check_scan_low();
    table_rows_check(2);
  endtask

  // A long segment keeps its place in the reader's queue until its last sample is read,
  // so the short segments behind it fill that queue alone.
  task automatic test_reader_queue();
    init_block();
    prepare_rows_case("reader_queue", 2);
    stream(0, segment_total, SINK_READY, 0);
    wait_stream(4000);
    $display("reader_queue: a header held for up to %0d cycles", source_hold_max);
    if (source_hold_max == 0)
      fail("no header was held, so the descriptor queues never filled");
    if (source_hold_max > HOLD_LIMIT)
      fail($sformatf("a header was held for %0d cycles", source_hold_max));
    check_case_end(expect_sticky);
    end_stream();

    // again, with the output held while the long segment is read
    stream(0, segment_total, SINK_READY, 0);
    wait_sink(segment_length[0] / 4);
    sink_mode <= SINK_HOLD;
    wait_source_parked(300);
    $display("reader_queue: output held, input at rest at beat %0d of %0d", source_position, source_end);
    sink_mode <= SINK_READY;
    wait_stream(4000);
    check_case_end(expect_sticky);
    end_stream();
  endtask

  // Reads STATUS back to back until the sticky bit shows, clears it in the next transfer,
  // and expects the second error of a close pair to set it again.
  task automatic clear_between_errors(input logic [31:0] sticky, input string name);
    int polls;
    polls = 0;
    do begin
      apb_request(OP_READ, 1'b0, ADDR_STATUS, 32'd0, 32'd0, 1'b0, 1'b1);
      polls++;
    end while ((apb_rdata & sticky) == 32'd0 && polls < 6);
    if ((apb_rdata & sticky) == 32'd0) begin
      fail($sformatf("%s not set %0d reads after the first error", name, polls));
      return;
    end
    apb_request(OP_WRITE, 1'b1, ADDR_STATUS, sticky, 32'd0, 1'b0, 1'b1);
    repeat (16) @(posedge apb_pclk);
    reg_read(ADDR_STATUS, 1'b0);
    if ((apb_rdata & sticky) == 32'd0)
      fail($sformatf("%s cleared after the first of two close errors, and the second never set it again", name));
  endtask

  task automatic test_error_pair();
    int apart;
    init_block();
    prepare_rows_case("header_pair", 2);
    stream(0, segment_total, SINK_READY, 0);
    wait_source(segment_header[1] + 1);
    clear_between_errors(HEADER_ERR, "HEADER_ERR");
    wait_stream(4000);
    apart = beat_cycle[segment_header[2]] - beat_cycle[segment_header[1]];
    $display("error_pair: clamped headers accepted %0d cycles apart", apart);
    if (apart >= 8)
      fail($sformatf("the clamped headers were accepted %0d cycles apart, fewer than 8 needed", apart));
    check_case_end(expect_sticky);
    end_stream();

    // two stray samples in consecutive cycles, for FRAME_ERR
    for (int index = 0; index < 2; index++)
      stim[stim_lines + index] = {4'b0000, 32'h0BAD_2000 + index, 32'h5A5A_0000 + index};
    fork
      inject(2);
      begin
        wait_source(stim_lines + 1);
        clear_between_errors(FRAME_ERR, "FRAME_ERR");
      end
    join
    apart = beat_cycle[stim_lines + 1] - beat_cycle[stim_lines];
    if (apart >= 8)
      fail($sformatf("the stray samples were accepted %0d cycles apart, fewer than 8 needed", apart));
    repeat (8) @(posedge apb_pclk);
    reg_check(ADDR_STATUS, FRAME_ERR, STICKY);
    reg_write(ADDR_STATUS, STICKY, 1'b0);
    reg_check(ADDR_STATUS, 32'd0, STICKY);

    // no slip here, so bit 10 reads 0, and a write of one leaves it 0
    reg_check(ADDR_STATUS, 32'd0, 32'h400);
    reg_write(ADDR_STATUS, 32'h400, 1'b0);
    reg_check(ADDR_STATUS, 32'd0, 32'h400);
  endtask

  // run selection

  initial begin : main
    string name;
    int first;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    control_random = next_random(32'h1234_5678 ^ seed);
    source_random = next_random(32'h9E37_79B9 ^ (seed * 3));
    sink_random = next_random(32'h7F4A_7C15 ^ (seed * 5));
    #0.1;
    $display("test %s seed %0d clk %0.3f ns apb_pclk %0.3f ns", test_name, seed, clk_period_ns, pclk_period_ns);

    // a list of runs (+test=NAME,NAME) shares one simulation
    first = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        name = test_name.substr(first, index - 1);
        first = index + 1;
        if (name == "workload")
          test_workload();
        else if (name == "stalls")
          test_stalls();
        else if (name == "short")
          test_short();
        else if (name == "config")
          test_config();
        else if (name == "hold")
          test_hold();
        else if (name == "slip")
          test_slip();
        else if (name == "coherence")
          test_coherence();
        else if (name == "framing")
          test_framing();
        else if (name == "table_edges")
          test_table_edges();
        else if (name == "core_reset")
          test_core_reset();
        else if (name == "resets")
          test_resets();
        else if (name == "capture")
          test_capture();
        else if (name == "reader_queue")
          test_reader_queue();
        else if (name == "error_pair")
          test_error_pair();
        else if (crossing_of(name) != 0) begin
          crossing_code = crossing_of(name);
          wait (crossing_code == 0);
        end else
          fail($sformatf("unknown test %s", name));
      end
    finish_bench();
  end

endmodule
