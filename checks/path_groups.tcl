set script [file normalize [info script]]
set kinds {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set short_kind {RM_IHPSG13_2P_512x32_c2_bm_bist "2P 512x32" RM_IHPSG13_2P_256x32_c2_bm_bist "2P 256x32" RM_IHPSG13_1P_256x32_c2_bm_bist "1P 256x32"}

proc fail {message} {
    puts stderr "path_groups: FAIL: $message"
    exit 1
}

foreach name {GROUPS_NETLIST GROUPS_SPEF_DIR GROUPS_SDC GROUPS_REPORT FLOW_TOP FLOW_LIBS_SLOW FLOW_LIBS_TYP FLOW_LIBS_FAST} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set netlist $::env(GROUPS_NETLIST)
set spef_dir $::env(GROUPS_SPEF_DIR)
set report $::env(GROUPS_REPORT)
set parts [file rootname $report].parts
set modes {}
foreach entry $::env(GROUPS_SDC) {
    if {![regexp {^(\w+)=(\S+)$} $entry -> mode sdc]} {
        fail "GROUPS_SDC entry $entry is not MODE=FILE"
    }
    dict set modes $mode $sdc
}

proc corner_of {side} {
    foreach lib $::env(FLOW_LIBS_[string toupper $side]) {
        if {[regexp {sg13g2_stdcell_(\w+)\.lib$} $lib -> name]} {
            return $name
        }
    }
    fail "no standard-cell Liberty in FLOW_LIBS_[string toupper $side]"
}

# one mode at one corner, setup and hold, in a process of its own
if {[info exists ::env(GROUPS_JOB)]} {
    lassign $::env(GROUPS_JOB) mode side
    foreach lib $::env(FLOW_LIBS_[string toupper $side]) {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $::env(FLOW_TOP)
    read_spef [file join $spef_dir [corner_of $side].spef]
    set ::clock_tree_built 1
    sta::redirect_string_begin
    set failed [catch {source [dict get $modes $mode]} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        fail "[dict get $modes $mode]: $message"
    }
    set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $log]
    if {[llength $unmatched]} {
        fail "[dict get $modes $mode]: [join $unmatched {; }]"
    }

    # a register by its name without bit and cell suffix; a CORDIC register by its stage
    proc side_of {pin way} {
        global kinds short_kind
        if {[get_property $pin is_port]} {
            set name [regsub {\[\d+\]$} [get_full_name $pin] {}]
            return "port $name"
        }
        set inst [get_property $pin instance]
        set master [get_property $inst ref_name]
        set inst_name [get_full_name $inst]
        set pin_name [get_property $pin lib_pin_name]
        if {$master in $kinds} {
            if {$way eq "from"} {
                return "[dict get $short_kind $master] read"
            }
            return "[dict get $short_kind $master] [regsub {_?\d+$} [regsub {\[\d+\]$} $pin_name {}] {}]"
        }
        set base [regsub {(\[\d+\])?(\$_\w+)?$} $inst_name {}]
        if {[regexp {^u_cordic\.([xyz])_pipe\[(\d+)\]} $inst_name -> axis bit]} {
            set width [expr {$axis eq "z" ? 16 : 23}]
            return "u_cordic.${axis}_pipe stage [expr {$bit / $width}]"
        }
        return $base
    }

    set rows {}
    foreach {check path_side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $path_side -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        set groups {}
        foreach end $ends {
            set start [get_property $end startpoint]
            set stop [get_property $end endpoint]
            set slack [get_property $end slack]
            set key "[side_of $start from] -> [side_of $stop to]"
            if {![dict exists $groups $key]} {
                dict set groups $key [list 0 $slack [get_full_name $stop]]
            }
            lassign [dict get $groups $key] count worst worst_end
            dict set groups $key [list [expr {$count + 1}] $worst $worst_end]
        }
        dict for {key value} $groups {
            lassign $value count worst worst_end
            lappend rows [list $mode [corner_of $side] $check $key $count [format %.3f $worst] $worst_end]
        }
        if {![llength $ends]} {
            lappend rows [list $mode [corner_of $side] $check "none" 0 "-" "-"]
        }
    }
    # named groups, each with its worst path whether it fails or not, setup at every corner
    if {$mode eq "func"} {
        set named {}
        foreach kind $kinds {
            set macros [get_cells -filter "ref_name == $kind" *]
            if {![llength $macros]} {
                fail "no instance of $kind"
            }
            set outputs [get_pins -of_objects $macros -filter "direction == output"]
            lappend named "[dict get $short_kind $kind] read" [list -through $outputs]
            foreach {class pattern} {address *_ADDR* enable {*_MEN *_REN *_WEN} data *_DIN*} {
                set chosen {}
                foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
                    foreach glob $pattern {
                        if {[string match $glob [get_property $pin lib_pin_name]]} {
                            lappend chosen $pin
                            break
                        }
                    }
                }
                if {[llength $chosen]} {
                    lappend named "into [dict get $short_kind $kind] $class" [list -to $chosen]
                }
            }
        }
        set advance [get_cells -quiet u_emit.advance*]
        if {![llength $advance]} {
            fail "stall enable register u_emit.advance not found"
        }
        set big [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
        set enables [lmap pin [get_pins -of_objects $big -filter "direction == input"] {
            expr {[string match {*_[MR]EN} [get_property $pin lib_pin_name]] ? $pin : [continue]}
        }]
        lappend named "stall enable into 2P 512x32 MEN and REN" [list -from $advance -to $enables]
        for {set stage 0} {$stage <= 16} {incr stage} {
            set cells [get_cells -quiet [list u_cordic.x_pipe\[[expr {23 * $stage}]\]* u_cordic.z_pipe\[[expr {16 * $stage}]\]*]]
            if {![llength $cells]} break
            set ends {}
            for {set bit 0} {$bit < 23} {incr bit} {
                lappend ends {*}[get_cells -quiet [list u_cordic.x_pipe\[[expr {23 * $stage + $bit}]\]* u_cordic.y_pipe\[[expr {23 * $stage + $bit}]\]*]]
            }
            for {set bit 0} {$bit < 16} {incr bit} {
                lappend ends {*}[get_cells -quiet u_cordic.z_pipe\[[expr {16 * $stage + $bit}]\]*]
            }
            lappend named "CORDIC stage $stage" [list -to [get_pins -of_objects $ends -filter "direction == input"]]
        }
        lappend named "coherence" [list -to [get_pins -of_objects [get_cells u_coherence.*] -filter "direction == input"]]
        foreach {title ports way} [list "sample inputs" $sample_in -from "sample outputs" $sample_out -to \
            "sounding inputs" $sounding_in -from "sounding outputs" $sounding_out -to \
            "APB inputs" $apb_in -from "APB outputs" $apb_out -to] {
            lappend named "port $title" [list $way $ports]
        }
        set reference [get_cells u_unwrap.reference*]
        lappend named "unwrapper loop reference to reference" [list -from $reference -to $reference]
        lappend named "unwrapper loop ch_pass to reference" [list -from [get_cells u_coherence.ch_pass*] -to $reference]
        foreach {title arguments} $named {
            set ends [find_timing_paths -path_delay max -sort_by_slack {*}$arguments]
            if {![llength $ends]} {
                fail "named group $title has no path"
            }
            set end [lindex $ends 0]
            set count [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1 {*}$arguments]]
            lappend named_rows [list $mode [corner_of $side] setup $title $count [format %.3f [get_property $end slack]] [get_full_name [get_property $end endpoint]]]
        }
    }

    set out [open $::env(GROUPS_JOB_FILE) w]
    if {[info exists named_rows]} {
        foreach row $named_rows {
            puts $out [concat named $row]
        }
    }
    foreach row $rows {
        puts $out $row
    }
    close $out
    exit 0
}

