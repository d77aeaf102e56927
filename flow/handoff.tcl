source [file dirname [info script]]/corners.tcl

set views $results/handoff
file mkdir $views
set design $::env(FLOW_TOP)

# Read-back of the written views by another reader, with all corners at once as the SoC loads
# them. The clock is propagated, because with an ideal clock the reader takes the block's
# insertion delay off every clock-to-output arc.
if {$::env(HANDOFF_CORNER) eq "readback"} {
    define_corners {*}$corners
    read_lef $::env(FLOW_TECH_LEF)
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || ![$master isBlock]} {
        flow_fail "$views/$design.lef holds no block $design"
    }
    set lef_pins [lsort [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]]
    # Buses are listed whole and bit by bit, so the whole names are dropped. The pins are
    # compared before linking, because OpenROAD crashes on a pin that the abstract lacks.
    foreach corner $corners {
        read_liberty -corner $corner $views/${design}_$corner.lib
        set names [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]
        set lib_pins [lsort [lmap name $names {
            expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}
        }]]
        if {$lib_pins ne $lef_pins} {
            flow_fail "the $corner Liberty cell and the abstract differ in their pins:\
                [llength $lib_pins] against [llength $lef_pins]"
        }
    }

    set wrapper $::env(HANDOFF_WORK)/wrapper.v
    set channel [open $wrapper w]
    puts $channel "module wrapper(clk, snd_valid);\n  input clk;\n  output snd_valid;\n  $design block (.clk(clk), .snd_valid(snd_valid));\nendmodule"
    close $channel
    read_verilog $wrapper
    link_design wrapper

    create_clock -name clk -period 8.51 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_load 0.020 [get_ports snd_valid]
    set_output_delay 0.0 -clock clk [get_ports snd_valid]
    set report [open $reports/handoff.rpt.new w]
    puts $report [format "%-6s %12s %12s %14s %14s" corner "lib bytes" "spef bytes" "snd_valid max" "snd_valid min"]
    set previous ""
    foreach corner $corners {
        set arrival {}
        foreach delay {max min} {
            set path [find_timing_paths -to [get_ports snd_valid] -corner $corner -path_delay $delay]
            if {[llength $path] != 1} {
                flow_fail "no $delay path from clk to snd_valid at corner $corner"
            }
            lappend arrival [get_property [lindex [get_property $path points] end] arrival]
        }
        puts $report [format "%-6s %12d %12d %14.3f %14.3f" $corner \
            [file size $views/${design}_$corner.lib] [file size $views/${design}_$corner.spef] {*}$arrival]
        # each corner is faster than the one before, so a view with another corner's delays shows
        if {$previous ne "" && [lindex $arrival 0] >= $previous} {
            close $report
            flow_fail "clock-to-output of snd_valid at $corner is not below the corner before it"
        }
        set previous [lindex $arrival 0]
    }
    puts $report "abstract: [llength $lef_pins] signal pins, [file size $views/$design.lef] bytes"
    close $report
    file rename -force $reports/handoff.rpt.new $reports/handoff.rpt
    exit 0
}

# abstract and netlist
if {$::env(HANDOFF_CORNER) eq "abstract"} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_CELL_LEFS) {
        read_lef $lef
    }
    read_db $results/12_final.odb
    write_verilog $views/$design.v
    write_abstract_lef $views/$design.lef
    exit 0
}

# A timing view is written in a session that has its own corner alone, because with several
# corners loaded the fast view takes the slow clock-to-output.
set corners [list $::env(HANDOFF_CORNER)]
set corner [lindex $corners 0]
if {![info exists ::env(FLOW_LIBS_[string toupper $corner])]} {
    flow_fail "no libraries for corner $corner"
}
load_corner_stage 12_final 1

# parasitics
extract_parasitics
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
read_constraints
check_constrained_tree

# timing view
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
