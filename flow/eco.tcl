source [file dirname [info script]]/corners.tcl

# the base's final database, copied in by make
load_corner_stage 12_base 1

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "instance $name not found in the base"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        flow_fail "net [$net getName] has no driving cell"
    }
    return [$driver getInst]
}

proc input_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc expect_master {inst pattern what} {
    if {![string match $pattern [master_of $inst]]} {
        flow_fail "$what: [$inst getName] is a [master_of $inst], not $pattern"
    }
}

# the net behind buffers and inverters, and whether it arrives inverted
proc net_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]} {
            set net [pin_net $inst A]
        } elseif {[regexp {^sg13g2_inv_} [master_of $inst]]} {
            set net [pin_net $inst A]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    return [list $net $inverted]
}

# clock of a flop: the port or clock gate at the root of its clock tree
proc clock_root {flop} {
    set net [pin_net $flop CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            return "none"
        }
        set inst [$driver getInst]
        if {[master_of $inst] eq "sg13g2_slgcp_1"} {
            return [$inst getName]
        }
        if {![regexp {^sg13g2_(buf|inv)} [master_of $inst]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [pin_net $inst A]
    }
    return "none"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets of the base that the change taps

set nets [dict create]
proc tap {name net} {
    dict set ::nets $name $net
    utl::report "tap $name: [$net getName]"
}
proc flop_output {name} {
    return [pin_net [find_inst $name] Q]
}

# unwrapper side: coherence pass, segment start and valid into the loop, jump and valid out of it
tap PASS [flop_output {u_coherence.ch_pass$_DFF_P_}]
tap FIRST [flop_output {u_coherence.ch_first$_DFF_PP0_}]
tap VALID [flop_output {u_coherence.ch_valid$_DFF_PP0_}]
for {set bit 0} {$bit < 6} {incr bit} {
    tap JUMP$bit [flop_output "u_unwrap.uw_jump\\\[$bit\\\]\$_DFF_P_"]
}
tap UW_VALID [flop_output {u_unwrap.uw_valid$_DFF_PP0_}]

set unwrap_gates {}
foreach inst [[block] getInsts] {
    if {[master_of $inst] eq "sg13g2_slgcp_1" && [string match u_unwrap.* [$inst getName]]} {
        lappend unwrap_gates $inst
    }
}
if {[llength $unwrap_gates] != 1} {
    flow_fail "[llength $unwrap_gates] clock gates in u_unwrap, not one"
}
set unwrap_gate [lindex $unwrap_gates 0]
tap ADVANCE [pin_net $unwrap_gate GATE]

# the pass bit into the output stage keeps the raw pass
set loop_pass_d [[find_inst {u_unwrap.loop_pass$_DFF_P_}] findITerm D]
if {[net_source [$loop_pass_d getNet]] ne [list [dict get $nets PASS] 0]} {
    flow_fail "u_unwrap.loop_pass/D is not the coherence pass through buffers"
}

# register file side. The sticky bits' next state is o21ai(seen, ~request, o21ai(write, ~data, bit)),
# where write is low on a STATUS write, and both bits share it.
proc status_write {bit} {
    set flop [find_inst "u_apb.$bit\$_DFF_PP0_"]
    set outer [driver_inst [pin_net $flop D]]
    expect_master $outer sg13g2_o21ai_1 "next state of $bit"
    set inner [driver_inst [pin_net $outer B1]]
    expect_master $inner sg13g2_o21ai_1 "hold term of $bit"
    if {[pin_net $inner B1] ne [pin_net $flop Q]} {
        flow_fail "the hold term of $bit does not read $bit"
    }
    return [pin_net $inner A1]
}
set write_low [status_write header_err]
if {[status_write frame_err] ne $write_low} {
    flow_fail "FRAME_ERR and HEADER_ERR clear on different nets"
}
tap STATUS_WRITE_N $write_low

# the STATUS select is a term of the STATUS write, and HEADER_ERR is read through a gate
# that takes it as well
set write_gate [driver_inst $write_low]
expect_master $write_gate sg13g2_nand2_1 "STATUS write"
set write_terms [list [pin_net $write_gate A] [pin_net $write_gate B]]
set header_q [flop_output {u_apb.header_err$_DFF_PP0_}]
set selects {}
foreach iterm [input_loads $header_q] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
        if {![$other isInputSignal] || [$other getNet] eq "NULL" || [$other getNet] eq $header_q} continue
        if {[lsearch -exact $write_terms [$other getNet]] >= 0 && [lsearch -exact $selects [$other getNet]] < 0} {
            lappend selects [$other getNet]
        }
    }
}
if {[llength $selects] != 1} {
    flow_fail "HEADER_ERR is read with [llength $selects] terms of the STATUS write, not one"
}
set select [lindex $selects 0]
tap STATUS_SELECT $select