if {![file isfile $netlist]} {
    fail "missing file $netlist"
}
foreach side {slow typ fast} {
    if {![file isfile [file join $spef_dir [corner_of $side].spef]]} {
        fail "missing parasitics [file join $spef_dir [corner_of $side].spef]"
    }
}
dict for {mode sdc} $modes {
    if {![file isfile $sdc]} {
        fail "missing constraints $sdc"
    }
}
file mkdir [file dirname $report] $parts

set rows {}
set named_rows {}
dict for {mode sdc} $modes {
    foreach side {slow typ fast} {
        set job ${mode}_$side
        set ::env(GROUPS_JOB) [list $mode $side]
        set ::env(GROUPS_JOB_FILE) $parts/$job.rows
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads [sta::thread_count] -exit $script >& $parts/$job.log}]} {
            set log [open $parts/$job.log]
            set lines [split [string trim [read $log]] \n]
            close $log
            fail "$mode at [corner_of $side] failed: [join [lrange $lines end-5 end] { | }]"
        }
        set in [open $parts/$job.rows]
        foreach row [split [string trim [read $in]] \n] {
            if {[lindex $row 0] eq "named"} {
                lappend named_rows [lrange $row 1 end]
            } else {
                lappend rows $row
            }
        }
        close $in
    }
}
unset ::env(GROUPS_JOB) ::env(GROUPS_JOB_FILE)

# failing groups, worst first within each mode, corner and check
set heading {mode corner check {start -> end} endpoints worst {worst endpoint}}
set widths {}
for {set index 0} {$index < [llength $heading] - 1} {incr index} {
    set width [string length [lindex $heading $index]]
    foreach row [concat $rows $named_rows] {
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
set failing 0
set out [open $report w]
puts $out "Failing endpoints by path group of $netlist"
puts $out "parasitics: $spef_dir"
puts $out "constraints: [join [lmap {mode sdc} $modes {string cat $mode = $sdc}] {, }], propagated clocks"
puts $out ""
puts $out [line $heading $widths]
puts $out [line [lmap width [concat $widths 12] {string repeat - $width}] $widths]
foreach row [lsort -command {apply {{a b} {
    set key_a [join [lrange $a 0 2]]
    set key_b [join [lrange $b 0 2]]
    if {$key_a ne $key_b} { return [string compare $key_a $key_b] }
    return [expr {[lindex $a 5] eq "-" ? 1 : ([lindex $b 5] eq "-" ? -1 : ([lindex $a 5] < [lindex $b 5] ? -1 : 1))}]
}}} $rows] {
    puts $out [line $row $widths]
    if {[lindex $row 4] > 0} {
        incr failing [lindex $row 4]
    }
}
puts $out ""
puts $out "Named path groups, worst path and failing endpoints"
puts $out ""
puts $out [line $heading $widths]
puts $out [line [lmap width [concat $widths 12] {string repeat - $width}] $widths]
foreach row $named_rows {
    puts $out [line $row $widths]
}
close $out
puts "path groups: $failing failing endpoints in [llength $rows] rows, $report"
