set ::balance_estimate -placement

# inside an incremental global route, a net that an edit touched keeps its old route until the
# router takes it up again, so each estimate ends the incremental route and starts it afresh.
proc balance_estimate {} {
    if {$::balance_estimate eq "-global_routing"} {
        global_route -end_incremental
        global_route -start_incremental
    }
    estimate_parasitics $::balance_estimate
}

# arrivals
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

# register clock pins with their arrivals, and the registers below each clock cell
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

# registers that capture the read macros' data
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

# the cells above the read macros' early leaves are left alone, so that no change moves the
# capture registers against those leaves.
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

# a buffer of the tree builder that only delays the next clock cell
proc delay_buffer {inst} {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match clk_trunk* [$inst getName]]} {
        return 0
    }
    set out [[$inst findITerm X] getNet]
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        return 0
    }
    set next [[[lindex $loads 0] getInst] getMaster]
    if {![regexp {^sg13g2_(buf_|s?lgcp_)} [$next getName]]} {
        return 0
    }
    return [expr {[net_span $out] <= $::env(CTS_DELAY_REACH)}]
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

# one change a round on the latest pin's branch, a buffer a size larger or a clock cell hung one
# level higher, kept only where the pins within 50 ps of the latest come earlier.
proc speed_up {pins target rounds {corner slow}} {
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
        # the fanout limit of eight also binds the net that a cell is hung on
        set move ""
        set net [$worst getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[string match clk_trunk* [$inst getName]]} break
            set input [clock_input $inst]
            if {[splits_early_leaves $inst [dict get $::cell_regs $inst]]} {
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
        if {$after < $latest - 0.001} {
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

# stream port registers keep their clock no later than the base's, because an output loses port
# slack one for one with its register's clock.
proc port_registers {term depth} {
    set found {}
    set net [$term getNet]
    if {$net eq "NULL" || $depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            # not a scan neighbour's scan input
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

# each stream against the latest arrival of its ports in the table (port, corner, arrival)
proc balance_ports {port_base margin} {
    set report {}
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
            # the register furthest over its aim, at any corner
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
            # the slowest delay buffer above it
            set chosen ""
            set chosen_delay 0
            dict for {inst regs} $::cell_regs {
                if {$worst ni $regs || ![delay_buffer $inst] || [splits_early_leaves $inst $regs]} continue
                set delay [expr {[slow_late_arrival [sta_pin [$inst findITerm X]]] - [slow_late_arrival [sta_pin [$inst findITerm A]]]}]
                if {$delay > $chosen_delay} {
                    set chosen $inst
                    set chosen_delay $delay
                }
            }
            if {$chosen eq ""} break
            take_out_buffer $chosen
            incr taken
        }
        set resized [speed_up $clock_pins $target $::env(CTS_SPEED_ROUNDS)]
        dict for {corner aim} $aims {
            if {$corner ne "slow"} {
                incr resized [speed_up $clock_pins $aim $::env(CTS_SPEED_ROUNDS) $corner]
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
        lappend report [format "stream %s: %d port registers, %d delay buffers taken out above them, %d made larger, latest %.3f ns at slow, was %.3f, aim %.3f; %s" \
            $stream [llength $clock_pins] $taken $resized $latest $before $target [join $others ", "]]
    }
    return $report
}
