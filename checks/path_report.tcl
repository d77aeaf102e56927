set script [file normalize [info script]]
set constraints [file normalize [file join [file dirname $script] .. constraints]]
set kinds {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set modes {func capture shift}

proc fail {message} {
    puts stderr "path_report: FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
}

foreach name {PATH_NETLIST PATH_SPEF_DIR PATH_REPORT FLOW_TOP FLOW_LIBS_SLOW FLOW_LIBS_FAST} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set netlist $::env(PATH_NETLIST)
set spef_dir $::env(PATH_SPEF_DIR)
set report $::env(PATH_REPORT)
set parts [file rootname $report].parts

# the corner is named after the cell library, as the SPEF files are
proc corner_of {side} {
    foreach lib $::env(FLOW_LIBS_[string toupper $side]) {
        if {[regexp {sg13g2_stdcell_(\w+)\.lib$} $lib -> name]} {
            return $name
        }
    }
    fail "no standard-cell Liberty in FLOW_LIBS_[string toupper $side]"
}

proc spef_of {side} {
    return [file join $::spef_dir [corner_of $side].spef]
}

# a level's own constraints for a mode, where it has them
proc sdc_of {mode} {
    set name PATH_SDC_[string toupper $mode]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return [file join $::constraints $mode.sdc]
}

proc name {object} {
    return [get_full_name $object]
}

proc ns {seconds} {
    return [format %.2f [expr {$seconds * 1e9}]]
}

# paths of one mode at one corner, in a run of their own
if {[info exists ::env(PATH_JOB)]} {
    lassign $::env(PATH_JOB) mode side
    set corner [corner_of $side]
    set rows {}
    set details {}
    set path_side [expr {$side eq "slow" ? "max" : "min"}]

    foreach lib $::env(FLOW_LIBS_[string toupper $side]) {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $::env(FLOW_TOP)
    read_spef [spef_of $side]

    set ::clock_tree_built 1
    sta::redirect_string_begin
    set failed [catch {source [sdc_of $mode]} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        fail "[sdc_of $mode]: $message"
    }
    set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $log]
    if {[llength $unmatched]} {
        fail "[sdc_of $mode]: [join $unmatched {; }]"
    }

    foreach clock [all_clocks] {
        if {![llength [find_timing_paths -path_delay $path_side -path_group [name $clock]]]} {
            fail "$mode at $corner: path group [name $clock] has no $path_side path"
        }
    }

    proc launch_pin {end} {
        set pins [[$end path] pins]
        set next [lindex $pins [lsearch -exact $pins [get_property $end startpoint]]+1]
        if {$next ne "" && [get_property $next is_register_clock]} {
            return $next
        }
        return ""
    }

    proc master_of {pin} {
        if {[get_property $pin is_port]} {
            return ""
        }
        return [get_property [get_property $pin instance] ref_name]
    }

    proc unit_of {pin} {
        set text [name $pin]
        if {[get_property $pin is_port]} {
            return $text
        }
        return [lindex [split $text ./] 0]
    }

    # the largest share of the path: a macro's access, a port delay or the logic between
    proc limit_of {end} {
        global kinds path_side
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        set points [get_property $end points]
        set clock_pin [launch_pin $end]
        set first [get_property [lindex $points 0] arrival]
        set launch 0.0
        if {$clock_pin ne ""} {
            set launch [get_property $clock_pin arrival_${path_side}_rise]
        }
        set cells 0
        set cell_delay 0.0
        set previous $first
        foreach point [lrange $points 1 end] {
            set arrival [get_property $point arrival]
            if {[get_property [get_property $point pin] direction] eq "output" && ![get_property [get_property $point pin] is_port]} {
                incr cells
                set cell_delay [expr {$cell_delay + $arrival - $previous}]
            }
            set previous $arrival
        }
        set skew [expr {[$end target_clk_delay] * 1e9 - $launch}]
        set parts {}
        if {[master_of $start] in $kinds} {
            lappend parts "[master_of $start] read access [format %.2f [expr {$first - $launch}]] ns"
        } elseif {[get_property $start is_port]} {
            lappend parts "input arrival [format %.2f $first] ns"
        }
        set check [expr {$path_side eq "max" ? "setup" : "hold"}]
        if {[master_of $stop] in $kinds} {
            lappend parts "[master_of $stop] $check [ns [$end margin]] ns"
        } elseif {[get_property $stop is_port]} {
            lappend parts "output budget [ns [$end margin]] ns"
        } elseif {$path_side eq "min"} {
            lappend parts "[lindex [split [name $stop] /] end] hold [ns [$end margin]] ns"
        }
        if {$cells} {
            lappend parts "$cells [expr {$cells == 1 ? "cell" : "cells"}] [format %.2f $cell_delay] ns, [unit_of $start] to [unit_of $stop]"
        } else {
            lappend parts "no logic, [unit_of $start] to [unit_of $stop]"
        }
        if {[$end is_path_delay]} {
            lappend parts "max delay [ns [$end data_required_time]] ns"
        }
        if {($path_side eq "max" && $skew < -0.1) || ($path_side eq "min" && $skew > 0.1)} {
            lappend parts "clock skew [format %+.2f $skew] ns"
        }
        return [join $parts {; }]
    }

    # the first count paths of a query into the summary, and each in full
    proc query {title count least args} {
        global mode corner path_side rows details
        set ends [find_timing_paths -path_delay $path_side -sort_by_slack {*}$args]
        if {![llength $ends]} {
            fail "$title ($mode at $corner) finds no path"
        }
        foreach end [lrange $ends 0 [expr {$count - 1}]] {
            set start [get_property $end startpoint]
            set stop [get_property $end endpoint]
            set slack [get_property $end slack]
            set status [expr {$slack >= $least ? "met" : ($least > 0 ? "below $least" : "VIOLATED")}]
            lappend rows [list $title $mode $corner [name $start] [name $stop] [format %.4f $slack] $status [limit_of $end]]

            set clock_pin [launch_pin $end]
            set from [expr {$clock_pin eq "" ? $start : $clock_pin}]
            set through [expr {$clock_pin eq "" ? {} : [list -through $start]}]
            with_output_to_variable text {
                report_checks -path_delay $path_side -from $from {*}$through -to $stop \
                    -format full_clock_expanded -fields {fanout cap slew} -digits 4
            }
            append details "=== $title, $mode at $corner\n$text\n"
        }
    }

    if {$side eq "slow"} {
        if {$mode eq "func"} {
            query "worst setup" 5 0 -group_path_count 5
        } else {
            query "worst setup" 1 0
        }
    } else {
        query "worst hold" 1 0
    }

    if {$mode eq "func"} {
        foreach kind $kinds {
            set macros [get_cells -filter "ref_name == $kind" *]
            if {![llength $macros]} {
                fail "no instance of $kind"
            }
            set inputs [lmap pin [get_pins -of_objects $macros -filter "direction == input"] {
                if {[get_property $pin is_register_clock]} continue
                set pin
            }]
            set outputs [get_pins -of_objects $macros -filter "direction == output"]
            if {$side eq "slow"} {
                query "into $kind" 1 0 -to $inputs
                query "out of $kind" 1 0 -through $outputs
            } else {
                query "hold into $kind" 1 0 -to $inputs
            }
        }
    }

    if {$mode eq "func" && $side eq "slow"} {
        foreach {title ports way budget} [list \
            "sample inputs smp_*" $sample_in -from $sample_budget \
            "sample output smp_ready" $sample_out -to $sample_budget \
            "sounding outputs snd_*" $sounding_out -to $sounding_budget \
            "sounding input snd_ready" $sounding_in -from $sounding_budget \
            "APB inputs" $apb_in -from $apb_budget \
            "APB outputs" $apb_out -to $apb_budget] {
            if {![llength $ports]} {
                fail "port group $title is empty"
            }
            query "$title, budget $budget ns" 1 0 $way $ports
        }

        set reference [get_cells u_unwrap.reference*]
        set pass [get_cells u_coherence.ch_pass*]
        if {![llength $reference] || ![llength $pass]} {
            fail "unwrapper loop registers u_unwrap.reference* or u_coherence.ch_pass not found"
        }
        query "unwrapper loop reference to reference" 1 1.5 -from $reference -to $reference
        query "unwrapper loop ch_pass to reference" 1 1.5 -from $pass -to $reference
        # the respin's hysteresis flop, named by the caller, which feeds the loop's pass select
        if {[info exists ::env(PATH_LOOP_FLOP)] && $::env(PATH_LOOP_FLOP) ne ""} {
            set hold_flop [get_cells $::env(PATH_LOOP_FLOP)]
            if {![llength $hold_flop]} {
                fail "loop flop $::env(PATH_LOOP_FLOP) not found"
            }
            query "unwrapper loop hold flop to reference" 1 1.5 -from $hold_flop -to $reference
            query "unwrapper loop hold flop to itself" 1 1.5 -from $hold_flop -to $hold_flop
        }
    }

    # nets named by the caller, through their drivers; a net with no timed path in a mode is listed so
    if {$mode eq "func" && [info exists ::env(PATH_NETS)] && [string trim $::env(PATH_NETS)] ne ""} {
        foreach net_name [split [string trim $::env(PATH_NETS)]] {
            if {$net_name eq ""} continue
            set net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $net_name]]
            if {![llength $net]} {
                fail "net $net_name not found"
            }
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {![llength $drivers]} {
                fail "net $net_name has no driving pin"
            }
            set title "net $net_name"
            if {[llength [find_timing_paths -path_delay $path_side -through $drivers]]} {
                query $title 1 0 -through $drivers
            } else {
                lappend rows [list $title $mode $corner [name [lindex $drivers 0]] - - "no timed path" "constant or unclocked in $mode"]
            }
        }
    }

    lassign $::env(PATH_JOB_FILES) rows_file details_file
    set out [open $rows_file w]
    foreach row $rows {
        puts $out $row
    }
    close $out
    set out [open $details_file w]
    puts -nonewline $out $details
    close $out
    puts "reference pins [name [lindex $core_clock end]] [name [lindex $apb_clock end]]"
    exit 0
}

