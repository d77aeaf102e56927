source [file dirname [info script]]/setup.tcl

# From the clock tree on, every stage times the slow, typical and fast corners in one session,
# so that the tree is balanced and hold is repaired at all three at once.
set corners {slow typ fast}

proc read_corner_libraries {} {
    define_corners {*}$::corners
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_CELL_LEFS) {
        read_lef $lef
    }
    foreach corner $::corners {
        foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
}

# Port budgets count from the mean arrival of the built tree, so behind a tree the constraints are
# read once the wires are estimated.
proc load_corner_stage {name tree_built} {
    read_corner_libraries
    read_db $::results/$name.odb
    set_wire_estimates
    set_flow_cells
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    source_hooks
    set ::clock_tree_built $tree_built
    if {$tree_built} {
        estimate_parasitics -placement
    }
    read_constraints
}

# An input port that drives nothing (apb_paddr[1:0] under word addressing) shows as an unconstrained
# endpoint once its delay has a reference pin, so those ports are left out of the check.
proc check_constrained_tree {} {
    sta::redirect_string_begin
    check_setup -verbose
    set log [sta::redirect_string_end]
    set faults {}
    set unloaded 0
    foreach line [split $log \n] {
        set name [string trim $line]
        set bterm [expr {$name eq "" ? "NULL" : [[block] findBTerm $name]}]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            incr unloaded
            continue
        }
        if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
        if {$name ne ""} {
            lappend faults $line
        }
    }
    if {[llength $faults]} {
        puts $log
        flow_fail "timing setup is not clean"
    }
    utl::report "constraints: clean, $unloaded unloaded input ports left out"
}

# signal and clock nets with a wire above the given routing level
proc nets_above {level} {
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
            if {[$layer getRoutingLevel] > $level} {
                lappend found [$net getName]
                break
            }
        }
    }
    return $found
}

proc srams {} {
    return [lmap inst [macro_insts] {$inst getName}]
}

proc sram_clock_pins {} {
    set pins {}
    foreach name [srams] {
        foreach pin {A_CLK B_CLK} {
            set found [get_pins -quiet $name/$pin]
            if {[llength $found]} {
                lappend pins {*}$found
            }
        }
    }
    return $pins
}

# Repair aims past the limits where the design asks for it. The extra uncertainty lives only in
# this session, never in the constraints.
proc set_repair_margins {} {
    set loop [get_cells -quiet u_unwrap.reference*]
    if {[llength $loop]} {
        set_clock_uncertainty -setup [expr {0.25 + $::env(PLACE_LOOP_SLACK)}] [get_pins -of_objects $loop -filter "is_register_clock == 1"]
    }
    set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] [sram_clock_pins]
}

proc clear_repair_margins {} {
    set loop [get_cells -quiet u_unwrap.reference*]
    if {[llength $loop]} {
        unset_clock_uncertainty -setup [get_pins -of_objects $loop -filter "is_register_clock == 1"]
    }
    unset_clock_uncertainty -hold [sram_clock_pins]
}

# cells on the paths from the stream inputs and to the stream outputs, registers included
proc stream_port_cells {} {
    set found [dict create]
    set forward {}
    set backward {}
    foreach bterm [[block] getBTerms] {
        if {![regexp {^(smp|snd)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward [$bterm getNet]
        } else {
            lappend backward [$bterm getNet]
        }
    }
    while {[llength $forward]} {
        set forward [lassign $forward net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $found $inst] || [[$inst getMaster] isBlock]} continue
            dict set found $inst 1
            if {[$inst findITerm CLK] ne "NULL"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }
    while {[llength $backward]} {
        set backward [lassign $backward net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $found $inst] || [[$inst getMaster] isBlock]} continue
        dict set found $inst 1
        if {[$inst findITerm CLK] ne "NULL"} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend backward [$input getNet]
            }
        }
    }
    return [get_cells [lmap inst [dict keys $found] {string map {[ \\[ ] \\]} [$inst getName]}]]
}

proc write_cell_report {stage} {
    set placed 0
    set buffers 0
    set clock_cells 0
    set fill 0
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
            incr fill
            continue
        }
        incr placed
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match clkbuf_* [$inst getName]]} {
            incr clock_cells
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            incr buffers
        }
    }
    set core [[block] getCoreArea]
    set report [open $::reports/$stage.rpt w]
    puts $report "placed cells        $placed"
    puts $report "  clock tree        $clock_cells"
    puts $report "  other buffers     $buffers"
    puts $report "fill cells          $fill"
    puts $report "cell area           [format %.0f $area] um2"
    puts $report "core area           [format %.0f [expr {[microns [$core dx]] * [microns [$core dy]]}]] um2"
    close $report
}

proc write_timing_report {stage} {
    set report [open $::reports/${stage}_timing.rpt w]
    puts $report [format "%-8s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
    foreach corner $::corners {
        puts $report [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    close $report
}

proc write_paths {stage} {
    sta::redirect_file_begin $::reports/${stage}_paths.rpt
    report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3
    report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 3

    # the unwrapper's reference register closes its loop in one cycle
    set loop [get_cells -quiet u_unwrap.reference*]
    if {[llength $loop]} {
        utl::report "\nunwrapper loop"
        report_checks -path_delay max -scenes slow -to [get_pins -of_objects $loop -filter "direction == input"] -format end -digits 3
    }
    utl::report "\nhold into the SRAMs"
    set inputs [get_pins -of_objects [get_cells [srams]] -filter "direction == input"]
    foreach corner $::corners {
        report_checks -path_delay min -scenes $corner -to $inputs -format end -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}
