# Clock tree balancing of the speed grade, shared by the tree stage (placement estimates) and the
# global route stage (global routing estimates, which lie within about 0.08 ns of extraction at
# every register, where placement estimates lie within 0.2 ns).
set ::balance_estimate -placement
# Inside an incremental global route, the estimates of nets that an edit touched come from their
# old routes until the router takes them up again, so on global routing estimates each estimate
# first ends the incremental route and starts it afresh.
proc balance_estimate {} {
    if {$::balance_estimate eq "-global_routing"} {
        global_route -end_incremental
        global_route -start_incremental
    }
    estimate_parasitics $::balance_estimate
}

# The tree builder pads branches with buffers that drive a single buffer close by, to balance them
# against its own estimate of the latest branch. Where the timer finds those padded branches the
# latest of all, the padding only makes the whole tree later. With a register spread set, the
# latest registers lose such delay buffers until none is left above them, and then the earliest
# branches get delay buffers ahead of them until the register sinks lie within the spread.
proc late_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        flow_fail "no clk arrival at [get_full_name $pin] at $corner"
    }
    return $late
}
proc slow_late_arrival {pin} {
    return [late_arrival $pin slow]
}

proc sta_pin {iterm} {
    return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# register clock pins of clk with their arrivals, and for every clock cell the registers below it
# Register clock pins of clk with their arrivals, and for every clock cell the registers below it.
# Macro clock pins are no registers here; the cells above the read macros' clock pins are marked,
# so that no change comes between the early leaves and the registers that capture their data.
proc register_arrivals {} {
    set ::reg_arrival [dict create]
    set ::cell_regs [dict create]
    set ::cell_macro [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set macro [[[$iterm getInst] getMaster] isBlock]
        if {!$macro} {
            dict set ::reg_arrival $iterm [slow_late_arrival $pin]
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {$macro} {
                dict set ::cell_macro $inst 1
            } else {
                dict lappend ::cell_regs $inst $iterm
            }
            set input [clock_input $inst]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
}

# the clock pins of the registers that capture the read macros' data, directly or through buffers
proc capture_clock_pins {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set nets [list [$iterm getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set cell [$load getInst]
                    if {[$cell findITerm CLK] ne "NULL"} {
                        lappend found [$cell findITerm CLK]
                    } elseif {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
                        lappend nets [[$cell findITerm X] getNet]
                    }
                }
            }
        }
    }
    set pins [dict create]
    foreach iterm $found {
        dict set pins $iterm 1
    }
    return $pins
}

# a clock cell whose change would move the capture registers against the read macros' leaves
proc splits_early_leaves {inst regs} {
    if {![dict size $::capture_pins] || [dict exists $::cell_macro $inst]} {
        return 0
    }
    foreach iterm $regs {
        if {[dict exists $::capture_pins $iterm]} {
            return 1
        }
    }
    return 0
}
set ::capture_pins [dict create]
set ::pad_prefix clk_pad_

proc delay_buffer {inst} {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match clk_trunk* [$inst getName]]} {
        return 0
    }
    set out [[$inst findITerm X] getNet]
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        return 0
    }
    # a register's own leaf is no delay buffer; a clock gate or another buffer may follow one
    set next [[[lindex $loads 0] getInst] getMaster]
    if {![regexp {^sg13g2_(buf_|s?lgcp_)} [$next getName]]} {
        return 0
    }
    return [expr {[net_span $out] <= $::env(CTS_PAD_REACH)}]
}

proc spread_report {label} {
    set values [dict values $::reg_arrival]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    utl::report [format "clock balance %s: registers %.3f to %.3f ns at slow, spread %.3f" $label $earliest $latest [expr {$latest - $earliest}]]
    return [list $earliest $latest]
}