# inputs
need_file $netlist
foreach side {slow fast} {
    foreach lib $::env(FLOW_LIBS_[string toupper $side]) {
        need_file $lib
    }
    need_file [spef_of $side]
}
foreach mode $modes {
    need_file [sdc_of $mode]
}
file mkdir [file dirname $report] $parts

# The timer holds one corner and one mode, as in sign-off, so every pair is timed in a fresh
# process of the same tool. Setup is taken at slow and hold at fast.
set rows {}
set details {}
set references {}
foreach mode $modes {
    foreach side {slow fast} {
        set job ${mode}_$side
        set ::env(PATH_JOB) [list $mode $side]
        set ::env(PATH_JOB_FILES) [list $parts/$job.rows $parts/$job.rpt]
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads [sta::thread_count] -exit $script >& $parts/$job.log}]} {
            set log [open $parts/$job.log]
            set lines [split [string trim [read $log]] \n]
            close $log
            fail "$mode at [corner_of $side] failed: [join [lrange $lines end-5 end] { | }]"
        }
        set in [open $parts/$job.rows]
        lappend rows {*}[split [string trim [read $in]] \n]
        close $in
        set in [open $parts/$job.rpt]
        append details [read $in]
        close $in
        set in [open $parts/$job.log]
        if {[regexp -line {^reference pins (\S+) (\S+)$} [read $in] -> core apb]} {
            lappend references "$mode at [corner_of $side]: clk $core, apb_pclk $apb"
        }
        close $in
    }
}
unset ::env(PATH_JOB) ::env(PATH_JOB_FILES)

