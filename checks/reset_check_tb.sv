`timescale 1ns/1ps

module reset_check_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real APB_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 5;
  localparam int CORE_SETTLE = 4;
  localparam int APB_SETTLE = 3;
  localparam int CORE_WATCH = 200;
  localparam logic [31:0] ID_VALUE = 32'h1B90_0100;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  wire smp_ready;
  wire snd_valid;
  wire snd_last;
  wire [63:0] snd_data;
  wire apb_pready;
  wire apb_pslverr;
  wire [31:0] apb_prdata;
  wire [7:0] scan_out;

  // snd_ready stays low, so that an unknown snd_valid cannot be flushed by a transfer
  adelaide_ibp dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_data(64'd0),
    .smp_header(1'b0),
    .smp_last(1'b0),
    .snd_valid(snd_valid),
    .snd_ready(1'b0),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks, the APB clock offset so that no edges meet
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.3;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // watched outputs
  localparam int SMP_READY = 0;
  localparam int SND_VALID = 1;
  localparam int SND_LAST = 2;
  localparam int SCAN_OUT = 3;
  localparam int APB_PREADY = 4;
  localparam int APB_PSLVERR = 5;
  localparam int APB_PRDATA = 6;
  localparam int SND_DATA = 7;
  localparam int SIGNALS = 8;
  localparam string SIGNAL_NAME [SIGNALS] = '{"smp_ready", "snd_valid", "snd_last", "scan_out",
                                              "apb_pready", "apb_pslverr", "apb_prdata", "snd_data"};

  bit watching [SIGNALS];
  int samples [SIGNALS];
  int unknown_count [SIGNALS];
  realtime first_unknown [SIGNALS];
  string first_value [SIGNALS];
  realtime core_release;
  realtime apb_release;
  bit read_done;
  int read_errors;

  task automatic sample(int index, logic [63:0] value, int width);
    logic [63:0] mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    if (!watching[index])
      return;
    samples[index]++;
    if ($isunknown(value & mask)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        first_value[index] = $sformatf("%0h", value & mask);
      end
      unknown_count[index]++;
    end
  endtask

  // control outputs on the middle of each cycle of their clock
  always @(negedge clk) begin
    sample(SMP_READY, smp_ready, 1);
    sample(SND_VALID, snd_valid, 1);
    sample(SND_LAST, snd_last, 1);
    sample(SCAN_OUT, scan_out, 8);
  end

  always @(negedge apb_pclk) begin
    sample(APB_PREADY, apb_pready, 1);
    sample(APB_PSLVERR, apb_pslverr, 1);
  end

  // snd_data matters only with snd_valid high
  always @(negedge clk)
    if (snd_valid === 1'b1)
      sample(SND_DATA, snd_data, 64);

  // both resets from time zero, each released after its minimum low time
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = $realtime;
    repeat (CORE_SETTLE) @(posedge clk);
    watching[SMP_READY] = 1;
    watching[SND_VALID] = 1;
    watching[SND_LAST] = 1;
    watching[SCAN_OUT] = 1;
    watching[SND_DATA] = 1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_release = $realtime;
    repeat (APB_SETTLE) @(posedge apb_pclk);
    watching[APB_PREADY] = 1;
    watching[APB_PSLVERR] = 1;
  end

  // apb_prdata is meaningful on the completion of a read. The bus is driven on the falling
  // edge to keep clear of the flops' own edge in the gate netlist.
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int waits = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    while (apb_pready === 1'b0 && waits < 32) begin
      @(negedge apb_pclk);
      waits++;
    end
    sample(APB_PREADY, apb_pready, 1);
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    wait (watching[APB_PREADY]);
    repeat (CORE_RESET_CYCLES) @(posedge apb_pclk);
    watching[APB_PRDATA] = 1;
    apb_read(12'h000, data, error);
    sample(APB_PRDATA, {32'd0, data}, 32);
    if (data !== ID_VALUE || error !== 1'b0) begin
      $display("ID read returned %h with pslverr %b, expected %h", data, error, ID_VALUE);
      read_errors++;
    end
    apb_read(12'h008, data, error);
    sample(APB_PRDATA, {32'd0, data}, 32);
    if (error !== 1'b0) begin
      $display("STATUS read returned pslverr %b", error);
      read_errors++;
    end
    read_done = 1;
  end

  initial begin
    #100us;
    $error("no end after 100 us");
    $finish;
  end

  initial begin
    int total;
    int failed;
    wait (watching[SMP_READY] && watching[APB_PREADY]);
    repeat (CORE_WATCH) @(posedge clk);
    wait (read_done);
    repeat (4) @(posedge clk);

    $display("core reset released at %0.2f ns, APB reset at %0.2f ns, watched until %0.2f ns",
             core_release, apb_release, $realtime);
    total = 1;
    failed = read_errors ? 1 : 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (index == SND_DATA && samples[index] == 0)
        continue;
      total++;
      if (samples[index] == 0) begin
        $display("%s: not sampled", SIGNAL_NAME[index]);
        failed++;
        continue;
      end
      if (unknown_count[index]) begin
        $display("%s: unknown in %0d of %0d samples, first at %0.2f ns (%s)", SIGNAL_NAME[index],
                 unknown_count[index], samples[index], first_unknown[index], first_value[index]);
        failed++;
      end else begin
        $display("%s: known in %0d samples", SIGNAL_NAME[index], samples[index]);
      end
    end
    if (samples[SND_DATA] == 0)
      $display("snd_data: not checked, because snd_valid stayed low (%0d bits unknown)",
               $countbits(snd_data, 1'bx, 1'bz));
    $display("reset check: %0d passed, %0d failed", total - failed, failed);
    if (failed)
      $error("outputs unknown after reset");
    $finish;
  end

endmodule