proc take_out_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set load [lindex [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $load disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    $load connect $in_net
}

proc remove_delay_buffers {spread} {
    set removed 0
    for {set round 0} {$round < 40} {incr round} {
        balance_estimate
        register_arrivals
        lassign [spread_report "round $round"] earliest latest
        # clock cells above the registers within 20 ps of the latest, highest delay first, where
        # none of their registers comes earlier than the spread below the latest
        set floor [expr {$latest - $spread}]
        set candidates {}
        dict for {inst regs} $::cell_regs {
            if {![delay_buffer $inst] || [splits_early_leaves $inst $regs]} continue
            set arrivals [lmap iterm $regs {dict get $::reg_arrival $iterm}]
            set below_latest [tcl::mathfunc::max {*}$arrivals]
            if {$below_latest < $latest - 0.02} continue
            set delay [expr {[slow_late_arrival [sta_pin [$inst findITerm X]]] - [slow_late_arrival [sta_pin [$inst findITerm A]]]}]
            if {[tcl::mathfunc::min {*}$arrivals] - $delay < $floor} continue
            lappend candidates [list $inst $delay $regs]
        }
        if {![llength $candidates]} break
        set taken [dict create]
        set count 0
        foreach candidate [lsort -real -decreasing -index 1 $candidates] {
            lassign $candidate inst delay regs
            set clash 0
            foreach iterm $regs {
                if {[dict exists $taken $iterm]} { set clash 1; break }
            }
            if {$clash} continue
            foreach iterm $regs { dict set taken $iterm 1 }
            take_out_buffer $inst
            incr count
        }
        incr removed $count
        utl::report "clock balance round $round: $count delay buffers taken out"
    }
    return $removed
}

# The latest branches lose their delay buffers, then speed up, and again, since a branch that
# speeds up leaves another one the latest, which may still hold delay buffers.
proc balance_late {spread passes} {
    set removed 0
    set changed 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set taken [remove_delay_buffers $spread]
        balance_estimate
        register_arrivals
        # no register that a change moves may come earlier than the spread below the latest
        set floor [expr {[tcl::mathfunc::max {*}[dict values $::reg_arrival]] - $spread}]
        set sped [speed_up [dict keys $::reg_arrival] 0 0 $::env(CTS_SPEED_ROUNDS) $floor]
        incr removed $taken
        incr changed $sped
        if {!$taken && !$sped} break
    }
    return [list $removed $changed]
}

# A branch that stays late after its delay buffers are gone gets larger buffers on its way, or a
# clock cell on it hangs one level higher, one change a round, each kept only where the latest of
# the pins (those within 50 ps of it) comes earlier, and no earlier than the floor; with a floor
# for the registers that the change moves, none of those may come earlier than it either.
proc speed_up {pins target floor rounds {moved_floor ""} {corner slow}} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set tried [dict create]
    set changed 0
    for {set round 0} {$round < $rounds} {incr round} {
        balance_estimate
        register_arrivals
        set late [lmap iterm $pins {expr {$corner eq "slow" ? [dict get $::reg_arrival $iterm] : [late_arrival [sta_pin $iterm] $corner]}}]
        set latest [tcl::mathfunc::max {*}$late]
        if {$latest <= $target} break
        set worst [lindex $pins [lsearch -exact -real $late $latest]]
        # from the register up: the first buffer that can grow a size, else the first clock cell
        # that can hang one level higher, past a buffer, on that buffer's input net, which the
        # fanout limit of eight still allows
        set move ""
        set net [$worst getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[string match clk_trunk* [$inst getName]]} break
            set input [clock_input $inst]
            if {[splits_early_leaves $inst [dict get $::cell_regs $inst]]} {
                # below the read macros' leaves: go on above them
                if {$input eq "NULL"} break
                set net [$input getNet]
                continue
            }
            set size [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$size >= 0 && $size < [llength $sizes] - 1 && ![dict exists $tried "size $inst"]} {
                set move [list size $inst]
                break
            }
            if {$input eq "NULL"} break
            set parent [[$input getNet] getFirstOutput]
            # only past a buffer: a clock gate above keeps its registers
            if {$parent ne "NULL" && ![dict exists $tried "hoist $inst"] && ![string match clk_trunk* [[$parent getInst] getName]]
                && [regexp {^sg13g2_buf_} [[[$parent getInst] getMaster] getName]]} {
                set parent_input [clock_input [$parent getInst]]
                if {$parent_input ne "NULL"} {
                    set above [$parent_input getNet]
                    set loads [llength [lmap iterm [$above getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
                    if {$loads < 8} {
                        set move [list hoist $inst $input [$input getNet] $above]
                        break
                    }
                }
            }
            set net [$input getNet]
        }
        if {$move eq ""} break
        dict set tried [lrange $move 0 1] 1
        # the registers that the change moves: those below the driver above the changed cell
        set above_cell [expr {[lindex $move 0] eq "size" ? [[[clock_input [lindex $move 1]] getNet] getFirstOutput] : [[lindex $move 4] getFirstOutput]}]
        set moved {}
        if {$above_cell ne "NULL" && [dict exists $::cell_regs [$above_cell getInst]]} {
            set moved [dict get $::cell_regs [$above_cell getInst]]
        }
        if {[lindex $move 0] eq "size"} {
            set inst [lindex $move 1]
            set old [$inst getMaster]
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {[lsearch -exact $sizes [$old getName]] + 1}]]]
        } else {
            lassign $move kind inst input old_net above
            $input disconnect
            $input connect $above
        }
        balance_estimate
        set near {}
        foreach iterm $pins value $late {
            if {$value >= $latest - 0.05} {
                lappend near $iterm
            }
        }
        set after [tcl::mathfunc::max {*}[lmap iterm $near {late_arrival [sta_pin $iterm] $corner}]]
        set lowest [expr {$moved_floor ne "" && [llength $moved] ? [tcl::mathfunc::min {*}[lmap iterm $moved {slow_late_arrival [sta_pin $iterm]}]] : 1e9}]
        if {$after < $latest - 0.001 && $after >= $floor && ($moved_floor eq "" || $lowest >= $moved_floor)} {
            incr changed
        } elseif {[lindex $move 0] eq "size"} {
            $inst swapMaster $old
        } else {
            $input disconnect
            $input connect $old_net
        }
    }
    return $changed
}