# start of a transfer, low: psel, live and not transfer_active
set live_q [flop_output {u_apb.live$_DFF_PP0_}]
set active_q [flop_output {u_apb.transfer_active$_DFFE_PP0P_}]
set starts {}
foreach iterm [input_loads $live_q] {
    set inst [$iterm getInst]
    if {[master_of $inst] eq "sg13g2_nand3b_1" && [pin_net $inst A_N] eq $active_q} {
        lappend starts $inst
    }
}
if {[llength $starts] != 1} {
    flow_fail "[llength $starts] start gates found, not one"
}
set start_gate [lindex $starts 0]
set select_port [[[block] findBTerm apb_psel] getNet]
if {[lindex [net_source [pin_net $start_gate B]] 0] ne $select_port} {
    flow_fail "[$start_gate getName]/B is not apb_psel"
}
tap START_N [pin_net $start_gate Y]

# write data bit 10, behind its input buffer
set data_port [[[block] findBTerm {apb_pwdata[10]}] getNet]
set data_buffers [input_loads $data_port]
if {[llength $data_buffers] != 1 || ![string match sg13g2_buf_* [master_of [[lindex $data_buffers 0] getInst]]]} {
    flow_fail "apb_pwdata\[10\] does not feed one input buffer"
}
tap WRITE_DATA10 [pin_net [[lindex $data_buffers 0] getInst] X]

# read data bit 10: the flop's next state, whatever gates make it. The flag's term is ORed in
# ahead of the flop's D pin, since it is 1 only in a transfer's setup phase, where the flop
# loads the read value and bit 10 of a STATUS read is 0 in the base.
set read_flop [find_inst {u_apb.apb_prdata\[10\]$_DFFE_PP_}]
set read_next_pin [$read_flop findITerm D]
tap READ_NEXT10 [pin_net $read_flop D]

