source [file dirname [info script]]/../flow/corners.tcl

set design $::env(CHECK_DESIGN)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set failures {}

read_corner_libraries
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_db $design
}
set_wire_estimates
source_hooks
set ::clock_tree_built 1
read_constraints

proc routed {} {
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

if {[routed]} {
    extract_parasitics -for_timing
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}

# every register clock pin of the clock, and for clk the SRAM clock pins too
proc sinks {clock} {
    set pins [all_registers -clock $clock -clock_pins]
    if {$clock eq "clk"} {
        lappend pins {*}[sram_clock_pins]
    }
    return $pins
}

# The arrival of the rising edge, early and late. The skew is taken midway between them, as the
# port budgets take it, so the derates alone add nothing to it.
proc arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

utl::report "clock check of $design, wires $wires"
foreach clock {clk apb_pclk} {
    set pins [sinks $clock]
    if {[llength $pins] == 0} {
        lappend failures "$clock reaches no sink"
        continue
    }
    foreach corner $corners {
        set latest -1e9
        set lowest 1e9
        set highest -1e9
        set missing {}
        foreach pin $pins {
            set times [arrival $pin $clock $corner]
            if {![llength $times]} {
                lappend missing [get_full_name $pin]
                continue
            }
            lassign $times early late
            set middle [expr {($early + $late) / 2}]
            if {$late > $latest} {
                set latest $late
                set latest_pin [get_full_name $pin]
            }
            if {$middle < $lowest} {
                set lowest $middle
                set early_pin [get_full_name $pin]
            }
            if {$middle > $highest} {
                set highest $middle
                set late_pin [get_full_name $pin]
            }
        }
        if {[llength $missing]} {
            lappend failures "$clock at $corner: [llength $missing] sinks without an arrival, such as [lrange $missing 0 4]"
            continue
        }
        set skew [expr {$highest - $lowest}]
        utl::report [format "%-8s %-5s %5d sinks  insertion %6.3f ns  skew %6.3f ns  (%s to %s)" \
            $clock $corner [llength $pins] $latest $skew $early_pin $late_pin]
        if {$latest > $max_insertion} {
            lappend failures [format "%s at %s: insertion %.3f ns at %s, over %.3f" $clock $corner $latest $latest_pin $max_insertion]
        }
        if {$skew > $max_skew} {
            lappend failures [format "%s at %s: skew %.3f ns from %s to %s, over %.3f" $clock $corner $skew $early_pin $late_pin $max_skew]
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        utl::report "FAIL $failure"
    }
    utl::report "clock check: failed"
    exit 1
}
utl::report "clock check: passed"