# the slowest clock edge at the given register clock pins, over the corners
proc slowest_edge {iterms} {
    set slowest 0
    foreach iterm $iterms {
        set slowest [expr {max($slowest, [get_property [sta_pin $iterm] slew_max])}]
    }
    return $slowest
}

proc put_delay_buffer {inst {cell ""}} {
    if {$cell eq ""} {
        set cell $::env(CTS_PAD_CELL)
    }
    set input [clock_input $inst]
    set net [$input getNet]
    set name "$::pad_prefix[incr ::pad_count]"
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $name]
    set pad_net [odb::dbNet_create [block] "${name}_net"]
    $pad_net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pad_net
    $input connect $pad_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# whether any guarded port register comes later than its target at any corner
proc guard_late {guarded} {
    foreach pair $guarded {
        lassign $pair iterm targets
        dict for {corner target} $targets {
            if {[late_arrival [sta_pin $iterm] $corner] > $target} {
                return 1
            }
        }
    }
    return 0
}

# the port registers below a clock cell that a guard holds to its targets by corner
proc guarded_pins {regs} {
    set found {}
    foreach guard $::port_guard {
        lassign $guard pins target
        foreach iterm $regs {
            if {$iterm in $pins} {
                lappend found [list $iterm $target]
            }
        }
    }
    return $found
}

# The ways of delaying a clock cell: a size smaller, a buffer ahead, a buffer ahead with the cell a
# size larger.
proc delay_options {inst} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    set options {}
    if {$size > 0} {
        lappend options [list [lindex $sizes [expr {$size - 1}]] ""]
    }
    foreach cell [list $::env(CTS_PAD_CELL) {*}$::env(CTS_PAD_TRIAL_CELLS)] {
        lappend options [list "" $cell]
        if {$size >= 0 && $size < [llength $sizes] - 1} {
            lappend options [list [lindex $sizes [expr {$size + 1}]] $cell]
        }
    }
    return $options
}

