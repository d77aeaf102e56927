set crossing_bound $clk_period

# clk to apb_pclk: status, counter and table data pass ibp_cdc synchronizers or are held, so only the spread is bounded
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks apb_pclk]

# apb_pclk to clk: configuration and table requests pass ibp_cdc synchronizers or are held, so only the spread is bounded
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to [get_clocks clk]

# clk to apb_pclk: the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# apb_pclk to clk: the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# rst_n and apb_presetn are asynchronous and reach the core through their synchronizers,
# so their spread is bounded to one core period
set_max_delay -ignore_clock_latency $crossing_bound -from $async_ports

# the reset synchronizers take the resets at any time, so they have no hold check
set_false_path -hold -from $async_ports
