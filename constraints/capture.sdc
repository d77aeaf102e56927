set sdc_mode capture
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# capture: resets bypass their synchronizers and scan_out shows the chains
set_case_analysis 1 [get_ports test_mode]

# capture: flops load their functional data
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
