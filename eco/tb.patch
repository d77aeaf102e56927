--- a/tb/adelaide_ibp_tb.sv
+++ b/tb/adelaide_ibp_tb.sv
@@ -33,8 +33,9 @@
   localparam logic [31:0] CORE_RESET = 32'h004;
   localparam logic [31:0] FRAME_ERR = 32'h100;
   localparam logic [31:0] HEADER_ERR = 32'h200;
-  localparam logic [31:0] STICKY = 32'h300;
-  localparam logic [31:0] STATUS_FIELDS = 32'h307;
+  localparam logic [31:0] CYCLE_SLIP = 32'h400;
+  localparam logic [31:0] STICKY = 32'h700;
+  localparam logic [31:0] STATUS_FIELDS = 32'h707;
 
   localparam int SINK_READY = 0;
   localparam int SINK_RANDOM = 1;
@@ -835,6 +836,9 @@
     for (int segment = 0; segment < segment_total; segment++)
       if (segment_length[segment] < 32)
         small_segments++;
+    if (expect_sticky[10] !== (big_jumps != 0))
+      fail($sformatf("case %s: CYCLE_SLIP %0d in counts.hex, with %0d soundings whose cycle jump lies beyond one",
+                     case_name, expect_sticky[10], big_jumps));
     if (case_name == "slip_bridge" && big_jumps == 0)
       fail("case slip_bridge has no cycle jump of 2 or more");
     if (case_name == "slip_zero" && (big_jumps != 0 || fails == 0))
@@ -1469,6 +1473,985 @@
     end
   end
 
