source [file dirname [info script]]/setup.tcl

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        flow_fail "no net on port $name"
    }
    return [$bterm getNet]
}

proc is_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm RESET_B] ne "NULL"}]
}

# the flop's own output net, made where the logic reads only Q_N
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_q_[$inst getName]"]
        $q connect $net
    }
    return [$q getNet]
}

proc swap_flops {} {
    set scan_en [port_net scan_en]
    set flops {}
    foreach inst [[block] getInsts] {
        if {[dict exists $::scan_twin [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [[ord::get_db] findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create [block] $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_en
    }

    # every flop must now have a scan input
    foreach inst [[block] getInsts] {
        if {[is_flop $inst] && [[$inst getMaster] findMTerm SCD] eq "NULL"} {
            flow_fail "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    return [llength $flops]
}

# A flop whose data comes straight from the other clock, or from a tie cell (the first
# stage of a reset synchronizer), is a synchronizer's first stage.
proc is_first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        set name [$driver getName]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order: bands of the given height from south to north, west to east and back
proc serpentine {insts band} {
    set rows {}
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        foreach item $sorted {
            lappend order [lindex $item 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# equal shares of flops in stripes from west to east
proc stripes {insts count} {
    set sorted [lsort -integer -index 0 [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]]
    set groups {}
    set total [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend groups [lmap item [lrange $sorted $first $last] {lindex $item 1}]
    }
    return $groups
}

# The gate in front of scan_out[i] reads scan_in[i]; the chain's last flop takes that place.
proc scan_out_pin {index} {
    set in_net [port_net "scan_in\[$index\]"]
    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq $in_net} {
                return $input
            }
        }
    }
    flow_fail "no gate between scan_in\[$index\] and scan_out\[$index\]"
}

proc stitch_chain {index chain} {
    set scan_in [port_net "scan_in\[$index\]"]
    set gate_pin [scan_out_pin $index]
    set previous $scan_in
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst]
    }
    $gate_pin disconnect
    $gate_pin connect $previous
}

proc chain_length_um {chain} {
    set length 0
    set previous ""
    foreach inst $chain {
        lassign [centre $inst] x y
        if {$previous ne ""} {
            lassign $previous px py
            set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
    return [microns $length]
}

proc stitch {} {
    set chains_core 7
    set domain_of {}
    set domains {}
    foreach clock {clk apb_pclk} {
        set members {}
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {![is_flop $inst]} continue
            if {[dict exists $domain_of [$inst getName]]} {
                flow_fail "[$inst getName] is clocked by both clocks"
            }
            dict set domain_of [$inst getName] $clock
            lappend members $inst
        }
        dict set domains $clock $members
    }
    foreach inst [[block] getInsts] {
        if {[is_flop $inst] && ![dict exists $domain_of [$inst getName]]} {
            flow_fail "[$inst getName] is clocked by neither clk nor apb_pclk"
        }
    }

    set groups [stripes [dict get $domains clk] $chains_core]
    lappend groups [dict get $domains apb_pclk]
    set band [dbu 20]
    set report [open $::reports/scan.rpt w]
    puts $report [format "%-6s %-9s %6s %10s  %s" chain clock flops length_um "first ... last"]
    set index 0
    foreach group $groups {
        set chain [serpentine $group $band]

        # never end on a synchronizer's first stage: the nearest other flop takes its place
        set last [expr {[llength $chain] - 1}]
        for {set i $last} {$i >= 0 && [is_first_stage [lindex $chain $i] $domain_of]} {incr i -1} {}
        if {$i < 0} {
            flow_fail "chain $index holds only synchronizer first stages"
        }
        if {$i != $last} {
            set moved [lindex $chain $i]
            set chain [concat [lreplace $chain $i $i] [list $moved]]
        }

        stitch_chain $index $chain
        set clock [expr {$index < $chains_core ? "clk" : "apb_pclk"}]
        puts $report [format "%-6d %-9s %6d %10.0f  %s ... %s" $index $clock [llength $chain] \
            [chain_length_um $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $report
}

if {$::env(FLOW_STAGE) eq "scan"} {
    load_stage 2_floorplan
    set swapped [swap_flops]
    puts "scan flops: $swapped swapped"
    save_stage 3_scan
} else {
    load_stage 5_spares
    stitch
    check_constrained
    save_stage 6_stitch
}
