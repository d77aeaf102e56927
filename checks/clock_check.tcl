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

# the spread of the register sinks alone, without the SRAM clock pins
set spread_limit [expr {[info exists ::env(CLOCK_REGISTER_SPREAD)] ? $::env(CLOCK_REGISTER_SPREAD) : ""}]
if {$spread_limit ne ""} {
    set macro_pins [lmap pin [sram_clock_pins] {get_full_name $pin}]
    set pins [lmap pin [all_registers -clock clk -clock_pins] {expr {[get_full_name $pin] in $macro_pins ? [continue] : $pin}}]
    foreach corner $corners {
        set lowest 1e9
        set highest -1e9
        foreach pin $pins {
            lassign [arrival $pin clk $corner] early late
            set middle [expr {($early + $late) / 2}]
            set lowest [expr {min($lowest, $middle)}]
            set highest [expr {max($highest, $middle)}]
        }
        utl::report [format "clk      %-5s %5d register sinks  spread %6.3f ns" $corner [llength $pins] [expr {$highest - $lowest}]]
        if {$highest - $lowest > $spread_limit} {
            lappend failures [format "clk at %s: register spread %.3f ns, over %.3f" $corner [expr {$highest - $lowest}] $spread_limit]
        }
    }
}

# each read macro's clock edge against the registers that capture its data
proc mean_middle {pins corner} {
    set sum 0.0
    foreach pin $pins {
        lassign [arrival $pin clk $corner] early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc capture_registers {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
            lappend found $cell
        } elseif {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend found {*}[capture_registers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        }
    }
    return $found
}

set early_limit [expr {[info exists ::env(CLOCK_SRAM_EARLY)] ? $::env(CLOCK_SRAM_EARLY) : ""}]
if {$early_limit ne ""} {
    set macros [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
    if {[llength $macros] != 4} {
        lappend failures "[llength $macros] read macros, not four"
    }
    foreach macro $macros {
        set captures {}
        foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                lappend captures {*}[capture_registers $net]
            }
        }
        set captures [lsort -unique $captures]
        set capture_pins [get_pins -of_objects $captures -filter "is_register_clock == 1"]
        set clock_pins [get_pins -of_objects $macro -filter "is_register_clock == 1"]
        if {![llength $capture_pins] || ![llength $clock_pins]} {
            lappend failures "[get_full_name $macro]: no capture registers or clock pins found"
            continue
        }
        foreach corner $corners {
            set offset [expr {[mean_middle $capture_pins $corner] - [mean_middle $clock_pins $corner]}]
            utl::report [format "%-28s %-5s early by %6.3f ns against its %d capture registers" [get_full_name $macro] $corner $offset [llength $capture_pins]]
            if {$corner eq "slow" && $offset < $early_limit} {
                lappend failures [format "%s at %s: early by %.3f ns, under %.3f" [get_full_name $macro] $corner $offset $early_limit]
            }
        }
        set read_ends [find_timing_paths -path_delay max -sort_by_slack -scene slow -through [get_pins -of_objects $macro -filter "direction == output"]]
        if {[llength $read_ends]} {
            utl::report [format "%-28s slow  read path slack %6.3f ns to %s" [get_full_name $macro] \
                [get_property [lindex $read_ends 0] slack] [get_full_name [get_property [lindex $read_ends 0] endpoint]]]
        }
    }
}

# the stream port registers' latest clock arrival at each corner, and against another level's
proc port_registers {net depth} {
    set found {}
    if {![llength $net] || $depth > 8} {
        return {}
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
            # the register's data pin or output, not a scan neighbour's scan input
            if {[get_property $pin lib_pin_name] in {D Q}} {
                lappend found $cell
            }
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
            set direction [get_property $pin direction]
            set other [get_pins -of_objects $cell -filter "direction == [expr {$direction eq "input" ? "output" : "input"}]"]
            lappend found {*}[port_registers [get_nets -quiet -of_objects $other] [expr {$depth + 1}]]
        }
    }
    return [lsort -unique $found]
}

if {[info exists ::env(CLOCK_PORT_TABLE)] && $::env(CLOCK_PORT_TABLE) ne ""} {
    set table {}
    foreach port [get_ports {smp_* snd_*}] {
        set registers [port_registers [get_nets -quiet -of_objects $port] 0]
        if {![llength $registers]} continue
        foreach corner $corners {
            set latest -1e9
            foreach pin [get_pins -of_objects $registers -filter "is_register_clock == 1"] {
                lassign [arrival $pin clk $corner] early late
                set latest [expr {max($latest, $late)}]
            }
            dict set table "[get_full_name $port] $corner" $latest
        }
    }
    if {![dict size $table]} {
        lappend failures "no stream port register found"
    }
    set out [open $::env(CLOCK_PORT_TABLE) w]
    dict for {key latest} $table {
        puts $out "$key [format %.4f $latest]"
    }
    close $out
    if {[info exists ::env(CLOCK_PORT_BASE)] && $::env(CLOCK_PORT_BASE) ne ""} {
        set in [open $::env(CLOCK_PORT_BASE)]
        set later 0
        set worst -1e9
        foreach line [split [string trim [read $in]] \n] {
            lassign $line port corner base
            if {![dict exists $table "$port $corner"]} {
                # a port that this level drives through logic is held by its port budget instead
                if {[info exists ::env(CLOCK_PORT_LOGIC)] && $port in $::env(CLOCK_PORT_LOGIC)} {
                    if {$corner eq [lindex $corners 0]} {
                        utl::report "stream port $port: driven through logic here, left to its port budget"
                    }
                    continue
                }
                lappend failures "stream port $port has no register here, but has one in $::env(CLOCK_PORT_BASE)"
                continue
            }
            set difference [expr {[dict get $table "$port $corner"] - $base}]
            set worst [expr {max($worst, $difference)}]
            if {$difference > 0.0005} {
                incr later
                lappend failures [format "stream port %s at %s: register clock %.3f ns, later than %.3f in %s" $port $corner [dict get $table "$port $corner"] $base $::env(CLOCK_PORT_BASE)]
            }
        }
        close $in
        utl::report [format "stream port registers: [dict size $table] port and corner pairs, %d later than in %s, latest difference %+.3f ns" $later $::env(CLOCK_PORT_BASE) $worst]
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
