set top $::env(FLOW_TOP)
set out $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $out $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(FLOW_LIBS_SLOW)
read_lef -tech $::env(FLOW_TECH_LEF)
read_lef -library {*}$::env(FLOW_CELL_LEFS)

# registers stay as written, by name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# parameter trials, such as the interpolator's taps
set parameters {}
if {[info exists ::env(FLOW_PARAMETERS)]} {
    foreach parameter $::env(FLOW_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$::env(FLOW_RTL)
read_sdc -read_dir $::env(SIGNOFF_HELPER_DIR) -read_dir [file dirname $::env(FLOW_SDC)] $::env(FLOW_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $reports/synth_results.rpt
report_estimate > $reports/synth_estimate.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
write_register_record -flat $reports/synth_registers.tsv

# cell count, with and without buffers and inverters
set cells 0
set buffers 0
set macros 0
set cell_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
    }
}
set report [open $reports/synth_count.rpt w]
puts $report "cells                 $cells"
puts $report "buffers, inverters    $buffers"
puts $report "cells without them    [expr {$cells - $buffers}]"
puts $report "registers             [llength [lsearch -all -inline -not [lmap cell [all_registers -cells -edge_triggered] {get_property $cell is_macro}] 1]]"
puts $report "macros                $macros"
puts $report "cell area             [format %.0f $cell_area] um2"
close $report
write_netlist -flat $out/1_synth.v
