source [file dirname [info script]]/../flow/setup.tcl

read_libraries
read_db $::env(CHECK_DESIGN)

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [master_of [$driver getInst]]]}]
}

# a flop is used once its D leaves the tie, a gate once an input does or its output has a load
proc spare_used {inst} {
    if {[master_of $inst] eq "sg13g2_sdfrbpq_1"} {
        return [expr {![on_tie [$inst findITerm D]]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![on_tie $iterm]} {
            return 1
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            return none
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)} [master_of $inst]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

proc centre_of {prefix} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [[block] getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set near [dbu $::env(SPARE_NEAR)]
set centres [dict create unwrap [centre_of u_unwrap.] regfile [centre_of u_apb.]]

set report [open $::env(SPARE_LIST) w]
puts $report [format "%-28s %-18s %-9s %-28s %9s %9s %-5s %s" instance cell domain clock x_um y_um state function]
set totals {}
set used_count 0
set faults {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie_* $name]} continue
    set master [master_of $inst]
    if {$master eq "sg13g2_sdfrbpq_1"} {
        set clock [clock_root $inst]
        set domain [expr {$clock eq "apb_pclk" ? "apb_pclk" : "clk"}]
        set kind flop_$domain
    } else {
        set clock -
        set domain logic
        set kind [regsub {^sg13g2_(.*)_1$} $master {\1}]
    }
    set used [spare_used $inst]
    set property [odb::dbStringProperty_find $inst eco_function]
    set function [expr {$property eq "NULL" ? "" : [$property getValue]}]
    if {$used && $function eq ""} {
        lappend faults "$name is wired but serves no recorded function"
    }
    if {!$used && $function ne ""} {
        lappend faults "$name is recorded as $function but is not wired"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set zone ""
    foreach {unit centre} $centres {
        if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $near} {
            set zone $unit
            break
        }
    }
    dict incr totals "$kind all"
    dict incr totals "$kind [expr {$used ? "used" : "left"}]"
    if {$zone ne ""} {
        dict incr totals "$kind $zone [expr {$used ? "used" : "left"}]"
    }
    incr used_count $used
    puts $report [format "%-28s %-18s %-9s %-28s %9.1f %9.1f %-5s %s" $name $master $domain $clock \
        [microns $x] [microns $y] [expr {$used ? "used" : "left"}] $function]
}

puts $report "\nkind          all   used   left   left near the unwrapper   left near the register file (within $::env(SPARE_NEAR) um)"
foreach kind {nand2 nor2 inv mux2 xor2 a21oi flop_clk flop_apb_pclk} {
    set count {}
    foreach key [list "$kind all" "$kind used" "$kind left" "$kind unwrap left" "$kind regfile left"] {
        lappend count [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0}]
    }
    puts $report [format "%-12s %5d %6d %6d %25d %28d" $kind {*}$count]
}
puts $report "\nspare cells used: $used_count"
close $report
if {[llength $faults]} {
    flow_fail "[llength $faults] spare cells disagree with their record, such as [lrange $faults 0 4]"
}
utl::report "spare list: $used_count used, written to $::env(SPARE_LIST)"
