set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

set_thread_count $::env(PNR_THREADS)

proc flow_fail {message} {
    puts stderr "FLOW ERROR: $message"
    exit 1
}

# every flop of the netlist and the scan flop that replaces it
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc read_libraries {} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(FLOW_LIBS_SLOW) {
        read_liberty $lib
    }
}

# A constraint that matches nothing is only a warning to the timer, so the warnings are
# caught and turned into a failure.
proc read_constraints {} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $::env(FLOW_SDC)} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        flow_fail "constraints $::env(FLOW_SDC): $message"
    }
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing|no objects).*$} $log]
    if {[llength $unmatched]} {
        flow_fail "constraints that match nothing:\n[join $unmatched \n]"
    }
}

# wire estimates: the kit's extraction rules at half-populated neighbours, vias included
proc set_wire_estimates {} {
    set_wire_rc -signal -resistance 1.0e-3 -capacitance 1.7e-4
    set_wire_rc -clock -resistance 1.0e-3 -capacitance 1.5e-4
}

proc set_flow_cells {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
}

proc source_hooks {} {
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        source $::env(FLOW_HOOKS)
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::results/$name.odb
    read_constraints
    set_wire_estimates
    set_flow_cells
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    source_hooks
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDefUnits]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDefUnits])}]
}

proc macro_insts {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# macros inside the core, on the manufacturing grid, apart by at least two halos
proc check_macros {halo} {
    set core [[block] getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set gap [dbu [expr {2 * $halo}]]
    set macros [macro_insts]
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
            set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
            if {max($dx, $dy) < $gap} {
                lappend faults "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than two halos"
            }
        }
    }
    if {[llength $faults]} {
        flow_fail "illegal macro placement:\n[join $faults \n]"
    }
}

# every supply pin on a net, and every supply net whole
proc check_supplies {} {
    set open {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        flow_fail "[llength $open] unconnected supply pins, such as [lrange $open 0 9]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            flow_fail "supply net $net: $message"
        }
    }
}

# every endpoint timed, every input with a delay, every register clocked
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose
    set log [sta::redirect_string_end]
    if {[string trim $log] ne ""} {
        puts $log
        flow_fail "timing setup is not clean"
    }
}
