set sdc_mode shift
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# shift: resets bypass their synchronizers and scan_out shows the chains
set_case_analysis 1 [get_ports test_mode]

# shift: every flop loads from its scan input
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