# summary table
set heading {path mode corner start end slack check {limited by}}
set widths {}
for {set index 0} {$index < [llength $heading] - 1} {incr index} {
    set width [string length [lindex $heading $index]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
}
proc line {fields widths} {
    set text ""
    foreach field [lrange $fields 0 end-1] width $widths {
        append text [format "%-*s  " $width $field]
    }
    return "$text[lindex $fields end]"
}

set out [open $report w]
puts $out "Path report of $netlist"
puts $out ""
puts $out "parasitics: $spef_dir ([corner_of slow].spef, [corner_of fast].spef)"
puts $out "setup at [corner_of slow]: $::env(FLOW_LIBS_SLOW)"
puts $out "hold at [corner_of fast]: $::env(FLOW_LIBS_FAST)"
puts $out "constraints: [join [lmap mode $modes {sdc_of $mode}] {, }], propagated clocks"
puts $out "port delays referenced to:"
foreach reference $references {
    puts $out "  $reference"
}
puts $out ""
puts $out [line $heading $widths]
puts $out [line [lmap width [concat $widths 10] {string repeat - $width}] $widths]
foreach row $rows {
    puts $out [line $row $widths]
}
puts $out ""
puts -nonewline $out $details
close $out
puts "path report: [llength $rows] paths in $report"

# the unwrapper loop's reserve, where the caller sets one
if {[info exists ::env(PATH_LOOP_MIN)] && $::env(PATH_LOOP_MIN) ne ""} {
    set loops [lsearch -all -inline -index 0 -glob $rows "unwrapper loop*"]
    if {![llength $loops]} {
        fail "no unwrapper loop path in the report"
    }
    foreach row $loops {
        if {[lindex $row 5] < $::env(PATH_LOOP_MIN)} {
            fail "[lindex $row 0]: slack [lindex $row 5] ns, under $::env(PATH_LOOP_MIN)"
        }
    }
    puts "path report: [llength $loops] unwrapper loop paths at least $::env(PATH_LOOP_MIN) ns"
}