+  // respin: unwrap hysteresis and STATUS.CYCLE_SLIP
+
+  int slip_first = -1;
+  int slip_total = 0;
+
+
+  function automatic int sounding_jump(input int index);
+    logic signed [5:0] jump;
+    jump = sounding_expect[index][29:24];
+    return int'(jump);
+  endfunction
+
+  function automatic bit slip_at(input int index);
+    return sounding_jump(index) > 1 || sounding_jump(index) < -1;
+  endfunction
+
+  function automatic int segment_of(input int index);
+    int segment;
+    segment = 0;
+    while (segment + 1 < segment_total && segment_sounding[segment + 1] <= index)
+      segment++;
+    return segment;
+  endfunction
+
+  // stimulus line of the sample behind a sounding
+  function automatic int beat_of(input int index);
+    int segment;
+    segment = segment_of(index);
+    return segment_header[segment] + 1 + index - segment_sounding[segment];
+  endfunction
+
+  function automatic int quiet_segment();
+    for (int segment = 0; segment < segment_total; segment++)
+      if (segment != segment_of(slip_first))
+        return segment;
+    return 0;
+  endfunction
+
+  // what each respin case must show for its run to test anything
+  task automatic check_respin_case();
+    int jumps_of_one;
+    int steps;
+    int after_fail;
+    int first_windows;
+    int last_slips;
+    int window;
+    int sample;
+    bit seen;
+    bit first;
+    logic [7:0] cycles;
+    logic [7:0] previous;
+    logic signed [7:0] step;
+    jumps_of_one = 0;
+    steps = 0;
+    after_fail = 0;
+    first_windows = 0;
+    last_slips = 0;
+    slip_total = 0;
+    slip_first = -1;
+    seen = 1'b0;
+    previous = 8'd0;
+    window = int'(case_config[0][5:0]);
+    if (!case_clean)
+      abort($sformatf("case %s has framing faults, and the respin runs need a clean case", case_name));
+
+    // whole cycles of u are bits 23:16 of the sounding, enough to tell a step of two
+    for (int segment = 0; segment < segment_total; segment++) begin
+      first = 1'b1;
+      for (int index = segment_sounding[segment]; index < segment_sounding[segment + 1]; index++) begin
+        sample = index - segment_sounding[segment];
+        if (slip_at(index)) begin
+          slip_total++;
+          if (slip_first < 0)
+            slip_first = index;
+          last_slips += sounding_expect[index][64];
+        end
+        if (sounding_jump(index) == 1 || sounding_jump(index) == -1)
+          jumps_of_one++;
+        if (sounding_expect[index][31]) begin
+          cycles = sounding_expect[index][23:16];
+          step = cycles - previous;
+          if (first && seen && (step > 1 || step < -1))
+            steps++;
+          if (sample > 0 && !sounding_expect[index - 1][31])
+            after_fail++;
+          if (sample == window - 1)
+            first_windows++;
+          first = 1'b0;
+          seen = 1'b1;
+          previous = cycles;
+        end
+      end
+    end
+
+    if ((case_name == "hysteresis" || case_name == "slip_one") && (slip_total != 0 || jumps_of_one == 0 || steps == 0))
+      fail($sformatf("case %s needs jumps of one cycle and a step of two cycles or more into a new segment, without a slip",
+                     case_name));
+    if (case_name == "hysteresis" && after_fail < 3)
+      fail("case hysteresis has fewer than 3 passes right after a failing sample");
+    if (case_name == "start_fail" && first_windows < 2)
+      fail("case start_fail has fewer than 2 segments whose first full window passes");
+    if (case_name == "slip_two" && (slip_total != 1 || last_slips != 0))
+      fail("case slip_two needs one slip, not on a segment's last sample");
+    if (case_name == "slip_pair" && (slip_total != 2 || last_slips != 0))
+      fail("case slip_pair needs two slips, neither on a segment's last sample");
+    if (case_name == "slip_last" && (slip_total != 1 || last_slips != 1 || segment_of(slip_first) == segment_total - 1))
+      fail("case slip_last needs one slip, on the last sample of a segment that is not the case's last");
+    $display("case %s: %0d slips (first at sounding %0d), %0d jumps of one, %0d steps into a new segment, %0d passes after a fail, %0d first full windows passing",
+             case_name, slip_total, slip_first, jumps_of_one, steps, after_fail, first_windows);
+  endtask
+
+  task automatic prepare_respin_case(input string name);
+    prepare_case(name);
+    check_respin_case();
+  endtask
+
+  // the respin's own cases at the mission's throughput
+  task automatic test_hysteresis();
+    string names [0:4];
+    bit long_only;
+    names[0] = "hysteresis";
+    names[1] = "start_fail";
+    names[2] = "slip_one";
+    names[3] = "slip_two";
+    names[4] = "slip_last";
+    init_block();
+    for (int index = 0; index < 5; index++) begin
+      prepare_respin_case(names[index]);
+      stream(0, segment_total, SINK_READY, 0);
+      wait_stream(4000);
+      long_only = 1'b1;
+      for (int segment = 0; segment < segment_total; segment++)
+        if (segment_length[segment] < 32)
+          long_only = 1'b0;
+      $display("%s: segment gap %0d cycles, %0d stall cycles, header held %0d cycles at most",
+               case_name, source_gap_max, source_stall_cycles, source_hold_max);
+      if (source_stall_cycles != 0)
+        fail($sformatf("case %s: %0d stall cycles inside segments", case_name, source_stall_cycles));
+      if (long_only && source_gap_max > GAP_LIMIT)
+        fail($sformatf("case %s: segment gap of %0d cycles, limit %0d", case_name, source_gap_max, GAP_LIMIT));
+      if (source_hold_max > HOLD_LIMIT)
+        fail($sformatf("case %s: a header was held for %0d cycles", case_name, source_hold_max));
+      check_case_end(expect_sticky);
+      end_stream();
+    end
+  endtask
+
+  // Stops the sink once the sounding before index is taken, so that sounding index is
+  // offered and held. Returns the time of the clk edge from which it is offered.
+  task automatic hold_at_sounding(input int index, output real offered);
+    while (sink_position < index - 1 || (sink_position == index - 1 && snd_valid !== 1'b1))
+      @(negedge clk);
+    if (sink_position != index - 1)
+      abort($sformatf("case %s: sounding %0d was taken before the sink could stop", case_name, index - 1));
+    sink_mode <= SINK_HOLD;
+    while (!(sink_position == index && snd_valid === 1'b1))
+      @(negedge clk);
+    offered = clk_rise_ns;
+    if ({snd_last, snd_data} !== sounding_expect[index][64:0])
+      fail($sformatf("case %s %s offered as %s", case_name, locate(index), describe({snd_last, snd_data})));
+  endtask
+
+  // Reads while the slip's sample is still outside the block find the bit clear, and a read
+  // four apb_pclk cycles after the slip's sounding is offered, with the sink stopped, finds it set.
+  task automatic check_slip_latency();
+    real offered;
+    int slip_beat;
+    int reads;
+    slip_beat = beat_of(slip_first);
+    reads = 0;
+    stream(0, segment_total, SINK_READY, 0);
+    while (source_position <= slip_beat) begin
+      reg_read(ADDR_STATUS, 1'b0);
+      reads++;
+      if (apb_rdata[10] && source_position <= slip_beat)
+        fail($sformatf("case %s: CYCLE_SLIP set before beat %0d, the slip's sample, was taken", case_name, slip_beat));
+    end
+    hold_at_sounding(slip_first, offered);
+    #(offered + 4.0 * pclk_period_ns + 0.001 - $realtime);
+    apb_request(OP_READ, 1'b0, ADDR_STATUS, 32'd0, 32'd0, 1'b0, 1'b1);
+    if ((apb_rdata & STICKY) !== CYCLE_SLIP)
+      fail($sformatf("case %s: STATUS 0x%08h from a read %0.1f ns after %s was offered, CYCLE_SLIP alone expected",
+                     case_name, apb_rdata, $realtime - offered, locate(slip_first)));
+    $display("%s: %0d reads clear before the slip, set %0.1f ns after its sounding was offered and held", case_name,
+             reads, $realtime - offered);
+    sink_mode <= SINK_READY;
+    wait_stream(4000);
+    check_case_end(expect_sticky);
+    end_stream();
+  endtask
+
+  // Two bad headers set HEADER_ERR, and the second sets FRAME_ERR by closing the first with no
+  // sample. The second stays open until the next header closes it, again with no sounding.
+  task automatic inject_bad_headers();
+    stim[stim_lines] = {2'b00, 1'b1, 1'b0, 64'd0};
+    stim[stim_lines + 1] = {2'b00, 1'b1, 1'b0, 64'd0};
+    inject(2);
+  endtask
+
+  task automatic stream_segment(input int segment);
+    stream(segment, segment + 1, SINK_READY, 0);
+    wait_stream(4000);
+    end_stream();
+    repeat (8) @(posedge apb_pclk);
+  endtask
+
+  task automatic set_sticky_bits();
+    inject_bad_headers();
+    stream_segment(segment_of(slip_first));
+    reg_check(ADDR_STATUS, STICKY, STICKY);
+  endtask
+
+  task automatic check_slip_writes();
+    set_sticky_bits();
+
+    // writes that leave CYCLE_SLIP
+    reg_write(ADDR_STATUS, 32'd0, 1'b0);
+    reg_check(ADDR_STATUS, STICKY, STICKY);
+    reg_write(ADDR_STATUS | 12'h002, CYCLE_SLIP, 1'b1);
+    reg_write(ADDR_CTRL, 32'h0000_0401, 1'b0);
+    reg_write_any(ADDR_ID, CYCLE_SLIP);
+    reg_write_any(ADDR_SEGMENTS, CYCLE_SLIP);
+    reg_check(ADDR_STATUS, STICKY | RUNNING, STICKY | RUNNING);
+    reg_write(ADDR_STATUS, ~CYCLE_SLIP, 1'b0);
+    reg_check(ADDR_STATUS, CYCLE_SLIP, STICKY);
+
+    // a clear of CYCLE_SLIP alone leaves the error bits
+    inject_bad_headers();
+    stream_segment(quiet_segment());
+    reg_check(ADDR_STATUS, STICKY, STICKY);
+    reg_write(ADDR_STATUS, CYCLE_SLIP, 1'b0);
+    reg_check(ADDR_STATUS, FRAME_ERR | HEADER_ERR, STICKY);
+    repeat (16) @(posedge apb_pclk);
+    reg_check(ADDR_STATUS, FRAME_ERR | HEADER_ERR, STICKY);
+    reg_write(ADDR_STATUS, STICKY, 1'b0);
+    reg_check(ADDR_STATUS, 32'd0, STICKY);
+  endtask
+
+  // Clears that meet a set. Nothing at the ports shows at which edge a write acts against the
+  // edge at which a read takes its data, so CYCLE_SLIP is judged against FRAME_ERR, whose clears
+  // follow the same rule in the same register. Every frame starts a whole number of common
+  // periods of the two clocks after the first, so it repeats frame 0 but for its APB transfers.
+  // Frames 0 to 2 read STATUS back to back from shifted edges to find the first edge that reads
+  // each bit, and frames 3 to 5 clear both bits one to three edges before it.
+  localparam int FRAME_COUNT = 6;
+  localparam int POLL_LIMIT = 48;
+  localparam int STRAY_CYCLE = 1100;
+
+  int poll_edge [0:FRAME_COUNT-1][0:1][0:POLL_LIMIT-1];
+  bit poll_seen [0:FRAME_COUNT-1][0:1][0:POLL_LIMIT-1];
+  real poll_start [0:FRAME_COUNT-1][0:1][0:POLL_LIMIT-1];
+  int poll_count [0:FRAME_COUNT-1][0:1];
+  int part_accept [0:FRAME_COUNT-1][0:1];
+  int part_taken [0:FRAME_COUNT-1];
+  real part_taken_ns [0:FRAME_COUNT-1];
+  bit part_kept [0:FRAME_COUNT-1][0:1];
+
+  // starts an APB transfer whose setup phase is sampled at the given edge of the frame
+  task automatic apb_at_edge(input int kind, input bit write, input logic [31:0] data, input int frame_edge,
+                             input int edge_number, output real started);
+    if (pclk_edges - frame_edge >= edge_number)
+      abort($sformatf("transfer planned for edge %0d of the frame, already at edge %0d", edge_number,
+                      pclk_edges - frame_edge));
+    while (pclk_edges - frame_edge < edge_number - 1)
+      @(negedge apb_pclk);
+    started = $realtime;
+    apb_request(kind, write, ADDR_STATUS, data, 32'd0, 1'b0, 1'b1);
+  endtask
+
+  task automatic frame_part(input int frame, input int part, input int frame_edge, input int frame_cycle,
+                            input real frame_ns, input int write_edge);
+    int mark;
+    int count;
+    int next;
+    real started;
+    logic [31:0] mask;
+    bit streaming;
+    mask = part == 0 ? CYCLE_SLIP : FRAME_ERR;
+    mark = part == 0 ? beat_of(slip_first) : stim_lines;
+    streaming = 1'b0;
+    count = 0;
+    fork
+      begin
+        if (part == 0)
+          stream(segment_of(slip_first), segment_of(slip_first) + 1, SINK_READY, 0);
+        else
+          stream_beats(stim_lines, stim_lines + 1, 0, 0, SINK_READY, 0);
+        streaming = 1'b1;
+        while (source_position <= mark)
+          @(negedge clk);
+        part_accept[frame][part] = cycle - frame_cycle;
+        if (part == 0) begin
+          while (sink_position <= slip_first)
+            @(negedge clk);
+          part_taken[frame] = cycle - frame_cycle;
+          part_taken_ns[frame] = clk_rise_ns - frame_ns;
+        end
+      end
+      if (write_edge < 0) begin
+
+        // from the first edge after the beat is taken, until two reads past the first that sees the bit
+        wait (streaming);
+        while (source_position <= mark)
+          @(negedge apb_pclk);
+        next = pclk_edges - frame_edge + 1 + frame;
+        do begin
+          apb_at_edge(OP_READ, 1'b0, 32'd0, frame_edge, next, started);
+          poll_edge[frame][part][count] = next;
+          poll_seen[frame][part][count] = (apb_rdata & mask) != 32'd0;
+          poll_start[frame][part][count] = started - frame_ns;
+          count++;
+          next = pclk_edges - frame_edge + 1;
+        end while (count < POLL_LIMIT && (count < 3 || !poll_seen[frame][part][count - 3]));
+      end else begin
+        apb_at_edge(OP_WRITE, 1'b1, mask, frame_edge, write_edge, started);
+      end
+    join
+    poll_count[frame][part] = count;
+    wait_stream(4000);
+    end_stream();
+    repeat (16) @(posedge apb_pclk);
+    reg_read(ADDR_STATUS, 1'b0);
+    part_kept[frame][part] = (apb_rdata & mask) != 32'd0;
+    if ((apb_rdata & STICKY & ~mask) != 32'd0)
+      fail($sformatf("frame %0d: STATUS 0x%08h, only 0x%03h expected", frame, apb_rdata, mask));
+    reg_write(ADDR_STATUS, STICKY, 1'b0);
+    reg_check(ADDR_STATUS, 32'd0, STICKY);
+  endtask
+
+  // first edge from which reads see the bit, from the three read frames
+  function automatic int first_seen_edge(input int part);
+    int first;
+    bit below;
+    first = 1 << 30;
+    for (int frame = 0; frame < 3; frame++)
+      for (int index = 0; index < poll_count[frame][part]; index++)
+        if (poll_seen[frame][part][index] && poll_edge[frame][part][index] < first)
+          first = poll_edge[frame][part][index];
+    below = 1'b0;
+    for (int frame = 0; frame < 3; frame++)
+      for (int index = 0; index < poll_count[frame][part]; index++) begin
+        if (poll_seen[frame][part][index] != (poll_edge[frame][part][index] >= first))
+          return -1;
+        if (poll_edge[frame][part][index] == first - 1)
+          below = 1'b1;
+      end
+    return below ? first : -1;
+  endfunction
+
+  task automatic check_clear_meets_set();
+    longint clk_ps;
+    longint pclk_ps;
+    longint larger;
+    longint smaller;
+    longint rest;
+    real period_ns;
+    real first_ns;
+    real frame_ns;
+    int frame_edge;
+    int frame_cycle;
+    int first_seen [0:1];
+    int kept_until [0:1];
+    string names [0:1];
+    names[0] = "CYCLE_SLIP";
+    names[1] = "FRAME_ERR";
+
+    // common period of the two clocks, as the simulator rounds their half periods
+    clk_ps = 2 * longint'(clk_period_ns * 500.0);
+    pclk_ps = 2 * longint'(pclk_period_ns * 500.0);
+    larger = clk_ps;
+    smaller = pclk_ps;
+    while (smaller != 0) begin
+      rest = larger % smaller;
+      larger = smaller;
+      smaller = rest;
+    end
+    period_ns = real'(clk_ps / larger * pclk_ps) / 1000.0;
+    if (period_ns > 40000.0)
+      abort($sformatf("clk and apb_pclk share no period under 40 us (%0.2f ns), so no frame can repeat", period_ns));
+
+    stim[stim_lines] = {4'b0000, 64'h0BAD_3000_5A5A_3000};
+    reg_write(ADDR_STATUS, STICKY, 1'b0);
+    reg_check(ADDR_STATUS, 32'd0, STICKY);
+    first_seen[0] = 0;
+    first_seen[1] = 0;
+    @(negedge apb_pclk);
+    first_ns = $realtime + 1.0;
+
+    for (int frame = 0; frame < FRAME_COUNT; frame++) begin
+      frame_ns = first_ns + frame * period_ns;
+      if ($realtime > frame_ns)
+        abort($sformatf("frame %0d could not start at %0.3f ns, the one before ran too long", frame, frame_ns));
+      #(frame_ns - $realtime);
+      @(negedge apb_pclk);
+      frame_edge = pclk_edges;
+      @(negedge clk);
+      frame_cycle = cycle;
+      for (int part = 0; part < 2; part++) begin
+        if (part == 1) begin
+          if (cycle - frame_cycle > STRAY_CYCLE)
+            abort($sformatf("frame %0d: the slip took past cycle %0d of the frame", frame, STRAY_CYCLE));
+          while (cycle - frame_cycle < STRAY_CYCLE)
+            @(negedge clk);
+        end
+        frame_part(frame, part, frame_edge, frame_cycle, frame_ns, frame < 3 ? -1 : first_seen[part] - (frame - 2));
+      end
+      if (part_accept[frame][0] != part_accept[0][0] || part_accept[frame][1] != part_accept[0][1] ||
+          part_taken[frame] != part_taken[0])
+        abort($sformatf("frame %0d does not repeat frame 0: beats taken at cycles %0d and %0d, slip's sounding at %0d, against %0d, %0d and %0d",
+                        frame, part_accept[frame][0], part_accept[frame][1], part_taken[frame],
+                        part_accept[0][0], part_accept[0][1], part_taken[0]));
+
+      // the read frames give each bit's first edge, and the slip's latency
+      if (frame == 2) begin
+        for (int part = 0; part < 2; part++) begin
+          first_seen[part] = first_seen_edge(part);
+          if (first_seen[part] < 0)
+            abort($sformatf("%s: reads in frames 0 to 2 give no single first edge from which it reads 1", names[part]));
+        end
+        for (int read_frame = 0; read_frame < 3; read_frame++)
+          for (int index = 0; index < poll_count[read_frame][0]; index++)
+            if (!poll_seen[read_frame][0][index] && poll_start[read_frame][0][index] >= part_taken_ns[read_frame] + 4.0 * pclk_period_ns)
+              fail($sformatf("frame %0d: CYCLE_SLIP clear in a read started %0.1f ns after the slip's sounding was taken",
+                             read_frame, poll_start[read_frame][0][index] - part_taken_ns[read_frame]));
+        $display("clear against set: slip taken at cycle %0d, its sounding at cycle %0d, CYCLE_SLIP read from edge %0d; stray beat at cycle %0d, FRAME_ERR read from edge %0d",
+                 part_accept[0][0], part_taken[0], first_seen[0], part_accept[0][1], first_seen[1]);
+      end
+    end
+
+    // the last edge of a clear that leaves the bit set, counted back from the first edge that reads it
+    for (int part = 0; part < 2; part++) begin
+      kept_until[part] = 4;
+      for (int frame = FRAME_COUNT - 1; frame >= 3; frame--)
+        if (part_kept[frame][part])
+          kept_until[part] = frame - 2;
+      for (int frame = 4; frame < FRAME_COUNT; frame++)
+        if (part_kept[frame - 1][part] && !part_kept[frame][part])
+          fail($sformatf("%s stays set after a clear %0d edges before its first read, but not after one %0d edges before",
+                         names[part], frame - 3, frame - 2));
+      $display("%s: a clear that starts %0d or more edges before the first read that sees it leaves it set",
+               names[part], kept_until[part]);
+    end
+    if (kept_until[1] > 3)
+      fail("FRAME_ERR: no clear up to three edges before its first read leaves it set, so CYCLE_SLIP can't be judged against it");
+    else if (kept_until[0] > kept_until[1])
+      fail($sformatf("a CYCLE_SLIP set that meets a clear is lost: the clear must start %0d edges before the first read that sees the bit, against %0d for FRAME_ERR",
+                     kept_until[0], kept_until[1]));
+  endtask
+
+  task automatic test_cycle_slip();
+    init_block();
+    prepare_respin_case("slip_last");
+    check_slip_latency();
+    check_slip_writes();
+    prepare_respin_case("slip_two");
+    check_slip_latency();
+    check_clear_meets_set();
+  endtask
+
+  // each reset alone and both together, with every sticky bit set
+  task automatic test_slip_resets();
+    init_block();
+    prepare_respin_case("slip_last");
+    set_sticky_bits();
+
+    // core reset: the bits keep their values, also in the first apb_pclk cycle after it
+    fork
+      pulse_core_reset(CORE_RESET_CYCLES, pick(1, 8) * 1.0);
+      begin
+        wait (rst_n === 1'b0);
+        repeat (4) @(posedge apb_pclk);
+        reg_check(ADDR_STATUS, STICKY | CORE_RESET, STICKY | CORE_RESET);
+        wait (rst_n === 1'b1);
+        apb_request(OP_CHECK, 1'b0, ADDR_STATUS, STICKY, STICKY, 1'b0, 1'b1);
+      end
+    join
+    wait_status(RUNNING | CORE_RESET, RUNNING, 200, "RUNNING again after the core reset");
+    stream_segment(quiet_segment());
+    reg_check(ADDR_STATUS, STICKY, STICKY);
+
+    // APB reset: every bit clears, also in the first cycle after it
+    #(pick(1, 19) * 1.0);
+    apb_presetn = 1'b0;
+    #(APB_RESET_CYCLES * pclk_period_ns);
+    apb_presetn = 1'b1;
+    apb_request(OP_CHECK, 1'b0, ADDR_STATUS, 32'd0, STICKY, 1'b0, 1'b1);
+    check_reset_values(1'b1);
+    wait_status(RUNNING | IDLE, IDLE, 400, "stopped after the APB reset");
+    repeat (16) @(posedge apb_pclk);
+    reg_check(ADDR_STATUS, 32'd0, STICKY);
+
+    // both together, released in either order
+    for (int order = 0; order < 2; order++) begin
+      write_config();
+      start_block();
+      set_sticky_bits();
+      #(pick(1, 19) * 1.0);
+      rst_n = 1'b0;
+      apb_presetn = 1'b0;
+      repeat (CORE_RESET_CYCLES) @(posedge clk);
+      #(pick(1, 8) * 1.0);
+      if (order == 0) begin
+        apb_presetn = 1'b1;
+        apb_request(OP_CHECK, 1'b0, ADDR_STATUS, 32'd0, STICKY, 1'b0, 1'b1);
+        rst_n = 1'b1;
+      end else begin
+        rst_n = 1'b1;
+        repeat (pick(1, 4)) @(posedge apb_pclk);
+        #(pick(1, 8) * 1.0);
+        apb_presetn = 1'b1;
+      end
+      apb_request(OP_CHECK, 1'b0, ADDR_STATUS, 32'd0, STICKY, 1'b0, 1'b1);
+      wait_status(CORE_RESET, 32'd0, 100, "CORE_RESET cleared");
+      check_reset_values(1'b1);
+      repeat (16) @(posedge apb_pclk);
+      reg_check(ADDR_STATUS, 32'd0, STICKY);
+    end
+
+    // the block runs on as before
+    write_config();
+    start_block();
+    stream(0, segment_total, SINK_READY, 0);
+    wait_stream(4000);
+    check_case_end(expect_sticky);
+    end_stream();
+  endtask
+
+  // Slip crossing against resets and clears, one frame for each case. A frame restarts the core
+  // with a reset and streams the slip's segment alone, so the slip leaves the unwrapper at the
+  // same cycle of every frame (T, measured in a reference frame). Its first edge is picked to
+  // put T a planned time before the next apb_pclk edge, and every outcome is predicted from the
+  // frame's own edge times. Where two edges come within EDGE_MARGIN_NS, either outcome passes.
+  localparam int SOUNDING_LAG = 12;
+  localparam int CROSSING_FIRST = -2;
+  localparam int CROSSING_LAST = 12;
+  localparam int PLAN_CYCLES = 160;
+
+
+  int frame_segment = 0;
+  int frame_slip_beat = 0;
+  int frame_cycle = 0;
+  bit frame_restore = 1'b0;
+  int slip_lead = 0;
+  int reference_header = 0;
+  int reference_slip_beat = 0;
+  int reference_taken [0:511];
+  int crossing_checks = 0;
+  int crossing_either = 0;
+
+
+  task automatic judge(input string what, input int expected, input bit seen);
+    crossing_checks++;
+    if (expected == EITHER)
+      crossing_either++;
+    else if (seen != expected)
+      fail($sformatf("%s: CYCLE_SLIP %0d, expected %0d", what, seen, expected));
+  endtask
+
+  // rst_n alone: set if an apb_pclk edge comes after T and before C
+  function automatic int core_outcome(input real slip_ns, input real clear_ns);
+    if (pclk_at(pclk_after(slip_ns + EDGE_MARGIN_NS)) < clear_ns - EDGE_MARGIN_NS)
+      return 1;
+    if (pclk_at(pclk_after(slip_ns - EDGE_MARGIN_NS)) > clear_ns + EDGE_MARGIN_NS)
+      return 0;
+    return EITHER;
+  endfunction
+
+  // apb_presetn alone: the crossing runs again if the reset starts before A
+  function automatic int apb_outcome(input real slip_ns, input real start_ns);
+    int early;
+    int late;
+    early = clk_after(pclk_at(pclk_after(slip_ns - EDGE_MARGIN_NS) + 2) - EDGE_MARGIN_NS);
+    late = clk_after(pclk_at(pclk_after(slip_ns + EDGE_MARGIN_NS) + 2) + EDGE_MARGIN_NS);
+    if (start_ns < clk_at(early) - EDGE_MARGIN_NS)
+      return 1;
+    if (start_ns > clk_at(late) + EDGE_MARGIN_NS)
+      return 0;
+    return EITHER;
+  endfunction
+
+  // frames
+
+  task automatic frame_begin(input real offset_ns);
+    int wait_cycles;
+    real best;
+    real distance;
+    real slip_ns;
+    frame_count++;
+    if (frame_restore) begin
+      wait_status(RUNNING | CORE_RESET, 32'd0, 400, "stopped after the APB reset");
+      write_config();
+      start_block();
+      frame_restore = 1'b0;
+    end
+    pulse_core_reset(CORE_RESET_CYCLES, 3.0);
+    wait_status(RUNNING | CORE_RESET, RUNNING, 200, "RUNNING after the frame's core reset");
+    reg_write(ADDR_STATUS, STICKY, 1'b0);
+    reg_check(ADDR_STATUS, 32'd0, STICKY);
+
+    @(negedge clk);
+    if (clk_at(cycle) - clk_rise_ns > 0.001 || clk_rise_ns - clk_at(cycle) > 0.001)
+      abort("clk edges drift from their period");
+    wait_cycles = 0;
+    best = 1.0e9;
+    for (int step = 0; step < PLAN_CYCLES && offset_ns > 0.0; step++) begin
+      slip_ns = clk_at(cycle + step + slip_lead);
+      distance = pclk_at(pclk_after(slip_ns)) - slip_ns - offset_ns;
+      if (distance < 0.0)
+        distance = -distance;
+      if (distance < best) begin
+        best = distance;
+        wait_cycles = step;
+      end
+    end
+    repeat (wait_cycles) @(negedge clk);
+
+    frame_cycle = cycle;
+    beat_cycle[segment_header[frame_segment]] = -1;
+    beat_cycle[frame_slip_beat] = -1;
+    for (int index = segment_sounding[frame_segment]; index < segment_sounding[frame_segment + 1]; index++)
+      taken_cycle[index] = -1;
+    stream(frame_segment, frame_segment + 1, SINK_READY, 0);
+  endtask
+
+  // up to its resets a frame must repeat the reference, and without them to the end
+  task automatic frame_end(input bit cut, input string what);
+    int first;
+    if (!cut)
+      wait_stream(4000);
+    end_stream();
+    first = segment_sounding[frame_segment];
+    if (beat_cycle[segment_header[frame_segment]] - frame_cycle != reference_header ||
+        beat_cycle[frame_slip_beat] - frame_cycle != reference_slip_beat)
+      abort($sformatf("%s does not repeat the reference frame: header and slip's beat taken at cycles %0d and %0d, against %0d and %0d",
+                      what, beat_cycle[segment_header[frame_segment]] - frame_cycle,
+                      beat_cycle[frame_slip_beat] - frame_cycle, reference_header, reference_slip_beat));
+    for (int index = first; index < segment_sounding[frame_segment + 1]; index++)
+      if ((taken_cycle[index] >= 0 || !cut) && taken_cycle[index] - frame_cycle != reference_taken[index - first])
+        abort($sformatf("%s does not repeat the reference frame: %s taken at cycle %0d, against %0d", what,
+                        locate(index), taken_cycle[index] - frame_cycle, reference_taken[index - first]));
+    repeat (4) @(posedge apb_pclk);
+    reg_check(ADDR_STATUS, 32'd0, FRAME_ERR | HEADER_ERR);
+  endtask
+
+  task automatic frame_reference(input int slip);
+    int first;
+    frame_segment = segment_of(slip);
+    frame_slip_beat = beat_of(slip);
+    slip_lead = 0;
+    frame_begin(-1.0);
+    wait_stream(4000);
+    end_stream();
+    first = segment_sounding[frame_segment];
+    reference_header = beat_cycle[segment_header[frame_segment]] - frame_cycle;
+    reference_slip_beat = beat_cycle[frame_slip_beat] - frame_cycle;
+    for (int index = first; index < segment_sounding[frame_segment + 1]; index++) begin
+      if (taken_cycle[index] < 0)
+        abort($sformatf("reference frame of %s: %s never taken", case_name, locate(index)));
+      reference_taken[index - first] = taken_cycle[index] - frame_cycle;
+    end
+    slip_lead = reference_taken[slip - first] - SOUNDING_LAG;
+    reg_check(ADDR_STATUS, CYCLE_SLIP, STICKY);
+    $display("%s reference frame: header taken at cycle %0d, slip's beat at %0d, its sounding at %0d, so T is edge %0d of the frame",
+             case_name, reference_header, reference_slip_beat, reference_taken[slip - first], slip_lead);
+  endtask
+
+  task automatic core_frame(input int shift, input real offset_ns);
+    int slip_edge;
+    int release_edge;
+    int expected;
+    real slip_ns;
+    real fall_ns;
+    real clear_ns;
+    bit first;
+    string what;
+    frame_begin(offset_ns);
+    slip_edge = frame_cycle + slip_lead;
+    slip_ns = clk_at(slip_edge);
+    fall_ns = reset_moment(slip_edge + shift);
+    clear_ns = clk_at(slip_edge + shift + 2);
+    expected = core_outcome(slip_ns, clear_ns);
+    what = $sformatf("core reset from T%s (T %0.2f ns, apb_pclk edge at T+%0.2f, rst_n falls at T%s, C at T+%0.2f)",
+                     counted(shift), slip_ns, pclk_at(pclk_after(slip_ns)) - slip_ns, relative(fall_ns - slip_ns),
+                     clear_ns - slip_ns);
+
+    wait_until(fall_ns);
+    rst_n = 1'b0;
+    repeat (5) @(posedge clk);
+    source_enable <= 1'b0;
+    sink_enable <= 1'b0;
+    repeat (CORE_RESET_CYCLES - 5) @(posedge clk);
+    #(fall_ns - clk_at(slip_edge + shift - 1));
+    rst_n = 1'b1;
+    release_edge = pclk_after($realtime);
+    status_now(1'b0, 32'd0);
+    first = apb_rdata[10];
+    judge({what, ", first read after rst_n rises"}, expected, first);
+    status_at(release_edge + 8, 1'b0, 32'd0);
+    judge({what, ", 8 apb_pclk cycles later"}, first, apb_rdata[10]);
+    $display("slip_crossing %s: CYCLE_SLIP %0d then %0d, expected %s", what, first, apb_rdata[10], shown(expected));
+    frame_end(1'b1, what);
+  endtask
+
+  task automatic apb_frame(input int shift, input bit from_a, input real offset_ns);
+    int slip_edge;
+    int release_edge;
+    int expected;
+    real slip_ns;
+    real fall_ns;
+    bit first;
+    bit fifth;
+    string what;
+    frame_begin(offset_ns);
+    slip_edge = frame_cycle + slip_lead;
+    slip_ns = clk_at(slip_edge);
+    if (from_a)
+      shift += clk_after(pclk_at(pclk_after(slip_ns) + 2)) - slip_edge;
+    fall_ns = reset_moment(slip_edge + shift);
+    expected = apb_outcome(slip_ns, fall_ns);
+    what = $sformatf("APB reset from T%s (T %0.2f ns, apb_pclk edge at T+%0.2f, A at T+%0.2f, apb_presetn falls at T%s)",
+                     counted(shift), slip_ns, pclk_at(pclk_after(slip_ns)) - slip_ns,
+                     clk_at(clk_after(pclk_at(pclk_after(slip_ns) + 2))) - slip_ns, relative(fall_ns - slip_ns));
+
+    // The first read is held by the block until its access phase, so the next one can take
+    // its data at the fifth edge after the rise at the earliest.
+    wait_until(fall_ns);
+    apb_presetn = 1'b0;
+    #(APB_RESET_CYCLES * pclk_period_ns);
+    apb_presetn = 1'b1;
+    frame_restore = 1'b1;
+    release_edge = pclk_after($realtime);
+    status_now(1'b0, 32'd0);
+    first = apb_rdata[10];
+    judge({what, ", first read after apb_presetn rises"}, 0, first);
+    status_at(release_edge + 5, 1'b0, 32'd0);
+    fifth = apb_rdata[10];
+    judge({what, ", read of the state at the fifth edge after the rise"}, expected, fifth);
+    status_at(release_edge + 9, 1'b0, 32'd0);
+    judge({what, ", read 9 apb_pclk cycles after the rise"}, expected, apb_rdata[10]);
+    $display("slip_crossing %s: CYCLE_SLIP %0d, %0d at the fifth edge, then %0d, expected %s", what, first, fifth,
+             apb_rdata[10], shown(expected));
+    frame_end(1'b0, what);
+  endtask
+
+  task automatic both_frame(input int shift, input bit apb_last, input real offset_ns);
+    int slip_edge;
+    int release_edge;
+    real slip_ns;
+    real fall_ns;
+    bit first;
+    string what;
+    string last_name;
+    frame_begin(offset_ns);
+    slip_edge = frame_cycle + slip_lead;
+    slip_ns = clk_at(slip_edge);
+    fall_ns = reset_moment(slip_edge + shift);
+    last_name = "rst_n";
+    if (apb_last)
+      last_name = "apb_presetn";
+    what = $sformatf("both resets from T%s, %s released last (T %0.2f ns, apb_pclk edge at T+%0.2f, resets fall at T%s)",
+                     counted(shift), last_name, slip_ns, pclk_at(pclk_after(slip_ns)) - slip_ns, relative(fall_ns - slip_ns));
+
+    // each at its minimum length, or apb_presetn held until mid-cycle after rst_n rises
+    wait_until(fall_ns);
+    rst_n = 1'b0;
+    apb_presetn = 1'b0;
+    frame_restore = 1'b1;
+    fork
+      begin
+        repeat (5) @(posedge clk);
+        source_enable <= 1'b0;
+        sink_enable <= 1'b0;
+        repeat (CORE_RESET_CYCLES - 5) @(posedge clk);
+        #(fall_ns - clk_at(slip_edge + shift - 1));
+        rst_n = 1'b1;
+      end
+      begin
+        if (apb_last) begin
+          wait (rst_n === 1'b1);
+          @(posedge apb_pclk);
+          #(pclk_period_ns / 2.0);
+        end else begin
+          #(APB_RESET_CYCLES * pclk_period_ns);
+        end
+        apb_presetn = 1'b1;
+      end
+    join
+    release_edge = pclk_after($realtime);
+    status_now(1'b0, 32'd0);
+    first = apb_rdata[10];
+    judge({what, ", first read after both have ended"}, 0, first);
+    status_at(release_edge + 8, 1'b0, 32'd0);
+    judge({what, ", 8 apb_pclk cycles later"}, 0, apb_rdata[10]);
+    $display("slip_crossing %s: CYCLE_SLIP %0d then %0d, expected 0", what, first, apb_rdata[10]);
+    frame_end(1'b1, what);
+  endtask
+
+  // A read returns STATUS as it stood before its setup edge, and a write acts at its setup
+  // edge, so the state at edge F is what a read set up at F+1 returns, and W is a write's setup edge.
+  task automatic find_set_edge(input real slip_ns, output int set_edge);
+    if (pclk_at(pclk_after(slip_ns - EDGE_MARGIN_NS)) < slip_ns + EDGE_MARGIN_NS)
+      abort($sformatf("frame %0d: T %0.2f ns lies within %0.1f ns of an apb_pclk edge", frame_count, slip_ns,
+                      EDGE_MARGIN_NS));
+    set_edge = pclk_after(slip_ns) + 2;
+  endtask
+
+  task automatic read_frame(input int parity, input real offset_ns);
+    int set_edge;
+    real slip_ns;
+    string what;
+    string seen;
+    frame_begin(offset_ns);
+    slip_ns = clk_at(frame_cycle + slip_lead);
+    find_set_edge(slip_ns, set_edge);
+    what = $sformatf("reads around F (T %0.2f ns, F at T+%0.2f)", slip_ns, pclk_at(set_edge) - slip_ns);
+    seen = "";
+    for (int slot = parity - 3; slot <= parity + 1; slot += 2) begin
+      status_at(set_edge + slot + 1, 1'b0, 32'd0);
+      judge($sformatf("%s, read of the state at F%s", what, counted(slot)), slot >= 0, apb_rdata[10]);
+      seen = {seen, $sformatf(" F%s:%0d", counted(slot), apb_rdata[10])};
+    end
+    $display("slip_crossing %s:%s", what, seen);
+    frame_end(1'b0, what);
+  endtask
+
+  task automatic clear_frame(input int shift, input real offset_ns);
+    int set_edge;
+    real slip_ns;
+    bit seen;
+    string what;
+    frame_begin(offset_ns);
+    slip_ns = clk_at(frame_cycle + slip_lead);
+    find_set_edge(slip_ns, set_edge);
+    what = $sformatf("write of one at W = F%s (T %0.2f ns, F at T+%0.2f)", counted(shift), slip_ns,
+                     pclk_at(set_edge) - slip_ns);
+    status_at(set_edge + shift, 1'b1, CYCLE_SLIP);
+    status_at(set_edge + 8, 1'b0, 32'd0);
+    seen = apb_rdata[10];
+    judge({what, ", read of the state at F+7"}, shift <= 0, seen);
+    frame_end(1'b0, what);
+    reg_read(ADDR_STATUS, 1'b0);
+    judge({what, ", read after the stream"}, seen, apb_rdata[10]);
+    $display("slip_crossing %s: CYCLE_SLIP %0d then %0d, expected %0d", what, seen, apb_rdata[10], shift <= 0);
+  endtask
+
+  // two slips in one crossing: clear after the first set, set again six to eight cycles after F
+  task automatic pair_frame(input real offset_ns);
+    int set_edge;
+    real slip_ns;
+    string what;
+    bit seen [0:3];
+    frame_begin(offset_ns);
+    slip_ns = clk_at(frame_cycle + slip_lead);
+    find_set_edge(slip_ns, set_edge);
+    what = $sformatf("two slips in one crossing (T %0.2f ns, F at T+%0.2f)", slip_ns, pclk_at(set_edge) - slip_ns);
+    status_at(set_edge + 1, 1'b0, 32'd0);
+    seen[0] = apb_rdata[10];
+    judge({what, ", read of the state at F"}, 1, seen[0]);
+    status_at(set_edge + 3, 1'b1, CYCLE_SLIP);
+    status_at(set_edge + 6, 1'b0, 32'd0);
+    seen[1] = apb_rdata[10];
+    judge({what, ", cleared at F+3, read of the state at F+5"}, 0, seen[1]);
+    status_at(set_edge + 9, 1'b0, 32'd0);
+    seen[2] = apb_rdata[10];
+    judge({what, ", read of the state at F+8"}, 1, seen[2]);
+    status_at(set_edge + 12, 1'b1, CYCLE_SLIP);
+    status_at(set_edge + 20, 1'b0, 32'd0);
+    seen[3] = apb_rdata[10];
+    judge({what, ", cleared at F+12, read of the state at F+19"}, 0, seen[3]);
+    frame_end(1'b0, what);
+    reg_read(ADDR_STATUS, 1'b0);
+    judge({what, ", read after the stream"}, 0, apb_rdata[10]);
+    $display("slip_crossing %s: CYCLE_SLIP %0d at F, %0d at F+5 after a clear, %0d at F+8, %0d after a second clear, %0d at the end",
+             what, seen[0], seen[1], seen[2], seen[3], apb_rdata[10]);
+  endtask
+
+  task automatic test_slip_crossing();
+    int second;
+    int apart;
+    init_block();
+    set_edge_origins();
+    frame_count = 0;
+    crossing_checks = 0;
+    crossing_either = 0;
+    frame_restore = 1'b0;
+
+    // one slip: each reset started in each cycle of the crossing, and clears around F
+    prepare_respin_case("slip_two");
+    frame_reference(slip_first);
+    for (int shift = CROSSING_FIRST; shift <= CROSSING_LAST; shift++)
+      core_frame(shift, 6.0);
+    for (int index = 0; index < 6; index++)
+      core_frame(index < 3 ? -1 : 0, index % 3 == 0 ? 5.0 : index % 3 == 1 ? 12.0 : 18.5);
+    for (int shift = CROSSING_FIRST; shift <= CROSSING_LAST; shift++)
+      apb_frame(shift, 1'b0, 9.3);
+
+    // APB resets in the cycles that end at A and right after it, with F further from A
+    for (int index = 0; index < 4; index++)
+      apb_frame(index % 2, 1'b1, index < 2 ? 5.5 : 15.0);
+    for (int shift = CROSSING_FIRST; shift <= CROSSING_LAST; shift++)
+      for (int order = 0; order < 2; order++)
+        both_frame(shift, order == 1, spread(2 * (shift - CROSSING_FIRST) + order, 3.7));
+    for (int parity = 0; parity < 2; parity++)
+      read_frame(parity, spread(parity, 6.1));
+    for (int shift = -3; shift <= 3; shift++)
+      clear_frame(shift, spread(shift + 5, 6.1));
+
+    // Two slips a few samples apart. The first crossing's acknowledge falls 50 ns or more after
+    // its request, which falls 7 cycles or more after T, so a second slip before then is held.
+    prepare_respin_case("slip_pair");
+    second = slip_first + 1;
+    while (second < expect_lines && !slip_at(second))
+      second++;
+    frame_reference(slip_first);
+    if (second >= expect_lines || segment_of(second) != frame_segment)
+      abort("case slip_pair: the second slip is not in the first one's segment");
+    apart = reference_taken[second - segment_sounding[frame_segment]] - SOUNDING_LAG - slip_lead;
+    $display("slip_pair: the second slip leaves the unwrapper %0d cycles after the first", apart);
+    if (apart < 1 || apart * clk_period_ns >= 7 * clk_period_ns + 50.0)
+      abort("case slip_pair: the second slip does not leave the unwrapper within the first one's crossing");
+    for (int index = 0; index < 3; index++)
+      pair_frame(spread(index, 5.3));
+    $display("slip_crossing: %0d frames, %0d checks, %0d of them open to either outcome", frame_count,
+             crossing_checks, crossing_either);
+  endtask
+
+  // Runs named in a list (+test=NAME,NAME) share one simulation, since the respin has more
+  // runs than a bench may have.
+  function automatic bit respin_run(input string names);
+    for (int index = 0; index < names.len(); index++)
+      if (names[index] == ",")
+        return 1'b1;
+    return names == "hysteresis" || names == "cycle_slip" || names == "slip_resets" || names == "slip_crossing";
+  endfunction
+
+  // The respin's runs take a process of their own. The simulator expands every task in place,
+  // and a main process that held them too took three times as long to build.
+  bit respin_go = 1'b0;
+  bit respin_done = 1'b0;
+
+  initial begin : respin
+    string name;
+    int start;
+    wait (respin_go);
+    start = 0;
+    for (int index = 0; index <= test_name.len(); index++)
+      if (index == test_name.len() || test_name[index] == ",") begin
+        name = test_name.substr(start, index - 1);
+        start = index + 1;
+        $display("run %s", name);
+        if (name == "hysteresis")
+          test_hysteresis();
+        else if (name == "cycle_slip")
+          test_cycle_slip();
+        else if (name == "slip_resets")
+          test_slip_resets();
+        else if (name == "slip_crossing")
+          test_slip_crossing();
+        else if (name == "short")
+          test_short();
+        else if (name == "coherence")
+          test_coherence();
+        else if (name == "table_edges")
+          test_table_edges();
+        else if (name == "hold")
+          test_hold();
+        else if (name == "slip")
+          test_slip();
+        else if (name == "capture")
+          test_capture();
+        else if (name == "reader_queue")
+          test_reader_queue();
+        else if (name == "error_pair")
+          test_error_pair();
+        else
+          fail($sformatf("unknown test %s", name));
+      end
+    respin_done = 1'b1;
+  end
 
   // extra beats placed after the case's own lines
   task automatic inject(input int count);
@@ -2183,6 +3166,10 @@
 
     // a list of runs (+test=NAME,NAME) shares one simulation
     first = 0;
+    if (respin_run(test_name)) begin
+      respin_go = 1'b1;
+      wait (respin_done);
+    end else
     for (int index = 0; index <= test_name.len(); index++)
       if (index == test_name.len() || test_name[index] == ",") begin
         name = test_name.substr(first, index - 1);