# The respin as gates. Capitals are nets of the base, lower case the new nets. A flop's output
# is its own Q net, which keeps its scan-chain load. Inputs not named stay on their spare tie.
#   name           kind        anchor                        inputs
set patch {
    hold           flop:unwrap u_unwrap.loop_pass$_DFF_P_    {D hold_next}
    pass_inverse   inv         u_unwrap.loop_pass$_DFF_P_    {A PASS}
    first_inverse  inv         u_unwrap.loop_pass$_DFF_P_    {A FIRST}
    hold_next      mux2        u_unwrap.loop_pass$_DFF_P_    {A0 hold A1 pass_inverse S VALID}
    pass_held      a21oi       u_unwrap.loop_pass$_DFF_P_    {A1 first_inverse A2 hold B1 pass_inverse}

    jump_54_zero   nor2        u_unwrap.uw_valid$_DFF_PP0_   {A JUMP5 B JUMP4}
    jump_32_zero   nor2        u_unwrap.uw_valid$_DFF_PP0_   {A JUMP3 B JUMP2}
    jump_52_some   nand2       u_unwrap.uw_valid$_DFF_PP0_   {A jump_54_zero B jump_32_zero}
    jump_small     nor2        u_unwrap.uw_valid$_DFF_PP0_   {A jump_52_some B JUMP1}
    jump_54_ones   nand2       u_unwrap.uw_valid$_DFF_PP0_   {A JUMP5 B JUMP4}
    jump_32_ones   nand2       u_unwrap.uw_valid$_DFF_PP0_   {A JUMP3 B JUMP2}
    jump_10_ones   nand2       u_unwrap.uw_valid$_DFF_PP0_   {A JUMP1 B JUMP0}
    jump_52_ones   nor2        u_unwrap.uw_valid$_DFF_PP0_   {A jump_54_ones B jump_32_ones}
    jump_minus     mux2        u_unwrap.uw_valid$_DFF_PP0_   {A0 jump_52_ones S jump_10_ones}
    slip           nor2        u_unwrap.uw_valid$_DFF_PP0_   {A jump_small B jump_minus}
    moving_n       nand2       u_unwrap.uw_valid$_DFF_PP0_   {A ADVANCE B UW_VALID}
    slip_event     mux2        u_unwrap.uw_valid$_DFF_PP0_   {A0 slip S moving_n}

    slip_pending   flop:clk    u_unwrap.uw_valid$_DFF_PP0_   {D pending_next}
    slip_request   flop:clk    u_unwrap.uw_valid$_DFF_PP0_   {D request_next}
    slip_ack_1     flop:clk    u_unwrap.uw_valid$_DFF_PP0_   {D slip_seen}
    slip_ack       flop:clk    u_unwrap.uw_valid$_DFF_PP0_   {D slip_ack_1}
    slip_none      nor2        u_unwrap.uw_valid$_DFF_PP0_   {A slip_pending B slip_event}
    request_low    inv         u_unwrap.uw_valid$_DFF_PP0_   {A slip_request}
    request_next   a21oi       u_unwrap.uw_valid$_DFF_PP0_   {A1 request_low A2 slip_none B1 slip_ack}
    request_idle   nor2        u_unwrap.uw_valid$_DFF_PP0_   {A slip_request B slip_ack}
    pending_next   nor2        u_unwrap.uw_valid$_DFF_PP0_   {A slip_none B request_idle}

    slip_sync_1    flop:apb    u_apb.header_err$_DFF_PP0_    {D slip_request}
    slip_sync      flop:apb    u_apb.header_err$_DFF_PP0_    {D slip_sync_1}
    slip_seen      flop:apb    u_apb.header_err$_DFF_PP0_    {D slip_sync}
    slip_flag      flop:apb    u_apb.header_err$_DFF_PP0_    {D flag_next}
    slip_clear     mux2        u_apb.header_err$_DFF_PP0_    {A0 WRITE_DATA10 S STATUS_WRITE_N}
    flag_kept      mux2        u_apb.header_err$_DFF_PP0_    {A0 slip_flag S slip_clear}
    seen_low       inv         u_apb.header_err$_DFF_PP0_    {A slip_seen}
    slip_new_n     nand2       u_apb.header_err$_DFF_PP0_    {A slip_sync B seen_low}
    kept_low       inv         u_apb.header_err$_DFF_PP0_    {A flag_kept}
    flag_next      nand2       u_apb.header_err$_DFF_PP0_    {A slip_new_n B kept_low}

    flag_select_n  nand2       {u_apb.apb_prdata\[10\]$_DFFE_PP_} {A STATUS_SELECT B slip_flag}
    flag_read      nor2        {u_apb.apb_prdata\[10\]$_DFFE_PP_} {A START_N B flag_select_n}
    read_next_n    nor2        {u_apb.apb_prdata\[10\]$_DFFE_PP_} {A READ_NEXT10 B flag_read}
    read_next      inv         {u_apb.apb_prdata\[10\]$_DFFE_PP_} {A read_next_n}
}
set masters {inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1}
set outputs {sg13g2_inv_1 Y sg13g2_nand2_1 Y sg13g2_nor2_1 Y sg13g2_mux2_1 X sg13g2_a21oi_1 Y}

# spare cells: a gate is free while every input is on a tie and its output drives nothing,
# a flop while its D is on a tie
proc on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [master_of [$driver getInst]]]}]
}

proc spare_free {inst} {
    if {[master_of $inst] eq "sg13g2_sdfrbpq_1"} {
        return [on_tie [$inst findITerm D]]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![on_tie $iterm]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [input_loads [$iterm getNet]]]} {
            return 0
        }
    }
    return 1
}

set unwrap_clock [$unwrap_gate getName]
set free {}
foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    if {![spare_free $inst]} continue
    set master [master_of $inst]
    if {$master eq "sg13g2_sdfrbpq_1"} {
        set root [clock_root $inst]
        if {$root eq $unwrap_clock} {
            set kind flop:unwrap
        } elseif {$root in {clk apb_pclk}} {
            set kind [dict get {clk flop:clk apb_pclk flop:apb} $root]
        } else {
            flow_fail "spare flop [$inst getName] is clocked from $root"
        }
    } else {
        set kind [lindex [dict keys [dict filter $masters value $master]] 0]
        if {$kind eq ""} continue
    }
    dict lappend free $kind $inst
}
foreach kind [lsort [dict keys $free]] {
    utl::report "free spares $kind: [llength [dict get $free $kind]]"
}

