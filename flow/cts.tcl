source [file dirname [info script]]/corners.tcl

# the clock's own nets from the port down to the first branching, where the tree spreads out
proc trunk_nets {port} {
    set net [[[block] findBTerm $port] getNet]
    set trunk {}
    while {$net ne "NULL" && $net ni $trunk} {
        lappend trunk $net
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        set net [[lindex $outputs 0] getNet]
    }
    return $trunk
}

load_corner_stage 8_place 0
estimate_parasitics -placement

# Leaves drive at most eight sinks because the Liberty fanout limit binds clock nets too.
# The skew bound stops the tree from spending skew on data paths.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# The trunk starts at a buffer beside the clk pin, so that its long run to the root of the tree
# is a net inside the core, which the router can lay at the trunk rule's width.
set clk_port [[block] findBTerm clk]
set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set core [[block] getCoreArea]
set x [expr {max([$pin_box xMax], [$core xMin])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [[$clk_port getNet] getName] -location [list [microns $x] [microns $y]] \
    -buffer_name clk_trunk -net_name clk_trunk

# trunk rule
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net [trunk_nets clk] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_timing_report cts_tree

set_repair_margins
repair_timing -setup -hold -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin 0.0 -repair_tns 100
clear_repair_margins

detailed_placement
check_placement -verbose
check_macros $::env(FLOOR_HALO)
global_connect
check_supplies
estimate_parasitics -placement
check_constrained_tree

set report [open $reports/cts_clock.rpt w]
foreach net [trunk_nets clk] {
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    puts $report [format "trunk %-20s %-28s %3d loads  rule %s" [$net getName] \
        [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}] [llength $loads] \
        [[$net getNonDefaultRule] getName]]
}
set sum_x 0
set sum_y 0
set sinks [all_registers -clock clk -clock_pins]
foreach pin $sinks {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
lassign [[[[lindex [trunk_nets clk] end] getFirstOutput] getInst] getLocation] root_x root_y
puts $report [format "sink centroid %.1f %.1f um, root of the tree %.1f %.1f um" \
    [microns [expr {$sum_x / [llength $sinks]}]] [microns [expr {$sum_y / [llength $sinks]}]] [microns $root_x] [microns $root_y]]
close $report
sta::redirect_file_begin $reports/cts_latency.rpt
foreach corner $corners {
    utl::report "corner $corner"
    report_clock_latency -scenes $corner -digits 3
}
sta::redirect_file_end

write_cell_report cts
write_timing_report cts
write_paths cts
save_stage 9_cts
