source [file dirname [info script]]/setup.tcl

load_stage 5_global

set pitch [dbu $::env(SPARE_PITCH)]
set side_pitch [dbu $::env(SPARE_SIDE_PITCH)]
set apb_radius [dbu $::env(SPARE_APB_RADIUS)]
set halo [dbu $::env(FLOOR_HALO)]
set flop_master sg13g2_sdfrbpq_1
set tie_master sg13g2_tielo
set fanout_limit 8
set group_width [dbu 40]
set flop_width [[[ord::get_db] findMaster $flop_master] getWidth]

# gates of each kind and flops in a group and in the two clusters
set kinds {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1}
set group_gates {nand2 2 nor2 2 inv 2 mux2 1 xor2 1 a21oi 1}
set group_flops 2
set group_apb_flops 2
set unwrap_gates {nand2 4 nor2 4 inv 4 mux2 4 xor2 4 a21oi 4}
set unwrap_flops 6
set regfile_gates {nand2 2 nor2 2 inv 2 mux2 2 xor2 2 a21oi 2}
set regfile_apb_flops 4

# row segments by row index, for legal spots
set core [[block] getCoreArea]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set segments {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend segments [expr {([$box yMin] - [$core yMin]) / $row_height}] \
        [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set row_count [expr {[$core dy] / $row_height}]

proc legal_spot {x y width} {
    set index [expr {($y - [$::core yMin]) / $::row_height}]
    set best ""
    for {set offset 0} {$offset < $::row_count} {incr offset} {
        if {$best ne "" && ($offset - 1) * $::row_height > [lindex $best 0]} break
        foreach line [lsort -unique [list [expr {$index - $offset}] [expr {$index + $offset}]]] {
            if {![dict exists $::segments $line]} continue
            foreach segment [dict get $::segments $line] {
                lassign $segment x0 x1 row_y orient
                if {$x1 - $x0 < $width} continue
                set spot [expr {min(max($x, $x0), $x1 - $width)}]
                set spot [expr {$x0 + (($spot - $x0) / $::site_width) * $::site_width}]
                set distance [expr {hypot($spot - $x, $row_y + $::row_height / 2 - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $spot $row_y $orient]
                }
            }
        }
    }
    return [lrange $best 1 end]
}

# whether a point lies on a row, clear of macros and their halos
proc on_rows {x y} {
    set index [expr {($y - [$::core yMin]) / $::row_height}]
    if {![dict exists $::segments $index]} {
        return 0
    }
    foreach segment [dict get $::segments $index] {
        lassign $segment x0 x1
        if {$x >= $x0 && $x < $x1} {
            return 1
        }
    }
    return 0
}

proc unit_centre {prefix} {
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
    if {$count == 0} {
        flow_fail "no cell of $prefix found"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# clock nets: the two roots, and the output of the unwrapper stage's clock gate
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        flow_fail "no net on port $name"
    }
    return [$bterm getNet]
}
set clock_net [dict create clk [port_net clk] apb_pclk [port_net apb_pclk]]
set gates_found {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_unwrap.* [$inst getName]]} {
        lappend gates_found $inst
    }
}
if {[llength $gates_found] != 1} {
    flow_fail "[llength $gates_found] clock gates found in u_unwrap, not one"
}
set unwrap_gate [lindex $gates_found 0]
dict set clock_net unwrap [[$unwrap_gate findITerm GCLK] getNet]
utl::report "unwrapper clock: [[dict get $clock_net unwrap] getName] from [$unwrap_gate getName]"

# the root of a net through buffers and inverters, and whether it arrives inverted
set root_of {}
proc net_root {net} {
    set start [$net getName]
    if {[dict exists $::root_of $start]} {
        return [dict get $::root_of $start]
    }
    set inverted 0
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set root "net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            set root [expr {[string match sg13g2_tie* $master] ? "tie" : "pin [$inst getName]/[[$driver getMTerm] getName]"}]
            break
        }
    }
    dict set ::root_of $start [list $root $inverted]
    return [list $root $inverted]
}