# each cell of the change takes the nearest free spare of its kind to its anchor
set chosen {}
foreach {name kind anchor inputs} $patch {
    lassign [centre [find_inst $anchor]] x y
    set best ""
    foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        flow_fail "no free spare of kind $kind is left for $name"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set chosen $name $best
}

# a flop's output is its own net; a gate's output gets a new net
proc output_net {name} {
    if {[dict exists $::nets $name]} {
        return [dict get $::nets $name]
    }
    set inst [dict get $::chosen $name]
    set master [master_of $inst]
    if {$master eq "sg13g2_sdfrbpq_1"} {
        set net [pin_net $inst Q]
    } else {
        set net [odb::dbNet_create [block] eco_$name]
        [$inst findITerm [dict get $::outputs $master]] connect $net
    }
    dict set ::nets $name $net
    return $net
}

# The edits are made inside an incremental global route, so that only the nets that change are
# routed again. Spare gates and their ties carry dont_touch, which blocks rewiring until cleared.
global_route -start_incremental
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

set pass_loads {}
foreach iterm [input_loads [dict get $nets PASS]] {
    if {[[$iterm getMTerm] getName] ne "SCD"} {
        lappend pass_loads $iterm
    }
}

# Scan data pins behind the moved loads' buffers and inverters go back to the raw pass, or
# to its inverse, so that no chain runs through the hold gate.
proc scan_pins_below {iterm inverted} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list [list $iterm $inverted]]
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]} {
        set out [$inst findITerm X]
    } elseif {[regexp {^sg13g2_inv_} [master_of $inst]]} {
        set out [$inst findITerm Y]
        set inverted [expr {!$inverted}]
    } else {
        return {}
    }
    set found {}
    if {[$out getNet] ne "NULL"} {
        foreach load [input_loads [$out getNet]] {
            lappend found {*}[scan_pins_below $load $inverted]
        }
    }
    return $found
}
set pass_scan_pins {}
foreach iterm $pass_loads {
    lappend pass_scan_pins {*}[scan_pins_below $iterm 0]
}

foreach inst [dict values $chosen] {
    $inst setDoNotTouch 0
}

set report [open $reports/eco.rpt w]
puts $report [format "%-14s %-26s %-16s %9s %9s  %s" function spare cell x_um y_um inputs]
foreach {name kind anchor inputs} $patch {
    set inst [dict get $chosen $name]
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            touch $old
        }
        $iterm disconnect
        set net [output_net $source]
        $iterm connect $net
        touch $net
    }
    touch [output_net $name]
    odb::dbStringProperty_create $inst eco_function $name
    if {[master_of $inst] ne "sg13g2_sdfrbpq_1"} {
        $inst setDoNotTouch 1
    }
    lassign [centre $inst] x y
    puts $report [format "%-14s %-26s %-16s %9.1f %9.1f  %s" $name [$inst getName] [master_of $inst] \
        [microns $x] [microns $y] [join [lmap {pin source} $inputs {expr {"$pin=$source"}}] " "]]
}

# the loop takes the held pass, the output stage and the hold flop keep the raw one
set held [dict get $nets pass_held]
foreach iterm $pass_loads {
    $iterm disconnect
    $iterm connect $held
}
touch [$loop_pass_d getNet]
$loop_pass_d disconnect
$loop_pass_d connect [dict get $nets PASS]
foreach pair $pass_scan_pins {
    lassign $pair iterm inverted
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets [expr {$inverted ? "pass_inverse" : "PASS"}]]
}

# the read data flop of bit 10 takes its next state with the flag's term
$read_next_pin disconnect
$read_next_pin connect [dict get $nets read_next]

puts $report "moved to pass_held: [join [lmap iterm $pass_loads {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}] { }]"
puts $report "moved to PASS: [[$loop_pass_d getInst] getName]/D"
puts $report "scan pins kept on the raw pass: [join [lmap pair $pass_scan_pins {expr {"[[[lindex $pair 0] getInst] getName]/SCD[expr {[lindex $pair 1] ? { inverted} : {}}]"}}] {, }]"
puts $report "moved to read_next: [$read_flop getName]/D"
close $report

# touched nets lose their wires and are routed again
set rerouted 0
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
utl::report "nets to route again: $rerouted"
set listing [open $reports/eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
global_connect
check_placement -verbose
check_supplies
save_stage 11_route
