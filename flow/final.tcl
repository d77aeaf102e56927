source [file dirname [info script]]/corners.tcl

load_corner_stage 11_route 1

# The router's checker runs afresh on the finished wires, and each marker in its report
# starts with a violation type line.
proc router_markers {file} {
    detailed_route -check_only -output_drc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        flow_fail "the router's report $file holds no marker that this script can read"
    }
    return $count
}

# layout checks, all counted before any of them stops the stage
set markers [router_markers $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
set wiring [check_wiring]
set placement [expr {[catch {check_placement -verbose}] ? "failed" : "legal"}]
set above [llength [nets_above 5]]

set report [open $reports/final_layout.rpt w]
puts $report "router markers      $markers"
puts $report "antenna violations  $antennas"
puts $report "wiring faults       $wiring"
puts $report "placement           $placement"
puts $report "nets above Metal5   $above"
close $report
if {$markers > 0 || $antennas > 0 || $wiring > 0 || $placement ne "legal" || $above > 0} {
    flow_fail "$markers router markers, $antennas antenna violations, $wiring wiring faults,\
        placement $placement, $above nets above Metal5"
}
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 12_final
write_verilog $results/12_final.v

extract_parasitics -for_timing
read_constraints
check_constrained_tree

sta::redirect_file_begin $reports/final_wires.rpt
report_wire_length -summary
sta::redirect_file_end

write_cell_report final
write_timing_report final
write_paths final
sta::redirect_file_begin $reports/final_latency.rpt
foreach corner $corners {
    utl::report "corner $corner"
    report_clock_latency -scenes $corner -digits 3
}
sta::redirect_file_end