proc apply_delay {inst option} {
    lassign $option master pad
    set old [$inst getMaster]
    if {$master ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    set buffer ""
    if {$pad ne ""} {
        set buffer [put_delay_buffer $inst $pad]
    }
    return [list $old $buffer]
}

proc undo_delay {inst undo} {
    lassign $undo old buffer
    if {$buffer ne ""} {
        take_out_buffer $buffer
        incr ::pad_count -1
    }
    $inst swapMaster $old
}

proc add_delays {spread} {
    set added 0
    for {set round 0} {$round < 12} {incr round} {
        balance_estimate
        register_arrivals
        lassign [spread_report "padding round $round"] earliest latest
        if {$latest - $earliest <= $spread} break
        set floor [expr {$latest - $spread}]
        # the highest clock cells whose registers come too early and can all take a delay buffer;
        # those above port registers are tried one by one and kept only where these stay in time
        set candidates {}
        set trials {}
        dict for {inst regs} $::cell_regs {
            if {[string match clk_trunk* [$inst getName]] || [clock_input $inst] eq "NULL" || [splits_early_leaves $inst $regs]} continue
            set arrivals [lmap iterm $regs {dict get $::reg_arrival $iterm}]
            if {[tcl::mathfunc::min {*}$arrivals] >= $floor} continue
            if {[tcl::mathfunc::max {*}$arrivals] + $::env(CTS_PAD_STEP) > $latest} continue
            set guarded [guarded_pins $regs]
            if {[llength $guarded]} {
                # tried only where the port registers below have room for the smallest delay
                set room 1
                foreach pair $guarded {
                    lassign $pair iterm targets
                    if {[dict get $::reg_arrival $iterm] + 0.2 * $::env(CTS_PAD_STEP) > [dict get $targets slow]} {
                        set room 0
                        break
                    }
                }
                if {$room} {
                    lappend trials [list $inst [llength $regs] $regs $guarded]
                }
            } else {
                lappend candidates [list $inst [llength $regs] $regs]
            }
        }
        set taken [dict create]
        set count 0
        foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
            lassign $candidate inst size regs
            set clash 0
            foreach iterm $regs {
                if {[dict exists $taken $iterm]} { set clash 1; break }
            }
            if {$clash} continue
            foreach iterm $regs { dict set taken $iterm 1 }
            put_delay_buffer $inst
            incr count
        }
        set tried 0
        foreach trial [lsort -integer -decreasing -index 1 $trials] {
            lassign $trial inst size regs guarded
            set clash 0
            foreach iterm $regs {
                if {[dict exists $taken $iterm]} { set clash 1; break }
            }
            if {$clash || [incr tried] > 40} continue
            # Each way of delaying the cell is tried: a smaller cell in its place, a buffer ahead
            # of it, or a buffer ahead of it with the cell a size larger, whose delays lie between
            # those of the buffers alone. The one that delays its registers most while the port
            # registers stay in time at every corner, the registers' clock edges within the slew
            # bound and the registers no later than the latest stays.
            set best ""
            set best_gain 0
            set before [tcl::mathfunc::min {*}[lmap iterm $regs {dict get $::reg_arrival $iterm}]]
            foreach option [delay_options $inst] {
                set undo [apply_delay $inst $option]
                balance_estimate
                set after [lmap iterm $regs {slow_late_arrival [sta_pin $iterm]}]
                set gain [expr {[tcl::mathfunc::min {*}$after] - $before}]
                if {$gain > $best_gain && [tcl::mathfunc::max {*}$after] <= $latest - 0.005
                    && ![guard_late $guarded] && [slowest_edge $regs] <= $::env(CTS_PAD_SLEW)} {
                    set best $option
                    set best_gain $gain
                }
                undo_delay $inst $undo
            }
            set late [expr {$best eq ""}]
            if {!$late} {
                apply_delay $inst $best
            }
            if {$late} continue
            foreach iterm $regs { dict set taken $iterm 1 }
            incr count
        }
        if {!$count} break
        incr added $count
        utl::report "clock balance padding round $round: $count delay buffers put in"
    }
    return $added
}

