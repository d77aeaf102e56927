# The speed grade's normal operation: its own clocks (clk at 7.400 ns), with the port and crossing
# constraints shared with the other levels. Its test modes run at 40 ns as theirs do, so the grade
# takes constraints/capture.sdc and constraints/shift.sdc unchanged.
set sdc_mode func
set sdc_dir [file dirname [file dirname [file normalize [info script]]]]
source [file dirname [file normalize [info script]]]/clocks.sdc

# normal operation: test_mode and scan_en are tied low by the SoC
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
