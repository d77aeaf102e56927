kind = "block"
kit = "ihp-sg13g2"
cells = 110000                     # ceiling: twice the corrected estimate of about 55,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop on each supply net

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 is left to the chip

# clocks: the first entry that matches binds, so each period names its modes
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51                   # 117.5 MHz at slow, 1.08 V, 125 C

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0                   # APB at 50 MHz, asynchronous to clk

[[timing.clock]]
name = ["*"]
modes = ["capture", "shift"]
period_ns = 40.0                   # scan at 25 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]      # hold, setup

# ports: budgets by interface and mode; the last entry gives drivers and loads
[[timing.port]]
name = ["clk", "apb_pclk"]
driver = "sg13g2_buf_8"            # clock generator output

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.8]              # the front end sits farther off
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["snd_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
optional = true                    # constant in func when scan-out is gated by test_mode
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_ns = [0.0, 10.0]             # a quarter of the 40 ns test period
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_segment_gap_cycles"
max = 8                            # idle cycles between segments, header beat included

[[goal]]
figure = "bench_sample_stall_cycles"
max = 0                            # one sample pair per cycle inside a segment

# outline: the respin's areas at 70% utilization in a 1.6:1 core, 2,673,500 um2 of die, held within 2%
[[goal]]
figure = "die_area_um2"
min = 2620000
max = 2727000