proc domain_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm RESET_B] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# The reset of a domain is the root that most of its flops share. Spare flops join the leaf
# nets of that tree, each the nearest one with room under the fanout limit.
proc reset_leaves {clock} {
    set votes {}
    set leaves {}
    foreach inst [domain_flops $clock] {
        set net [[$inst findITerm RESET_B] getNet]
        if {$net eq "NULL"} continue
        set root [net_root $net]
        if {[lindex $root 0] eq "tie"} continue
        dict incr votes $root
        dict set leaves [$net getName] $root
    }
    if {![dict size $votes]} {
        flow_fail "no reset found for the flops of $clock"
    }
    set root [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    utl::report "reset of $clock: [lindex $root 0][expr {[lindex $root 1] ? ", inverted" : ""}]"
    return [candidate_nets [dict keys [dict filter $leaves script {name found} {expr {$found eq $root}}]]]
}

proc candidate_nets {names} {
    set found {}
    foreach name $names {
        set net [[block] findNet $name]
        set driver [$net getFirstOutput]
        set place [expr {$driver eq "NULL" ? [list 0 0] : [lrange [$driver getAvgXY] 1 2]}]
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        lappend found [list $net {*}$place $loads]
    }
    return $found
}

proc scan_enable_nets {} {
    set names {}
    foreach inst [[block] getInsts] {
        set sce [$inst findITerm SCE]
        if {$sce eq "NULL" || [$sce getNet] eq "NULL" || [[$inst getMaster] findMTerm RESET_B] eq "NULL"} continue
        set root [net_root [$sce getNet]]
        if {$root eq [list "net [[port_net scan_en] getName]" 0]} {
            dict set names [[$sce getNet] getName] 1
        }
    }
    if {![dict size $names]} {
        flow_fail "no scan enable net found"
    }
    return [candidate_nets [dict keys $names]]
}

# nearest net with room, else the nearest; the repair stage splits what is over the limit
proc nearest_net {candidates_name x y} {
    upvar #0 $candidates_name candidates
    set best -1
    set best_open -1
    for {set i 0} {$i < [llength $candidates]} {incr i} {
        lassign [lindex $candidates $i] net nx ny loads
        set distance [expr {hypot($nx - $x, $ny - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
        if {$loads < $::fanout_limit && ($best_open < 0 || $distance < $open_distance)} {
            set best_open $i
            set open_distance $distance
        }
    }
    set chosen [expr {$best_open >= 0 ? $best_open : $best}]
    lassign [lindex $candidates $chosen] net nx ny loads
    lset candidates $chosen 3 [expr {$loads + 1}]
    return $net
}

set reset_candidates [dict create clk [reset_leaves clk] apb_pclk [reset_leaves apb_pclk]]
set clk_resets [dict get $reset_candidates clk]
set apb_resets [dict get $reset_candidates apb_pclk]
set enable_nets [scan_enable_nets]

# group sites: clusters, the long sides of every macro, then a grid over the open rows
lassign [unit_centre u_unwrap.] unwrap_x unwrap_y
lassign [unit_centre u_apb.] apb_x apb_y
set sites [list [list unwrap $unwrap_x $unwrap_y 1] [list regfile $apb_x $apb_y 1]]
set gap [expr {$halo + $row_height / 2}]
foreach macro [macro_insts] {
    set box [$macro getBBox]
    if {[$box dx] >= [$box dy]} {
        set count [expr {max(1, int(ceil(double([$box dx]) / $side_pitch)))}]
        set step [expr {double([$box dx]) / $count}]
        for {set i 0} {$i < $count} {incr i} {
            lappend sites [list side [expr {round([$box xMin] + ($i + 0.25) * $step)}] [expr {[$box yMin] - $gap}] -1]
            lappend sites [list side [expr {round([$box xMin] + ($i + 0.75) * $step)}] [expr {[$box yMax] + $gap}] 1]
        }
    } else {
        set count [expr {max(1, int(ceil(double([$box dy]) / $side_pitch)))}]
        set step [expr {double([$box dy]) / $count}]
        for {set i 0} {$i < $count} {incr i} {
            lappend sites [list side [expr {[$box xMin] - $gap - $group_width / 2}] [expr {round([$box yMin] + ($i + 0.25) * $step)}] 1]
            lappend sites [list side [expr {[$box xMax] + $gap + $group_width / 2}] [expr {round([$box yMin] + ($i + 0.75) * $step)}] 1]
        }
    }
}
# A level may add a group beside each short side of a wide macro that faces the core's edge, in
# the strip of rows between them, where the groups along the long sides do not reach.
if {[info exists ::env(SPARE_EDGE_SITES)] && $::env(SPARE_EDGE_SITES) ne ""} {
    set edge_reach [dbu $::env(SPARE_EDGE_SITES)]
    foreach macro [macro_insts] {
        set box [$macro getBBox]
        if {[$box dx] < [$box dy]} continue
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] - [$core xMin] < $edge_reach} {
            lappend sites [list side [expr {([$core xMin] + [$box xMin] - $halo) / 2}] $middle 1]
        }
        if {[$core xMax] - [$box xMax] < $edge_reach} {
            lappend sites [list side [expr {([$core xMax] + [$box xMax] + $halo) / 2}] $middle 1]
        }
    }
}
set side_count [expr {[llength $sites] - 2}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2 + $column * $pitch}]
    for {set line 0} {$line < $lines} {incr line} {
        set y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2 + $line * $pitch}]
        set site_x $x
        set site_y $y

        # a point in a halo or an edge strip moves to the nearest row, one over a macro is left out
        if {![on_rows $x $y]} {
            lassign [legal_spot $x $y $flop_width] site_x site_y
            set site_y [expr {$site_y + $row_height / 2}]
            if {hypot($site_x - $x, $site_y - $y) > $pitch / 2} continue
        }
        set crowded 0
        foreach site [lrange $sites 2 end] {
            if {hypot([lindex $site 1] - $site_x, [lindex $site 2] - $site_y) < $pitch / 2} {
                set crowded 1
                break
            }
        }
        if {!$crowded} {
            lappend sites [list grid $site_x $site_y 1]
        }
    }
}

