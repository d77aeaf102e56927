source [file dirname [info script]]/setup.tcl

proc is_fill {master} {
    return [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]
}

# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en get theirs here
proc buffer_input_by_hand {name cell} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] "input_buffer_$name"]
    set inner [odb::dbNet_create [block] "${name}_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set core [[block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# buffer_ports also passes over outputs that case analysis holds constant, such as scan_out
proc buffer_output_by_hand {name cell} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 1} {
        return
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] "output_buffer_[string map {[ _ ] {}} $name]"]
    set inner [odb::dbNet_create [block] "[string map {[ _ ] {}} $name]_unbuffered"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set core [[block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Flops wired straight to a macro's pins (read capture, write and address registers) are
# set into the channel of that macro's face-to-face pair, beside the pins, and held there
# while the rest is placed around them.
proc channel_flops {} {
    set halo [dbu $::env(FLOOR_HALO)]
    set row [dbu 3.78]
    set macros [macro_insts]
    set channel_of {}
    foreach south $macros {
        if {[$south getOrient] ne "MX"} continue
        set box [$south getBBox]
        set partner ""
        foreach north $macros {
            set other [$north getBBox]
            if {[$north getOrient] eq "R0" && [$other xMin] == [$box xMin] && [$other yMin] > [$box yMax]
                && ($partner eq "" || [$other yMin] < [[$partner getBBox] yMin])} {
                set partner $north
            }
        }
        if {$partner ne ""} {
            set y0 [expr {[$box yMax] + $halo}]
            set y1 [expr {[[$partner getBBox] yMin] - $halo - $row}]
            dict set channel_of [$south getName] [list $south $y0 [$box xMin] [$box xMax]]
            dict set channel_of [$partner getName] [list $south $y1 [$box xMin] [$box xMax]]
        }
    }

    # each flop goes beside the mean of the pins it serves, on the row next to their macro
    set targets {}
    dict for {name channel} $channel_of {
        lassign $channel key y x0 x1
        set macro [[block] findInst $name]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] found x
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $macro || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
                set pin [[$other getMTerm] getName]
                if {($pin eq "D" && [$iterm isOutputSignal]) || ($pin eq "Q" && [$iterm isInputSignal])} {
                    dict lappend targets [$inst getName] [list [$key getName] $x $y]
                }
            }
        }
    }
    set held {}
    dict for {name places} $targets {
        if {[llength [lsort -unique [lmap place $places {lindex $place 0}]]] != 1} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
        set inst [[block] findInst $name]
        $inst setLocation $x [lindex $places 0 2]
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    utl::report "channel flops: [llength $held] held beside their macros"
    return $held
}

# A level may keep other logic out of the face-to-face channels during global placement, with a
# soft blockage over each, so that only the flops held beside the pins stand there; logic placed
# in a channel reaches the rest of its unit only round the macros.
proc channel_blockages {} {
    set halo [dbu $::env(FLOOR_HALO)]
    set blockages {}
    foreach south [macro_insts] {
        if {[$south getOrient] ne "MX"} continue
        set box [$south getBBox]
        set partner ""
        foreach north [macro_insts] {
            set other [$north getBBox]
            if {[$north getOrient] eq "R0" && [$other xMin] == [$box xMin] && [$other yMin] > [$box yMax]
                && ($partner eq "" || [$other yMin] < [[$partner getBBox] yMin])} {
                set partner $north
            }
        }
        if {$partner eq ""} continue
        set blockage [odb::dbBlockage_create [block] [$box xMin] [expr {[$box yMax] + $halo}] \
            [$box xMax] [expr {[[$partner getBBox] yMin] - $halo}]]
        $blockage setSoft
        lappend blockages $blockage
    }
    utl::report "channel blockages: [llength $blockages] during global placement"
    return $blockages
}

proc cell_counts {} {
    set placed 0
    set buffers 0
    set area 0.0
    set macro_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
            continue
        }
        if {[is_fill $master]} continue
        incr placed
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            incr buffers
        }
        set area [expr {$area + $size}]
    }
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    return [list $placed $buffers $area $macro_area $core_area]
}

proc write_placement_report {stage} {
    lassign [cell_counts] placed buffers area macro_area core_area
    set report [open $::reports/$stage.rpt w]
    puts $report "placed cells        $placed"
    puts $report "  buffers, inverters $buffers"
    puts $report "  others            [expr {$placed - $buffers}]"
    puts $report "cell area           [format %.0f $area] um2"
    puts $report "macro area          [format %.0f $macro_area] um2"
    puts $report "core area           [format %.0f $core_area] um2"
    puts $report "utilization         [format %.2f [expr {100 * ($area + $macro_area) / $core_area}]] %"
    puts $report "setup wns           [format %.3f [worst_slack -max]] ns"
    puts $report "setup tns           [format %.3f [total_negative_slack -max]] ns"
    close $report
}

proc write_path_report {stage} {
    sta::redirect_file_begin $::reports/${stage}_paths.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay max -group_path_count 30 -format end -digits 3

    # the unwrapper's reference register closes its loop in one cycle
    set loop [get_cells -quiet u_unwrap.reference*]
    if {[llength $loop]} {
        utl::report "\nunwrapper loop"
        report_checks -path_delay max -to [get_pins -of_objects $loop -filter "direction == input"] -format full -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

switch $::env(FLOW_STAGE) {
    global {
        load_stage 4_power
        set held [channel_flops]
        set blockages {}
        if {[info exists ::env(PLACE_CHANNEL_BLOCKAGES)] && $::env(PLACE_CHANNEL_BLOCKAGES) ne ""} {
            set blockages [channel_blockages]
        }
        global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        estimate_parasitics -placement
        write_placement_report global
        save_stage 5_global
    }
    repair {
        load_stage 6_stitch
        estimate_parasitics -placement
        buffer_ports -inputs -outputs
        buffer_input_by_hand test_mode sg13g2_buf_4
        buffer_input_by_hand scan_en sg13g2_buf_4
        foreach bterm [[block] getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                buffer_output_by_hand [$bterm getName] sg13g2_buf_2
            }
        }
        repair_design

        # The unwrapper loop keeps 1.5 ns of setup slack for a later change, so repair aims at that
        # there. The extra uncertainty lives only in this session, never in the constraints.
        set loop [get_cells -quiet u_unwrap.reference*]
        if {[llength $loop]} {
            set_clock_uncertainty -setup [expr {0.25 + $::env(PLACE_LOOP_SLACK)}] [get_pins -of_objects $loop -filter "is_register_clock == 1"]
        }
        repair_timing -setup -setup_margin 0.0 -repair_tns 100
        global_connect
        write_placement_report repair
        save_stage 7_repair
    }
    detail {
        load_stage 7_repair
        detailed_placement
        optimize_mirroring
        check_placement -verbose
        check_macros $::env(FLOOR_HALO)
        check_supplies
        estimate_parasitics -placement
        check_constrained
        write_placement_report place
        write_path_report place
        save_stage 8_place
    }
}
