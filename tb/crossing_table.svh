  // table access crossing

  localparam int TABLE_FREE = 64;
  localparam int TABLE_CHOICES = 1024;
  localparam int TABLE_CODES = 64;
  localparam int TABLE_NONE = 63;
  localparam int TABLE_READ = 2;
  localparam int TABLE_PLAN_EDGES = 24;
  localparam int TABLE_LEADS = 12;

  int table_checks = 0;
  int table_open = 0;
  int table_outcomes [0:8];
  int table_near_outcomes [0:8];
  int table_follows [0:2];
  int table_near_frames = 0;
  int table_open_frames = 0;
  bit table_known [0:1023];

  // frame plan, read by the outcome model
  int table_kind = RESET_CORE;
  bit table_apb_last = 1'b0;
  bit table_write = 1'b0;
  bit table_follow_write = 1'b0;
  int table_setup = 0;
  int table_follow = 0;
  real table_fall_ns = 0.0;
  real table_core_rise_ns = 0.0;
  real table_apb_rise_ns = 0.0;

  // edge at which PREADY rose, for the transfer completing now
  int table_ready_edge = -1;

  always @(posedge apb_pclk)
    if (apb_presetn && apb_psel && apb_penable && apb_pready === 1'b1)
      table_ready_edge = pclk_edges;

  // first clk edge that samples smp_ready high
  bit table_watch = 1'b0;
  int table_ready_cycle = -1;
  bit table_offered = 1'b0;

  always @(posedge clk)
    if (table_watch && table_ready_cycle < 0 && smp_ready === 1'b1) begin
      table_ready_cycle = cycle;
      table_offered = smp_valid;
    end

  function automatic logic [31:0] table_random();
    control_random = next_random(control_random);
    return control_random;
  endfunction

  // outcome codes

  function automatic int table_code(input int abandoned, input int error, input int stored, input int ready,
                                    input int follow_error, input int follow_ready, input int follow_stored);
    if (ready < 0 || ready > TABLE_NONE)
      ready = TABLE_NONE - 1;
    if (follow_ready < 0 || follow_ready > TABLE_NONE)
      follow_ready = TABLE_NONE - 1;
    if (abandoned != 0) begin
      error = 0;
      ready = TABLE_NONE;
    end
    return abandoned + 2 * error + 4 * stored + 16 * ready + 1024 * follow_error + 2048 * follow_ready
           + 131072 * follow_stored;
  endfunction

  function automatic int table_field(input int code, input int field);
    case (field)
      0: return code % 2;
      1: return (code / 2) % 2;
      2: return (code / 4) % 4;
      3: return (code / 16) % 64;
      4: return (code / 1024) % 2;
      5: return (code / 2048) % 64;
      default: return (code / 131072) % 4;
    endcase
  endfunction

  function automatic string table_value(input int field, input int value);
    string text;
    text = $sformatf("%0d", value);
    if (field == 0)
      text = value != 0 ? "abandoned" : "completed";
    if (field == 2 || field == 6) begin
      text = "neither value";
      if (value == 1)
        text = "stored";
      else if (value == 0)
        text = "not stored";
      else if (value == TABLE_READ)
        text = "read";
    end
    if ((field == 3 || field == 5) && value == TABLE_NONE)
      text = "never";
    else if (field == 3)
      text = $sformatf("S+%0d", value);
    else if (field == 5)
      text = $sformatf("T+%0d", value);
    return text;
  endfunction

  function automatic real table_skew(input int choice, input int index);
    return choice[index] ? EDGE_MARGIN_NS : -EDGE_MARGIN_NS;
  endfunction

  // apb_pclk edge that first samples the done flag of an access whose request rises at the
  // given edge, or -1 where the order of close edges leaves it open
  function automatic int table_done_edge(input int request_edge);
    int first;
    int done;
    first = -1;
    for (int choice = 0; choice < 4; choice++) begin
      done = pclk_after(clk_at(clk_after(pclk_at(request_edge) + table_skew(choice, 0)) + 5) + table_skew(choice, 1));
      if (choice == 0)
        first = done;
      else if (done != first)
        return -1;
    end
    return first;
  endfunction

  // Offset of Q after S for a sweep frame, spread from low to high but for the band in which
  // Q+5 comes within 1.3 ns of S+2, because there the done flag's arrival at the APB side
  // rests on the order of the two edges. Only periods below 8.2 ns have such a band.
  function automatic real table_offset(input real low, input real high, input int draw, input int draws);
    real band_low;
    real band_high;
    real cut;
    real offset;
    band_low = 2 * pclk_period_ns - 5 * clk_period_ns - 1.3;
    band_high = band_low + 2.6;
    if (band_low < low)
      band_low = low;
    if (band_high > high)
      band_high = high;
    cut = band_high > band_low ? band_high - band_low : 0.0;
    offset = low + draw * (high - low - cut) / draws;
    if (cut > 0.0 && offset > band_low)
      offset += cut;
    return offset;
  endfunction

  // CORE_RESET as the APB side sees it at an edge: the core's reset flag as sampled two edges
  // before, or 0 while the APB side's synchronizer is still cleared by its own reset, which
  // samples again from the second edge after the release edge R
  function automatic bit table_core_seen(input int edge_number, input int status_edge, input int free_edge,
                                         input int release_edge);
    if (table_kind == RESET_APB)
      return 1'b0;
    if (table_kind == RESET_BOTH && edge_number < release_edge + 4)
      return 1'b0;
    return edge_number >= status_edge + 2 && edge_number <= free_edge + 1;
  endfunction

  // Outcome of the planned frame for one resolution of each clock crossing. Bit i of choice
  // takes the crossing as if the sampling edge came EDGE_MARGIN_NS before (0) or after (1)
  // the event, so crossings with edges further apart than the margin give one answer.
  // Returns -1 where the frame's timing lies outside what the model covers, and in trace a
  // digest of every edge the crossings picked.
  function automatic int table_predict(input int choice, output int trace);
    int request_edge;
    int done_edge;
    int ready_edge;
    int fall_edge;
    int clear_edge;
    int status_edge;
    int core_edge;
    int free_edge;
    int release_edge;
    int take_edge;
    int follow_request;
    int follow_ready;
    int follow_stored;
    int stored;
    int done_fall;
    bit error;
    bit abandoned;
    bit follow_error;

    // the request reaches the sequencer, which raises its done flag five edges later
    request_edge = clk_after(pclk_at(table_setup) + table_skew(choice, 0));
    done_edge = pclk_after(clk_at(request_edge + 5) + table_skew(choice, 1));
    ready_edge = done_edge + 3;
    trace = request_edge * 31 + done_edge;

    // the banks stop at the second clk edge after rst_n falls, and at Q+2 the pins are loaded
    fall_edge = clk_after(table_fall_ns + table_skew(choice, 2));
    stored = table_write ? int'(fall_edge > request_edge) : TABLE_READ;

    // the core clears at C, CORE_RESET ends the access two apb_pclk edges after the first one past C
    error = 1'b0;
    clear_edge = fall_edge + 2;
    status_edge = pclk_after(clk_at(clear_edge) + table_skew(choice, 3));
    if (table_kind != RESET_APB && !(clear_edge > request_edge + 5 && status_edge > done_edge)) begin
      error = 1'b1;
      ready_edge = status_edge + 3;
    end
    abandoned = table_kind != RESET_CORE && table_fall_ns + table_skew(choice, 4) < pclk_at(ready_edge + 1);
    trace = (trace * 31 + fall_edge) * 31 + int'(abandoned);
    if (table_kind != RESET_APB)
      trace = trace * 31 + status_edge;

    // access after the reset, taken up at T, or after an APB reset at R+3 at the earliest
    core_edge = clk_after(table_core_rise_ns + table_skew(choice, 5));
    free_edge = pclk_after(clk_at(core_edge + 3) + table_skew(choice, 6));
    release_edge = pclk_after(table_apb_rise_ns + table_skew(choice, 7));
    if (table_kind != RESET_APB)
      trace = (trace * 31 + core_edge) * 31 + free_edge;
    if (table_kind != RESET_CORE)
      trace = trace * 31 + release_edge;
    take_edge = table_follow;
    if (table_kind != RESET_CORE && take_edge < release_edge + 3)
      take_edge = release_edge + 3;
    follow_error = 1'b1;
    follow_stored = table_follow_write ? 0 : TABLE_READ;
    if (table_core_seen(take_edge, status_edge, free_edge, release_edge)) begin
      follow_ready = take_edge;
    end else if (table_core_seen(take_edge + 1, status_edge, free_edge, release_edge)) begin

      // A request raised at the take-up edge falls again one edge later. A core that leaves
      // reset before that still takes it, so a write is stored although PSLVERR ends it.
      follow_ready = take_edge + 2;
      if (table_follow_write && free_edge <= take_edge + 1)
        follow_stored = 1;
    end else begin
      if (table_kind != RESET_APB && take_edge + 1 < status_edge + 2)
        return -1;
      done_fall = request_edge + 6 > fall_edge + 2 ? request_edge + 6 : fall_edge + 2;
      if (table_kind == RESET_APB && clk_at(done_fall) + EDGE_MARGIN_NS > pclk_at(release_edge + 2))
        return -1;
      follow_request = clk_after(pclk_at(take_edge) + table_skew(choice, 8));
      follow_ready = pclk_after(clk_at(follow_request + 5) + table_skew(choice, 9)) + 3;
      follow_error = 1'b0;
      if (table_follow_write)
        follow_stored = 1;
      trace = (trace * 31 + follow_request) * 31 + follow_ready;
    end
    return table_code(abandoned, error, stored, ready_edge - table_setup, follow_error, follow_ready - table_follow,
                      follow_stored);
  endfunction

  // checks

  task automatic table_judge(input string what, input string name, input int field, input int codes [0:TABLE_CODES-1],
                             input int count, input int seen);
    string allowed;
    bit found;
    bit open;
    int value;
    allowed = "";
    found = 1'b0;
    open = 1'b0;
    for (int index = 0; index < count; index++) begin
      bit repeated;
      value = table_field(codes[index], field);
      if (value != table_field(codes[0], field))
        open = 1'b1;
      if (value == seen)
        found = 1'b1;
      repeated = 1'b0;
      for (int earlier = 0; earlier < index; earlier++)
        if (table_field(codes[earlier], field) == value)
          repeated = 1'b1;
      if (index > 0 && !repeated)
        allowed = {allowed, " or "};
      if (!repeated)
        allowed = {allowed, table_value(field, value)};
    end
    table_checks++;
    if (open)
      table_open++;
    if (!found)
      fail($sformatf("%s: %s %s, expected %s", what, name, table_value(field, seen), allowed));
  endtask

  task automatic table_exact(input string what, input string name, input logic [31:0] expected, input logic [31:0] seen);
    table_checks++;
    if (seen !== expected)
      fail($sformatf("%s: %s 0x%08h, expected 0x%08h", what, name, seen, expected));
  endtask

  // state before a frame

  task automatic table_know(input int address);
    logic [31:0] value;
    if (!table_known[address]) begin
      value = table_random();
      reg_write(ADDR_TABLE_ADDR, address, 1'b0);
      reg_write(ADDR_TABLE_DATA, value, 1'b0);
      block_table[address] = value;
      table_known[address] = 1'b1;
    end
  endtask

  // setup edge a few edges ahead whose next clk edge comes offset_ns after it
  task automatic table_plan(input real offset_ns, input int quiet);
    real best;
    real distance;
    real setup_ns;
    int first;
    first = pclk_edges + 3 + quiet;
    best = 1.0e9;
    for (int edge_number = first; edge_number < first + TABLE_PLAN_EDGES; edge_number++) begin
      setup_ns = pclk_at(edge_number);
      distance = clk_at(clk_after(setup_ns)) - setup_ns - offset_ns;
      if (distance < 0.0)
        distance = -distance;
      if (distance < best) begin
        best = distance;
        table_setup = edge_number;
      end
    end
  endtask

  // a moment between the setup edge and Q, away from both clocks where the gap allows
  function automatic real table_first_moment(input int request_edge);
    real start;
    real finish;
    real best;
    real moment;
    real candidate;
    real behind;
    real ahead;
    start = pclk_at(table_setup) + EDGE_MARGIN_NS;
    finish = clk_at(request_edge) - 2.0;
    if (finish <= start)
      return (pclk_at(table_setup) + clk_at(request_edge)) / 2.0;
    best = -1.0;
    moment = start;
    for (int step = 0; step <= 20; step++) begin
      candidate = start + (finish - start) * step / 20.0;
      behind = candidate - pclk_at(pclk_after(candidate) - 1);
      ahead = pclk_at(pclk_after(candidate)) - candidate;
      if ((behind < ahead ? behind : ahead) > best) begin
        best = behind < ahead ? behind : ahead;
        moment = candidate;
      end
    end
    return moment;
  endfunction

  // a moment in the clk cycle ending at the given edge, 2 ns clear of both its clk edges and as
  // far from apb_pclk edges as it can be
  function automatic real table_moment(input int edge_number);
    real best;
    real moment;
    real candidate;
    real behind;
    real ahead;
    best = -1.0;
    moment = 0.0;
    for (int step = 0; 2.0 + 0.25 * step <= clk_period_ns - 2.0; step++) begin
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

  // restart with a header waiting, which must be taken at the first edge that sees smp_ready high
  task automatic table_restart(input string what, input bit apb_cleared);
    int segment;
    int header;
    if (apb_cleared)
      for (int index = 0; index < config_count; index++)
        reg_write(config_address(index), case_config[index][31:0], 1'b0);
    segment = pick(0, 3) == 0 ? 4 : pick(0, 1) == 0 ? 1 : 3;
    header = segment_header[segment];
    beat_cycle[header] = -1;
    table_ready_cycle = -1;
    table_watch = 1'b1;
    stream(segment, segment + 1, SINK_READY, 0);
    start_block();
    wait_source(header + 1);
    table_watch = 1'b0;
    table_checks++;
    if (table_ready_cycle < 0 || !table_offered || beat_cycle[header] != table_ready_cycle)
      fail($sformatf("%s: smp_ready first high at cycle %0d with smp_valid %b, header taken at cycle %0d", what,
                     table_ready_cycle, table_offered, beat_cycle[header]));
    wait_sink(segment_sounding[segment + 1]);
    end_stream();
    stop_block();
  endtask

  // one frame

  // lead_ns, where not negative, moves the release of apb_presetn to that long before rst_n's
  // in a frame of both resets, and follow picks the access after the reset (-1 at random
  // after rst_n alone and a read otherwise, 0 a read, 1 a write)
  task automatic table_frame(input int kind, input bit apb_last, input bit write, input int shift, input real offset_ns,
                             input real lead_ns = -1.0, input int follow = -1);
    int address;
    int request_edge;
    int count;
    int code;
    int seen_code;
    int seen_ready;
    int seen_follow_ready;
    int stored;
    int follow_stored;
    int outcome;
    int follow_address;
    int address_after;
    bit seen_abandoned;
    bit seen_error;
    bit follow_write;
    bit follow_error;
    bit follow_abandoned;
    bit near;
    bit edges_near;
    int trace;
    int first_trace;
    int errors_before;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen_data;
    logic [31:0] follow_value;
    logic [31:0] follow_old;
    logic [31:0] follow_data;
    logic [31:0] follow_entry;
    logic [31:0] seen_entry;
    int codes [0:TABLE_CODES-1];
    string what;
    string kind_name;
    string access_name;
    string ready_text;
    string allowed_text;
    string ending;
    string entry;
    string follow_text;

    frame_count++;
    table_kind = kind;
    table_apb_last = apb_last;
    table_write = write;

    // entry, TABLE_ADDR and quiet time before the access
    address = pick(TABLE_FREE, 1022);
    if (follow < 0)
      follow_write = kind == RESET_CORE && pick(0, 1) == 1;
    else
      follow_write = follow == 1;
    table_follow_write = follow_write;
    table_know(address);
    if (kind == RESET_CORE)
      table_know(address + 1);
    old_value = block_table[address];
    new_value = table_random();
    if (new_value == old_value)
      new_value = ~old_value;
    reg_write(ADDR_TABLE_ADDR, address, 1'b0);
    repeat (pick(0, 3)) @(posedge clk);

    // plan
    table_plan(offset_ns, pick(0, 8));
    request_edge = clk_after(pclk_at(table_setup));
    table_fall_ns = shift == 0 ? table_first_moment(request_edge) : table_moment(request_edge + shift);
    table_core_rise_ns = table_fall_ns + CORE_RESET_CYCLES * clk_period_ns;
    table_apb_rise_ns = table_fall_ns + APB_RESET_CYCLES * pclk_period_ns;
    if (kind == RESET_BOTH && apb_last)
      table_apb_rise_ns = pclk_at(pclk_after(table_core_rise_ns)) + pclk_period_ns / 2.0;
    else if (kind == RESET_BOTH && lead_ns >= 0.0)
      table_apb_rise_ns = table_core_rise_ns - lead_ns;

    // The access after an APB reset raises its request at R+3. Below 8.2 ns the cycle in which
    // its done flag arrives can rest on the order of close edges, and the reset is then held
    // a cycle or more longer.
    if (kind == RESET_APB || apb_last)
      for (int extra = 0; extra < 3 && table_done_edge(pclk_after(table_apb_rise_ns) + 3) < 0; extra++)
        table_apb_rise_ns += pclk_period_ns;
    if (table_apb_rise_ns < table_fall_ns + APB_RESET_CYCLES * pclk_period_ns)
      abort($sformatf("frame %0d: apb_presetn planned shorter than its minimum", frame_count));

    // T must follow the release, so a release that falls on an apb_pclk edge takes the next one
    if (kind == RESET_APB || apb_last)
      table_follow = pclk_after(table_apb_rise_ns + 0.01);
    else
      table_follow = pclk_after(table_core_rise_ns + 0.01);

    kind_name = "rst_n";
    if (kind == RESET_APB)
      kind_name = "apb_presetn";
    else if (kind == RESET_BOTH && apb_last)
      kind_name = "both resets, apb_presetn released last,";
    else if (kind == RESET_BOTH)
      kind_name = $sformatf("both resets, rst_n released last (%0.2f ns after apb_presetn),",
                            table_core_rise_ns - table_apb_rise_ns);
    access_name = "read";
    if (write)
      access_name = "write";
    what = $sformatf("frame %0d: table %s at %0d, %s falling in the cycle ending at Q+%0d (S %0.2f ns, Q at S+%0.2f, fall at S%s)",
                     frame_count, access_name, address, kind_name, shift, pclk_at(table_setup),
                     clk_at(request_edge) - pclk_at(table_setup), relative(table_fall_ns - pclk_at(table_setup)));

    // allowed outcomes
    count = 0;
    edges_near = 1'b0;
    for (int choice = 0; choice < TABLE_CHOICES; choice++) begin
      bit known;
      code = table_predict(choice, trace);
      if (choice == 0)
        first_trace = trace;
      else if (trace != first_trace)
        edges_near = 1'b1;
      if (code < 0) begin
        abort($sformatf("%s: timing outside the outcome model", what));
        return;
      end
      known = 1'b0;
      for (int index = 0; index < count; index++)
        if (codes[index] == code)
          known = 1'b1;
      if (!known && count < TABLE_CODES) begin
        codes[count] = code;
        count++;
      end
    end
    near = count > 1;

    // access and reset
    follow_value = table_random();
    while (follow_value == old_value || follow_value == new_value || follow_value == block_table[address + 1]
           || follow_value == block_table[0])
      follow_value = table_random();
    fork
      begin
        table_ready_edge = -1;
        transfer_at(table_setup, OP_TRANSFER, write, ADDR_TABLE_DATA, new_value, 32'd0, 1'b0);

        // The agent takes the transfer as completed at the falling edge that sees PREADY, but
        // on the bus it completes at the next rising edge, and an APB reset in between abandons it.
        seen_abandoned = apb_abandoned || table_ready_edge < 0;
        seen_error = apb_slverr;
        seen_data = apb_rdata;
        seen_ready = table_ready_edge < 0 ? TABLE_NONE : table_ready_edge - table_setup;
      end
      begin
        wait_until(table_fall_ns);
        if (kind != RESET_APB)
          rst_n = 1'b0;
        if (kind != RESET_CORE)
          apb_presetn = 1'b0;
        if (kind != RESET_CORE && !apb_last) begin
          wait_until(table_apb_rise_ns);
          apb_presetn = 1'b1;
        end
        if (kind != RESET_APB) begin
          wait_until(table_core_rise_ns);
          rst_n = 1'b1;
        end
        if (apb_last) begin
          wait_until(table_apb_rise_ns);
          apb_presetn = 1'b1;
        end
        if (done_count != request_count)
          abort($sformatf("%s: the access still runs when the reset ends", what));
        table_ready_edge = -1;
        transfer_at(table_follow, OP_TRANSFER, follow_write, ADDR_TABLE_DATA, follow_value, 32'd0, 1'b0);
        follow_abandoned = apb_abandoned;
        follow_error = apb_slverr;
        follow_data = apb_rdata;
        seen_follow_ready = table_ready_edge < 0 ? TABLE_NONE : table_ready_edge - table_follow;
      end
    join
    if (kind != RESET_APB)
      wait_status(CORE_RESET, 32'd0, 100, "CORE_RESET cleared");

    // TABLE_ADDR and the entries, read back; an APB reset clears TABLE_ADDR even after the access completed
    address_after = kind != RESET_CORE ? 0 : seen_error ? address : (address + 1) % 1024;
    follow_address = address_after;
    if (!follow_error && !follow_abandoned)
      address_after = (address_after + 1) % 1024;
    reg_read(ADDR_TABLE_ADDR, 1'b0);
    table_exact({what, ", after the access that follows the reset"}, "TABLE_ADDR", address_after, apb_rdata);
    reg_write(ADDR_TABLE_ADDR, address, 1'b0);
    reg_read(ADDR_TABLE_DATA, 1'b0);
    seen_entry = apb_rdata;
    stored = !write ? TABLE_READ : seen_entry === new_value ? 1 : seen_entry === old_value ? 0 : 3;
    if (!write)
      table_exact(what, "entry read back", old_value, seen_entry);
    if (write && stored == 1)
      block_table[address] = new_value;
    if (stored == 3)
      table_known[address] = 1'b0;

    // the refused write may aim at the frame's own entry, so its old value is taken only now
    follow_old = block_table[follow_address];
    follow_stored = TABLE_READ;
    if (follow_write) begin
      reg_write(ADDR_TABLE_ADDR, follow_address, 1'b0);
      reg_read(ADDR_TABLE_DATA, 1'b0);
      follow_entry = apb_rdata;
      follow_stored = follow_entry === follow_value ? 1 : follow_entry === follow_old ? 0 : 3;

      // rows 0 and 1 serve the restart's segments, so their entry is written back
      if (follow_entry !== follow_old && follow_address < TABLE_FREE) begin
        reg_write(ADDR_TABLE_ADDR, follow_address, 1'b0);
        reg_write(ADDR_TABLE_DATA, follow_old, 1'b0);
      end else if (follow_entry !== follow_old) begin
        table_known[follow_address] = 1'b0;
      end
    end

    // outcome against the model, the whole of it reported only where no part has failed
    errors_before = control_errors;
    seen_code = table_code(seen_abandoned, seen_error, stored, seen_ready, follow_error, seen_follow_ready,
                           follow_stored);
    table_judge(what, "transfer", 0, codes, count, seen_code % 2);
    table_judge(what, "PREADY at", 3, codes, count, table_field(seen_code, 3));
    table_judge(what, "PSLVERR", 1, codes, count, table_field(seen_code, 1));
    if (write)
      table_judge(what, "entry", 2, codes, count, stored);
    if (!write && !seen_abandoned)
      table_exact(what, "PRDATA", seen_error ? 32'd0 : old_value, seen_data);
    table_judge({what, ", access after the reset"}, "PREADY at", 5, codes, count,
                table_field(seen_code, 5));
    table_judge({what, ", access after the reset"}, "PSLVERR", 4, codes, count, follow_error);
    if (follow_write)
      table_judge({what, ", write after the reset"}, $sformatf("entry %0d", follow_address), 6, codes, count,
                  follow_stored);
    if (!follow_write && !follow_abandoned)
      table_exact({what, ", read after the reset"}, "PRDATA", follow_error ? 32'd0 : follow_old, follow_data);
    table_checks++;
    if (near)
      table_open++;
    code = 0;
    for (int index = 0; index < count; index++)
      if (codes[index] == seen_code)
        code = 1;
    if (code == 0 && control_errors == errors_before)
      fail($sformatf("%s: outcome 0x%05h is none of the %0d allowed", what, seen_code, count));

    outcome = 3 * (seen_abandoned ? 2 : seen_error ? 1 : 0) + (stored == TABLE_READ ? 2 : stored == 1 ? 0 : 1);
    if (outcome >= 0 && outcome < 9) begin
      table_outcomes[outcome]++;
      if (edges_near)
        table_near_outcomes[outcome]++;
    end
    table_follows[!follow_error ? 2 : seen_follow_ready == 0 ? 0 : 1]++;
    if (edges_near)
      table_near_frames++;
    if (near)
      table_open_frames++;
    ending = "completed";
    if (seen_abandoned)
      ending = "abandoned";
    else if (seen_error)
      ending = "ended with PSLVERR";
    entry = write ? {"entry ", table_value(2, stored)} : "entry kept";
    follow_text = follow_write ? "write" : "read";
    if (!follow_error)
      follow_text = {follow_text, " made"};
    else if (seen_follow_ready == 0)
      follow_text = {follow_text, " refused"};
    else
      follow_text = {follow_text, " ended with PSLVERR"};
    follow_text = {follow_text, " with PREADY at T", counted(seen_follow_ready)};
    if (follow_write)
      follow_text = {follow_text, ", entry ", table_value(6, follow_stored)};
    ready_text = "PREADY never";
    if (seen_ready != TABLE_NONE)
      ready_text = {"PREADY at S", counted(seen_ready)};
    allowed_text = "";
    if (edges_near)
      allowed_text = $sformatf(", edges within %0.1f ns, %0d outcomes allowed", EDGE_MARGIN_NS, count);
    $display("table_crossing %s: %s, %s, %s, then %s%s", what, ending, ready_text, entry, follow_text, allowed_text);

    table_restart(what, kind != RESET_CORE);
  endtask

  // a frame in which the clk edge Q + k comes delta_ns after S + j, played where Q can lie so
  localparam int TABLE_NEAR_PLANS = 18;

  int near_plan_kind [0:TABLE_NEAR_PLANS-1];
  bit near_plan_last [0:TABLE_NEAR_PLANS-1];
  bit near_plan_write [0:TABLE_NEAR_PLANS-1];
  int near_plan_shift [0:TABLE_NEAR_PLANS-1];
  int near_plan_clk [0:TABLE_NEAR_PLANS-1];
  int near_plan_pclk [0:TABLE_NEAR_PLANS-1];
  real near_plan_delta [0:TABLE_NEAR_PLANS-1];

  function automatic void table_near_plan(input int index, input int kind, input bit apb_last, input bit write,
                                          input int shift, input int k, input int j, input real delta_ns);
    near_plan_kind[index] = kind;
    near_plan_last[index] = apb_last;
    near_plan_write[index] = write;
    near_plan_shift[index] = shift;
    near_plan_clk[index] = k;
    near_plan_pclk[index] = j;
    near_plan_delta[index] = delta_ns;
  endfunction

  task automatic table_near(input int kind, input bit apb_last, input bit write, input int shift, input int k,
                            input int j, input real delta_ns);
    real offset;
    offset = j * pclk_period_ns - k * clk_period_ns + delta_ns;
    if (offset > 0.3 && offset < clk_period_ns - 0.3)
      table_frame(kind, apb_last, write, shift, offset);
  endtask

  task automatic test_table_crossing();
    string names [0:8];
    int shifts;
    real span;
    init_block();
    set_edge_origins();
    frame_count = 0;
    table_checks = 0;
    table_open = 0;
    table_near_frames = 0;
    table_open_frames = 0;
    for (int index = 0; index < 9; index++) begin
      table_outcomes[index] = 0;
      table_near_outcomes[index] = 0;
    end
    for (int index = 0; index < 3; index++)
      table_follows[index] = 0;
    for (int address = 0; address < 1024; address++)
      table_known[address] = 1'b0;

    // rows 0 and 1 serve the capture case's segments, the frames use the rest
    load_case("capture");
    reg_write(ADDR_TABLE_ADDR, 32'd0, 1'b0);
    for (int address = 0; address < TABLE_FREE; address++) begin
      reg_write(ADDR_TABLE_DATA, case_table[address][31:0], 1'b0);
      block_table[address] = case_table[address][31:0];
      table_known[address] = 1'b1;
    end
    write_config();

    // Each reset in each cycle from the setup edge to the done flag's fall. The request falls
    // at S+5 at the latest and the done flag three clk edges later, so E comes at most
    // 100 ns / clk_period_ns + 3 cycles after Q. Q is kept 1.3 ns clear of S and of the clk
    // edge before it.
    shifts = int'($floor(5.0 * pclk_period_ns / clk_period_ns)) + 4;
    for (int shift = 0; shift < shifts; shift++)
      for (int variant = 0; variant < 8; variant++)
        table_frame(variant / 2 == 3 ? RESET_BOTH : variant / 2, variant / 2 == 3, variant % 2 == 1, shift,
                    shift == 0 ? table_offset(4.2, clk_period_ns - 1.31, pick(0, 300), 300)
                               : table_offset(1.3, clk_period_ns - 1.31, pick(0, 590), 590));

    // A clk edge within the margin of an apb_pclk edge: Q against S, Q+2 against S+1 and
    // Q+4 against S+2 for rst_n in the cycles ending at Q and Q+2, and C against S+3, then
    // Q+5 against S+2, which decides between S+2 and S+3 for the done flag's arrival below
    // 8 ns, and C = Q+6 against S+3 above 8.57 ns. Each frame runs once as planned and once
    // with the other access kind. One call site keeps the simulator's expansion of the frame
    // task to a single copy.
    table_near_plan(0, RESET_CORE, 1'b0, 1'b1, 0, 0, 0, 0.5);
    table_near_plan(1, RESET_CORE, 1'b0, 1'b1, 1, 0, 0, 0.5);
    table_near_plan(2, RESET_CORE, 1'b0, 1'b1, 1, -1, 0, -0.41);
    table_near_plan(3, RESET_CORE, 1'b0, 1'b0, 5, 7, 3, -0.03);
    table_near_plan(4, RESET_CORE, 1'b0, 1'b1, 5, 7, 3, 0.77);
    table_near_plan(5, RESET_CORE, 1'b0, 1'b0, 0, 2, 1, 0.02);
    table_near_plan(6, RESET_CORE, 1'b0, 1'b1, 2, 4, 2, 0.04);
    table_near_plan(7, RESET_APB, 1'b0, 1'b1, 0, 0, 0, 0.5);
    table_near_plan(8, RESET_APB, 1'b0, 1'b1, 1, 0, 0, 0.6);
    table_near_plan(9, RESET_APB, 1'b0, 1'b1, 1, -1, 0, -0.41);
    table_near_plan(10, RESET_BOTH, 1'b0, 1'b1, 0, 0, 0, 0.7);
    table_near_plan(11, RESET_BOTH, 1'b0, 1'b1, 1, -1, 0, -0.31);
    table_near_plan(12, RESET_BOTH, 1'b1, 1'b1, 1, 0, 0, 0.6);
    table_near_plan(13, RESET_BOTH, 1'b1, 1'b0, 0, -1, 0, -0.31);
    table_near_plan(14, RESET_CORE, 1'b0, 1'b1, 4, 5, 2, -0.03);
    table_near_plan(15, RESET_CORE, 1'b0, 1'b0, 3, 5, 2, 0.77);
    table_near_plan(16, RESET_CORE, 1'b0, 1'b1, 4, 6, 3, -0.03);
    table_near_plan(17, RESET_CORE, 1'b0, 1'b0, 4, 6, 3, 0.77);
    for (int flip = 0; flip < 2; flip++)
      for (int index = 0; index < TABLE_NEAR_PLANS; index++)
        table_near(near_plan_kind[index], near_plan_last[index], near_plan_write[index] ^ flip, near_plan_shift[index],
                   near_plan_clk[index], near_plan_pclk[index], near_plan_delta[index]);

    // both resets with rst_n released from just after apb_presetn to as late as their minimum
    // lengths allow, apb_presetn being held longer
    span = CORE_RESET_CYCLES * clk_period_ns - APB_RESET_CYCLES * pclk_period_ns;
    for (int index = 0; index < TABLE_LEADS; index++) begin
      int shift;
      real offset;
      shift = pick(1, shifts - 1);
      offset = table_offset(1.3, clk_period_ns - 1.31, pick(0, 590), 590);
      table_frame(RESET_BOTH, 1'b0, index % 2 == 1, shift, offset, span * (index + 0.5) / TABLE_LEADS, index / 2 % 2);
    end

    names[0] = "completed, entry stored";
    names[1] = "completed, entry not stored";
    names[2] = "read completed";
    names[3] = "PSLVERR, entry stored";
    names[4] = "PSLVERR, entry not stored";
    names[5] = "read ended with PSLVERR";
    names[6] = "abandoned, entry stored";
    names[7] = "abandoned, entry not stored";
    names[8] = "read abandoned";
    $display("table_crossing: %0d frames, %0d checks, %0d of them open to either outcome", frame_count, table_checks,
             table_open);
    for (int index = 0; index < 9; index++)
      if (table_outcomes[index] > 0)
        $display("table_crossing outcome %s: %0d frames, %0d of them with edges within %0.1f ns", names[index],
                 table_outcomes[index], table_near_outcomes[index], EDGE_MARGIN_NS);
    $display("table_crossing access after the reset: %0d refused at its setup edge, %0d ended with PSLVERR later, %0d made",
             table_follows[0], table_follows[1], table_follows[2]);
    $display("table_crossing: %0d frames with edges within %0.1f ns, %0d frames with more than one outcome allowed",
             table_near_frames, EDGE_MARGIN_NS, table_open_frames);
  endtask