proc new_inst {master name} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        flow_fail "instance $name of $master could not be made"
    }
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# cells of a group in lines of the group width, away from the macro on a side
proc place_group {insts x y direction} {
    lassign [legal_spot $x $y $::flop_width] anchor_x anchor_y
    set cursor 0
    set line 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$cursor > 0 && $cursor + $width > $::group_width} {
            set cursor 0
            incr line
        }
        set line_y [expr {$anchor_y + $::row_height / 2 + $direction * $line * $::row_height}]
        lassign [legal_spot [expr {$x - $::group_width / 2 + $cursor}] $line_y $width] spot_x spot_y orient
        $inst setOrient $orient
        $inst setLocation $spot_x $spot_y
        $inst setPlacementStatus PLACED
        incr cursor $width
    }
}

proc make_group {name gates clk_flops apb_flops clock x y direction} {
    set cells {}
    set tied {}
    foreach {kind count} $gates {
        for {set i 0} {$i < $count} {incr i} {
            set inst [new_inst [dict get $::kinds $kind] "${name}_${kind}_$i"]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend tied $iterm
                }
            }
        }
    }
    set flops {}
    for {set i 0} {$i < $clk_flops + $apb_flops} {incr i} {
        set domain [expr {$i < $clk_flops ? "clk" : "apb_pclk"}]
        set kind [expr {$i < $clk_flops ? "clk_flop_$i" : "apb_flop_[expr {$i - $clk_flops}]"}]
        set inst [new_inst $::flop_master "${name}_$kind"]
        connect $inst CLK [dict get $::clock_net [expr {$domain eq "clk" ? $clock : $domain}]]
        connect $inst RESET_B [nearest_net [expr {$domain eq "clk" ? "::clk_resets" : "::apb_resets"}] $x $y]
        connect $inst SCE [nearest_net ::enable_nets $x $y]
        lappend tied [$inst findITerm D]
        lappend flops $inst
    }
    set ties {}
    set nets {}
    for {set first 0} {$first < [llength $tied]} {incr first $::fanout_limit} {
        set index [llength $ties]
        set tie [new_inst $::tie_master "${name}_tie_$index"]
        set net [odb::dbNet_create [block] "${name}_low_$index"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $::fanout_limit - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
        lappend nets $net
    }

    # The database refuses to rewire a dont_touch cell or net, so the marks come last. Flops get
    # none, because a dont_touch flop stops the clock tree builder, and their scan input stays
    # open for the stitch.
    foreach inst [concat $cells $ties] {
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    place_group [concat $flops $ties $cells] $x $y $direction
    return [list [llength $cells] [llength $flops] [llength $ties]]
}

# groups near the register file carry apb_pclk flops as well
set report [open $reports/spares.rpt w]
puts $report [format "%-16s %9s %9s %5s %5s %5s %4s" group x_um y_um gates clk apb ties]
set totals {gates 0 flops 0 ties 0}
set number 0
foreach site $sites {
    lassign $site kind x y direction
    switch $kind {
        unwrap {
            set made [make_group spare_unwrap $unwrap_gates $unwrap_flops 0 unwrap $x $y $direction]
            set name spare_unwrap
            set apb 0
        }
        regfile {
            set made [make_group spare_regfile $regfile_gates 0 $regfile_apb_flops clk $x $y $direction]
            set name spare_regfile
            set apb $regfile_apb_flops
        }
        default {
            set name [format spare_g%03d $number]
            incr number
            set apb [expr {hypot($x - $apb_x, $y - $apb_y) <= $apb_radius ? $group_apb_flops : 0}]
            set made [make_group $name $group_gates $group_flops $apb clk $x $y $direction]
        }
    }
    lassign $made gates flops ties
    dict incr totals gates $gates
    dict incr totals flops $flops
    dict incr totals ties $ties
    puts $report [format "%-16s %9.1f %9.1f %5d %5d %5d %4d" $name [microns $x] [microns $y] $gates [expr {$flops - $apb}] $apb $ties]
}

# Supplies are checked once the cells stand on rows, and timing setup once the scan inputs
# are stitched.
global_connect

set cells 0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
set spares [expr {[dict get $totals gates] + [dict get $totals flops]}]
set summary [format "spare groups %d (%d along macros, %d on the grid, 2 clusters), %d gates, %d flops, %d ties, %.2f %% of %d cells" \
    [llength $sites] $side_count [expr {[llength $sites] - $side_count - 2}] [dict get $totals gates] [dict get $totals flops] \
    [dict get $totals ties] [expr {100.0 * $spares / $cells}] $cells]
puts $report $summary
close $report
utl::report $summary
save_stage 5_spares
