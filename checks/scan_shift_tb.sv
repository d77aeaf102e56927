`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire smp_ready;
  wire snd_valid;
  wire snd_last;
  wire [63:0] snd_data;
  wire apb_pready;
  wire apb_pslverr;
  wire [31:0] apb_prdata;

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
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // traced chains: lengths, inversions, flop states and names
  `include "chains.svh"

  // shift clock of the tester on both domains
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) apb_pclk = ~apb_pclk;

  localparam int SHIFTS = LONGEST + 64;
  localparam int STATE_CHECKS = 16;
  localparam int REPORTED = 5;

  bit sent [CHAINS][SHIFTS];
  int out_errors [CHAINS];
  int first_out_error [CHAINS];
  int state_errors [CHAINS];
  int state_checks;

  task automatic check_scan_out(int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (shifts < CHAIN_LENGTH[chain])
        continue;
      expected = sent[chain][shifts - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
      if (scan_out[chain] !== expected) begin
        if (out_errors[chain] == 0)
          first_out_error[chain] = shifts;
        out_errors[chain]++;
      end
    end
  endtask

  // every flop holds the bit sent as many shifts ago as its position in the traced order
  task automatic check_states(int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected = sent[chain][shifts - 1 - position] ^ STATE_INVERTED[chain][position];
        if (state[chain][position] !== expected) begin
          if (state_errors[chain] < REPORTED)
            $display("chain %0d position %0d (%s): %b after %0d shifts, expected %b", chain, position,
                     flop_name[chain][position], state[chain][position], shifts, expected);
          state_errors[chain]++;
        end
      end
    end
    state_checks++;
  endtask

  initial begin
    int failed;
    $display("chains traced from %s: %0d chains, longest %0d flops, %0d shifts", TRACED_NETLIST, CHAINS, LONGEST, SHIFTS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      out_errors[chain] = 0;
      state_errors[chain] = 0;
    end
    state_checks = 0;

    // new scan data on the falling edge, checked before it changes
    for (int shifts = 0; shifts < SHIFTS; shifts++) begin
      @(negedge clk);
      check_scan_out(shifts);
      if (shifts >= LONGEST && shifts < LONGEST + STATE_CHECKS)
        check_states(shifts);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shifts] = $urandom_range(1);
        scan_in[chain] = sent[chain][shifts];
      end
    end
    @(negedge clk);
    check_scan_out(SHIFTS);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out_errors[chain] == 0 && state_errors[chain] == 0) begin
        $display("chain %0d: %0d flops, scan_out follows scan_in after %0d shifts, order checked %0d times",
                 chain, CHAIN_LENGTH[chain], CHAIN_LENGTH[chain], state_checks);
      end else begin
        failed++;
        if (out_errors[chain])
          $display("chain %0d: scan_out differs from scan_in delayed by the traced %0d shifts in %0d of %0d cycles, first after %0d shifts",
                   chain, CHAIN_LENGTH[chain], out_errors[chain], SHIFTS + 1 - CHAIN_LENGTH[chain], first_out_error[chain]);
        if (state_errors[chain])
          $display("chain %0d: %0d flop states differ from the traced order", chain, state_errors[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
