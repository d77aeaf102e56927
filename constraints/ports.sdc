set clock_ports [get_ports {clk apb_pclk}]
set async_ports [get_ports {rst_n apb_presetn}]

# port groups by interface
set sample_in [get_ports smp_* -filter "direction == input"]
set sample_out [get_ports smp_* -filter "direction == output"]
set sounding_in [get_ports snd_* -filter "direction == input"]
set sounding_out [get_ports snd_* -filter "direction == output"]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set test_core_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_apb_in [get_ports {scan_in[7]}]
set test_apb_out [get_ports {scan_out[7]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

if {$sdc_mode eq "func"} {
    set sample_budget 3.8
    set sounding_budget 3.4
    set apb_budget 10.0
    set test_core_budget [expr {0.25 * $clk_period}]
    set test_apb_budget [expr {0.25 * $apb_period}]
} else {
    set sample_budget 10.0
    set sounding_budget 10.0
    set apb_budget 10.0
    set test_core_budget 10.0
    set test_apb_budget 10.0
}

# sample stream
set_input_delay {*}$core_clock -min 0.0 $sample_in
set_input_delay {*}$core_clock -max $sample_budget $sample_in
set_output_delay {*}$core_clock -min 0.0 $sample_out
set_output_delay {*}$core_clock -max $sample_budget $sample_out

# sounding stream
set_input_delay {*}$core_clock -min 0.0 $sounding_in
set_input_delay {*}$core_clock -max $sounding_budget $sounding_in
set_output_delay {*}$core_clock -min 0.0 $sounding_out
set_output_delay {*}$core_clock -max $sounding_budget $sounding_out

# apb
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_input_delay {*}$apb_clock -max $apb_budget $apb_in
set_output_delay {*}$apb_clock -min 0.0 $apb_out
set_output_delay {*}$apb_clock -max $apb_budget $apb_out

# test ports, chain 7 on apb_pclk
set_input_delay {*}$core_clock -min 0.0 $test_core_in
set_input_delay {*}$core_clock -max $test_core_budget $test_core_in
set_output_delay {*}$core_clock -min 0.0 $test_core_out
set_output_delay {*}$core_clock -max $test_core_budget $test_core_out
set_input_delay {*}$apb_clock -min 0.0 $test_apb_in
set_input_delay {*}$apb_clock -max $test_apb_budget $test_apb_in
set_output_delay {*}$apb_clock -min 0.0 $test_apb_out
set_output_delay {*}$apb_clock -max $test_apb_budget $test_apb_out

# asynchronous resets: a zero input delay on their own clock makes their first flops timed
# endpoints; crossings.sdc bounds them and drops their hold
if {$sdc_mode eq "func"} {
    set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
    set_input_delay {*}$apb_clock 0.0 [get_ports apb_presetn]
} else {
    # in test mode rst_n also reaches clk flops through logic, so the resets take the tester's budget
    set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
    set_input_delay {*}$core_clock -max $test_core_budget [get_ports rst_n]
    set_input_delay {*}$apb_clock -min 0.0 [get_ports apb_presetn]
    set_input_delay {*}$apb_clock -max $test_apb_budget [get_ports apb_presetn]
}
