set sdc_mode func
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# normal operation: test_mode and scan_en are tied low by the SoC
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
