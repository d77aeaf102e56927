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

# The read macros' clock pins leave the tree while it is built and hang on leaves of their own
# afterwards, taken off the reader's clock path so that their edge comes early by the setting.
set sram_early [expr {[info exists ::env(CTS_SRAM_EARLY)] && $::env(CTS_SRAM_EARLY) ne "" ? $::env(CTS_SRAM_EARLY) : 0}]
set early_srams {}
if {$sram_early > 0} {
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
        lappend early_srams $inst
        foreach pin {A_CLK B_CLK} {
            [$inst findITerm $pin] disconnect
        }
    }
    if {[llength $early_srams] != 4} {
        flow_fail "[llength $early_srams] read macros, not four"
    }
}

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

# stream port registers no later than the base's
source [file dirname [info script]]/clock_balance.tcl
set balance_report {}
set port_base [expr {[info exists ::env(CTS_PORT_BASE)] ? $::env(CTS_PORT_BASE) : ""}]
if {$port_base ne ""} {
    set balance_report [balance_ports $port_base $::env(CTS_PORT_MARGIN)]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            flow_fail "no clk arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}

# early leaves of the read macros
proc registers_behind {iterm} {
    set found {}
    foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend found {*}[registers_behind [$inst findITerm X]]
        }
    }
    return $found
}

# nets above a register's clock pin that no clock gate switches, lowest first
proc ungated_nets {inst} {
    set nets {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} [$master getName]]} {
            set nets {}
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $nets
}

set early_report {}
foreach inst $early_srams {
    set captures {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend captures {*}[registers_behind $iterm]
        }
    }
    set captures [lsort -unique $captures]
    if {![llength $captures]} {
        flow_fail "no capture register behind [$inst getName]"
    }
    set capture_pins [get_pins [lmap capture $captures {string map {[ \\[ ] \\]} [$capture getName]/CLK}]]
    set sram_pins [get_pins [lmap pin {A_CLK B_CLK} {string map {[ \\[ ] \\]} [$inst getName]/$pin}]]

    set leaf [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] "clk_early_[string map {. _} [$inst getName]]"]
    set leaf_net [odb::dbNet_create [block] "[$leaf getName]_net"]
    $leaf_net setSigType CLOCK
    foreach pin {A_CLK B_CLK} {
        [$inst findITerm $pin] connect $leaf_net
    }
    [$leaf findITerm X] connect $leaf_net
    lassign [[$inst findITerm B_CLK] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set pin_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + [dbu 2] : [$box yMin] - [dbu 6]}]
    $leaf setLocation $pin_x $pin_y
    $leaf setPlacementStatus PLACED

    # a net that already drives a full cluster takes no early leaf, since the clock's fanout
    # rule counts the leaf's buffer as one more load
    set chosen ""
    foreach net [ungated_nets [lindex $captures 0]] {
        if {[llength [$net getITerms]] - 1 >= $::env(CTS_CLUSTER_SIZE)} continue
        [$leaf findITerm A] connect $net
        estimate_parasitics -placement
        set offset [expr {[mean_arrival $capture_pins] - [mean_arrival $sram_pins]}]
        if {$offset >= $sram_early} {
            set chosen $net
            break
        }
        [$leaf findITerm A] disconnect
    }
    if {$chosen eq ""} {
        flow_fail "no net on the reader's clock path gives [$inst getName] an edge $sram_early ns early"
    }

    # The reader's clock gate and its own tree lie below the lowest free net, so the leaf can
    # come far earlier than asked. Buffers ahead of the leaf take back what would only add skew.
    set delays 0
    while {$offset > $sram_early + $::env(CTS_SRAM_EARLY_SPAN) && $delays < 6} {
        set delay [odb::dbInst_create [block] [[ord::get_db] findMaster [expr {$delays == 0 ? "sg13g2_buf_8" : "sg13g2_buf_2"}]] "[$leaf getName]_delay$delays"]
        set delay_net [odb::dbNet_create [block] "[$delay getName]_net"]
        $delay_net setSigType CLOCK
        set input [[$leaf findITerm A] getNet]
        [$leaf findITerm A] disconnect
        [$delay findITerm A] connect $input
        [$delay findITerm X] connect $delay_net
        [$leaf findITerm A] connect $delay_net
        # the buffer nearest the tapped net is a larger one beside that net's driver, so that the
        # long way to the macro loads the chain and not the reader's clock.
        if {$delays == 0} {
            lassign [[[$input getFirstOutput] getInst] getLocation] tap_x tap_y
            $delay setLocation $tap_x $tap_y
        } else {
            $delay setLocation $pin_x $pin_y
        }
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
        set last_offset $offset
        set offset [expr {[mean_arrival $capture_pins] - [mean_arrival $sram_pins]}]
        incr delays
        if {$offset < $sram_early} {
            flow_fail "a buffer ahead of [$leaf getName] takes its edge from [format %.3f $last_offset] to [format %.3f $offset] ns early, under $sram_early"
        }
    }
    lappend early_report [format "%-28s leaf %-40s from %-28s through %d buffers, early by %.3f ns at slow, %d capture registers" \
        [$inst getName] [$leaf getName] [$chosen getName] $delays $offset [llength $captures]]
}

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
foreach line [concat $balance_report $early_report] {
    puts $report $line
}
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