# Stream port registers keep their clock no later than the base's, because an output loses port
# slack one for one with its register's clock. Delay buffers above them are taken out, the slowest
# first, until they are in time; the padding that follows leaves them in time.
proc port_registers {term depth} {
    set found {}
    set net [$term getNet]
    if {$net eq "NULL" || $depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            # the register's data pin or output, not a scan neighbour's scan input
            if {[[$iterm getMTerm] getName] in {D Q}} {
                lappend found $inst
            }
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set other [$inst findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]]
            if {$other ne "NULL" && $other ne $iterm} {
                lappend found {*}[port_registers $other [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

# The stream port registers of each stream are brought no later than the latest of that stream in
# the table (port, corner, latest arrival), less the margin, and the padding is kept off them.
proc balance_ports {port_base margin register_spread} {
    set report {}
    set ::port_guard {}
    set targets {}
    set file [open $port_base]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line name corner latest
        dict set targets $name $corner [expr {$latest - $margin}]
    }
    close $file
    foreach stream {smp snd} {
        set clock_pins {}
        set aims {}
        dict for {name by_corner} $targets {
            if {![string match ${stream}_* $name]} continue
            set bterm [[block] findBTerm $name]
            if {$bterm eq "NULL"} {
                flow_fail "$port_base names port $name, which the block lacks"
            }
            foreach inst [port_registers $bterm 0] {
                lappend clock_pins [$inst findITerm CLK]
            }
            dict for {corner latest} $by_corner {
                dict set aims $corner [expr {[dict exists $aims $corner] ? min([dict get $aims $corner], $latest) : $latest}]
            }
        }
        set clock_pins [lsort -unique $clock_pins]
        if {![llength $clock_pins]} continue
        if {![dict exists $aims slow]} {
            flow_fail "$port_base gives no slow corner for stream $stream"
        }
        set target [dict get $aims slow]
        set taken 0
        for {set round 0} {$round < 12} {incr round} {
            balance_estimate
            register_arrivals
            set late [lmap iterm $clock_pins {dict get $::reg_arrival $iterm}]
            set latest [tcl::mathfunc::max {*}$late]
            if {$round == 0} {
                set before $latest
            }
            # the port register furthest over its stream's aim, at the corner where it is furthest
            set excess 0
            set worst ""
            dict for {corner aim} $aims {
                foreach iterm $clock_pins {
                    set over [expr {[late_arrival [sta_pin $iterm] $corner] - $aim}]
                    if {$over > $excess} {
                        set excess $over
                        set worst $iterm
                    }
                }
            }
            if {$worst eq ""} break
            # the slowest delay buffer above that register that leaves the port registers no
            # earlier than the spread below the latest register
            set floor [expr {$register_spread eq "" ? 0 : [tcl::mathfunc::max {*}[dict values $::reg_arrival]] - $register_spread}]
            set chosen ""
            set chosen_delay 0
            dict for {inst regs} $::cell_regs {
                if {$worst ni $regs || ![delay_buffer $inst] || [splits_early_leaves $inst $regs]} continue
                set delay [expr {[slow_late_arrival [sta_pin [$inst findITerm X]]] - [slow_late_arrival [sta_pin [$inst findITerm A]]]}]
                set lowest [tcl::mathfunc::min {*}[lmap iterm $regs {expr {$iterm in $clock_pins ? [dict get $::reg_arrival $iterm] : [continue]}}]]
                if {$lowest - $delay < $floor} continue
                if {$delay > $chosen_delay} {
                    set chosen $inst
                    set chosen_delay $delay
                }
            }
            if {$chosen eq ""} break
            take_out_buffer $chosen
            incr taken
        }
        # no earlier than the spread below the latest register, so that padding can stay off them
        set floor [expr {$register_spread eq "" ? 0 : [tcl::mathfunc::max {*}[dict values $::reg_arrival]] - $register_spread}]
        set resized [speed_up $clock_pins $target $floor $::env(CTS_SPEED_ROUNDS)]
        # then at each other corner where they are still late, against that corner's aim
        dict for {corner aim} $aims {
            if {$corner ne "slow"} {
                incr resized [speed_up $clock_pins $aim 0 $::env(CTS_SPEED_ROUNDS) "" $corner]
            }
        }
        balance_estimate
        register_arrivals
        set latest [tcl::mathfunc::max {*}[lmap iterm $clock_pins {dict get $::reg_arrival $iterm}]]
        set others {}
        dict for {corner aim} $aims {
            if {$corner eq "slow"} continue
            set at [tcl::mathfunc::max {*}[lmap iterm $clock_pins {late_arrival [sta_pin $iterm] $corner}]]
            lappend others [format "%s %.3f (aim %.3f)" $corner $at $aim]
        }
        lappend ::port_guard [list $clock_pins $aims]
        lappend report [format "stream %s: %d port registers, %d delay buffers taken out above them, %d made larger, latest %.3f ns at slow, was %.3f, aim %.3f; %s" \
            $stream [llength $clock_pins] $taken $resized $latest $before $target [join $others ", "]]
    }
    return $report
}
