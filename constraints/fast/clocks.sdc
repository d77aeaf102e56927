# The speed grade's clocks: those of the other levels with clk at 7.400 ns in func (135.1 MHz).
# Uncertainty and on-chip variation are the same.
if {$sdc_mode eq "func"} {
    set clk_period 7.40
    set apb_period 20.0
} else {
    set clk_period 40.0
    set apb_period 40.0
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# apb clock
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
