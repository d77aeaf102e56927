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
# so their spread is bounded to one core period, and the synchronizers take the resets at any
# time, so they have no hold check
if {$sdc_mode eq "func"} {
    set_max_delay -ignore_clock_latency $crossing_bound -from $async_ports
    set_false_path -hold -from $async_ports
} else {
    # In test mode the resets bypass their synchronizers, and rst_n also stops the ray-table
    # banks through logic into clk flops. Only the flops' reset pins and the core synchronizer's
    # sampling stages are excepted, so that those paths keep their checks as clk inputs.
    set reset_ends [concat [all_registers -async_pins] \
        [get_pins -of_objects [get_cells u_core_reset.core.stage*] -filter "lib_pin_name == D"]]
    set_max_delay -ignore_clock_latency $crossing_bound -from $async_ports -to $reset_ends
    set_false_path -hold -from $async_ports -to $reset_ends
}
