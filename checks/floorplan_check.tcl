set design $::env(CHECK_DESIGN)
set failures {}
set notes {}

proc fail {text} {
    lappend ::failures $text
}

proc note {text} {
    lappend ::notes $text
}

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS_SLOW) {
    read_liberty $lib
}
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_db $design
}
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set units [$block getDefUnits]

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# flow settings
proc setting {name low high} {
    if {![info exists ::env($name)]} {
        fail "setting $name is not given"
        return
    }
    set value $::env($name)
    if {$value < $low || $value > $high} {
        fail "setting $name is $value, outside $low to $high"
    }
}
# A level with its own outline gives its bounds: CHECK_FLOOR_UTILIZATION (the setting's range),
# CHECK_UTILIZATION (the layout's range, %), CHECK_ASPECT_TOLERANCE (a fraction of 1.6) and
# CHECK_EDGE_GAP (um from an edge macro to the core's edge, in place of rows along that edge).
proc bound {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
setting FLOOR_UTILIZATION {*}[bound CHECK_FLOOR_UTILIZATION {0.51 0.55}]
setting FLOOR_ASPECT 1.6 1.6
setting FLOOR_HALO 20 1000
setting FLOOR_CHANNEL 80 1000
set edge_gap [bound CHECK_EDGE_GAP ""]
if {$edge_gap eq ""} {
    setting FLOOR_STRIP 25 1000
}

# outline and utilization
set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
set aspect_tolerance [bound CHECK_ASPECT_TOLERANCE ""]
note "core aspect [format %.4f $aspect]"
if {$aspect_tolerance ne ""} {
    if {abs($aspect - 1.6) > 1.6 * $aspect_tolerance} {
        fail "core aspect ratio [format %.4f $aspect], more than [format %.1f [expr {100 * $aspect_tolerance}]] % from 1.6"
    }
} elseif {abs($aspect - 1.6) > 0.02} {
    fail "core aspect ratio [format %.3f $aspect], not 1.6"
}
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * $cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
note "utilization [format %.2f $utilization] %"
set utilization_range [bound CHECK_UTILIZATION ""]
if {$utilization_range ne ""} {
    lassign $utilization_range low high
    if {$utilization < $low || $utilization > $high} {
        fail "utilization [format %.2f $utilization] %, outside $low to $high"
    }
} elseif {[info exists ::env(FLOOR_MAX_UTILIZATION)] && $::env(FLOOR_MAX_UTILIZATION) ne ""} {
    # a level in another level's outline: a ceiling, since the outline is not sized to it
    if {$utilization > $::env(FLOOR_MAX_UTILIZATION)} {
        fail "utilization [format %.2f $utilization] %, over $::env(FLOOR_MAX_UTILIZATION)"
    }
} elseif {abs($utilization - 53) > 2} {
    fail "utilization [format %.2f $utilization] %, outside 53 +- 2"
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, not ten"
}

# halos: no cell within 20 um of a macro
set halo 20.0
set too_close {}
foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    foreach inst $cells {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} {
            lappend too_close "[$inst getName] by [$macro getName]"
        }
    }
}
if {[llength $too_close]} {
    fail "[llength $too_close] cells inside a macro halo, such as [lrange $too_close 0 2]"
}

# macros apart by two halos, inside the core, clear of the edge by a strip of rows and the halo
set strip 25.0
proc rows_across {x0 y0 x1 y1} {
    set height 0.0
    foreach row [$::block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {$rx0 <= $x0 + 1 && $rx1 >= $x1 - 1 && $ry0 >= $y0 - 0.01 && $ry1 <= $y1 + 0.01} {
            set height [expr {$height + $ry1 - $ry0}]
        }
    }
    return $height
}
# widest row between the edge and the macro's halo, within the macro's height
proc rows_along {x0 y0 x1 y1} {
    set width 0.0
    foreach row [$::block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {$ry0 < $y1 && $ry1 > $y0 && $rx0 >= $x0 - 0.01 && $rx1 <= $x1 + 0.01
            && (abs($rx0 - $::core_x0) < 0.01 || abs($rx1 - $::core_x1) < 0.01)} {
            set width [expr {max($width, $rx1 - $rx0)}]
        }
    }
    return $width
}
foreach macro $macros {
    set name [$macro getName]
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        fail "$name lies outside the core"
        continue
    }
    foreach other $macros {
        if {$other eq $macro} continue
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
        if {$gap < 2 * $halo} {
            fail "$name and [$other getName] are [format %.1f $gap] um apart"
        }
    }

    # an edge macro: nothing else between it and that edge
    foreach side {south north west east} {
        set blocked 0
        foreach other $macros {
            if {$other eq $macro} continue
            lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
            switch $side {
                south { set blocked [expr {$blocked || ($oy1 <= $y0 && $ox0 < $x1 && $ox1 > $x0)}] }
                north { set blocked [expr {$blocked || ($oy0 >= $y1 && $ox0 < $x1 && $ox1 > $x0)}] }
                west { set blocked [expr {$blocked || ($ox1 <= $x0 && $oy0 < $y1 && $oy1 > $y0)}] }
                east { set blocked [expr {$blocked || ($ox0 >= $x1 && $oy0 < $y1 && $oy1 > $y0)}] }
            }
        }
        if {$blocked} continue
        if {$edge_gap ne ""} {
            switch $side {
                south { set gap [expr {$y0 - $core_y0}] }
                north { set gap [expr {$core_y1 - $y1}] }
                west { set gap [expr {$x0 - $core_x0}] }
                east { set gap [expr {$core_x1 - $x1}] }
            }
            if {$gap < $edge_gap - 0.01} {
                fail "$name: [format %.1f $gap] um from the $side edge, less than $edge_gap"
            }
            continue
        }
        switch $side {
            south { set rows [rows_across $x0 $core_y0 $x1 [expr {$y0 - $halo}]] }
            north { set rows [rows_across $x0 [expr {$y1 + $halo}] $x1 $core_y1] }
            west { set rows [rows_along $core_x0 $y0 [expr {$x0 - $halo}] $y1] }
            east { set rows [rows_along [expr {$x1 + $halo}] $y0 $core_x1 $y1] }
        }
        if {$rows < $strip} {
            fail "$name: [format %.1f $rows] um of rows towards the $side edge, less than $strip"
        }
    }
}

# face-to-face pairs: the south macro MX with its pins up, the north one R0, the channel between
proc by_name {pattern} {
    set found {}
    foreach macro $::macros {
        if {[string match $pattern [$macro getName]]} {
            lappend found $macro
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc bank {number} {
    foreach macro [by_name *bank*] {
        if {[regexp {bank[^0-9]*([0-9]+)} [$macro getName] -> found] && $found == $number} {
            return $macro
        }
    }
    fail "no ray-table bank $number"
    return ""
}
set delay_lines [lmap macro $macros {expr {[[$macro getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" ? $macro : [continue]}}]
set delay_lines [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $delay_lines]
set pairs [list \
    [by_name *seg_upper_even*] [by_name *seg_upper_odd*] \
    [by_name *seg_lower_even*] [by_name *seg_lower_odd*] \
    [lindex $delay_lines 0] [lindex $delay_lines 1] \
    [bank 0] [bank 1] \
    [bank 2] [bank 3]]
set channel 80.0
foreach {south north} $pairs {
    if {[llength $south] != 1 || [llength $north] != 1} {
        fail "a face-to-face pair is not found by name"
        continue
    }
    set label "[$south getName] / [$north getName]"
    lassign [box_um [$south getBBox]] sx0 sy0 sx1 sy1
    lassign [box_um [$north getBBox]] nx0 ny0 nx1 ny1
    if {[$south getOrient] ne "MX" || [$north getOrient] ne "R0"} {
        fail "$label stand [$south getOrient] and [$north getOrient], not MX below R0"
    }
    if {$ny0 < $sy1 || abs($sx0 - $nx0) > 1.0} {
        fail "$label are not stacked one above the other"
    }
    set gap [expr {$ny0 - $sy1}]
    note [format "channel %-50s %7.1f um" $label $gap]
    if {$gap < $channel} {
        fail "$label: channel of [format %.1f $gap] um, less than $channel"
    }
}

# zones: seg buffers west, delay lines in the middle of the south half, banks east
proc centre {macro} {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set third [expr {($core_x1 - $core_x0) / 3}]
set half_height [expr {($core_y0 + $core_y1) / 2}]
foreach macro [by_name *seg_*] {
    lassign [centre $macro] x y
    if {$x > $core_x0 + $third} { fail "[$macro getName] is not in the west zone" }
    if {[string match *upper* [$macro getName]] != ($y < $half_height)} {
        fail "[$macro getName] is in the wrong half"
    }
}
foreach macro $delay_lines {
    lassign [centre $macro] x y
    if {$x < $core_x0 + $third || $x > $core_x1 - $third || $y > $half_height} {
        fail "[$macro getName] is not in the south half of the middle zone"
    }
}
foreach macro [by_name *bank*] {
    lassign [centre $macro] x y
    if {$x < $core_x1 - $third} { fail "[$macro getName] is not in the east zone" }
}

# pin sides
set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return ""
    }
    lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
proc side_of {x y} {
    set distances [list \
        west [expr {$x - $::die_x0}] east [expr {$::die_x1 - $x}] \
        south [expr {$y - $::die_y0}] north [expr {$::die_y1 - $y}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $least} {
            set best $side
            set least $distance
        }
    }
    return $best
}
set sides {smp_* west snd_* east apb_* north scan_* south test_mode south clk west rst_n west}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {$place eq ""} {
        fail "port $name is not placed"
        continue
    }
    lassign $place x y
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        fail "port $name has no side in the floorplan"
    } elseif {[side_of $x $y] ne $wanted} {
        fail "port $name is on the [side_of $x $y] edge, not $wanted"
    }
    if {$name in {clk rst_n} && hypot($x - $die_x0, $y - $die_y0) > 250} {
        fail "port $name is [format %.0f [hypot [expr {$x - $die_x0}] [expr {$y - $die_y0}]]] um from the south-west corner"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 5} {
                fail "port $name has a pin above Metal5"
            }
        }
    }
}

# pin order along each edge against another level's floorplan (CHECK_PIN_ORDER, a DEF)
set order_def [bound CHECK_PIN_ORDER ""]
if {$order_def ne ""} {
    if {[catch {open $order_def} file]} {
        fail "cannot read $order_def"
    } else {
        set text [read $file]
        close $file
        if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> ox0 oy0 ox1 oy1]
            || ![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pin_text]} {
            fail "$order_def gives no die area or no pins"
        } else {
            set pins [regexp -all -inline {\n *- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE \w+\s+\+ PORT\s+\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $pin_text]
            if {[llength $pins] / 8 != $pin_count} {
                fail "$order_def: [expr {[llength $pins] / 8}] pins read of $pin_count"
            }
            set reference {}
            foreach {- name x0 y0 x1 y1 x y} $pins {
                set cx [expr {$x + ($x0 + $x1) / 2.0}]
                set cy [expr {$y + ($y0 + $y1) / 2.0}]
                set distances [list west [expr {$cx - $ox0}] east [expr {$ox1 - $cx}] south [expr {$cy - $oy0}] north [expr {$oy1 - $cy}]]
                set best ""
                foreach {side distance} $distances {
                    if {$best eq "" || $distance < $least} {
                        set best $side
                        set least $distance
                    }
                }
                dict lappend reference $best [list $name [expr {$best in {west east} ? $cy : $cx}]]
            }
            set here {}
            foreach bterm [$block getBTerms] {
                if {[$bterm getSigType] in {POWER GROUND}} continue
                set place [pin_place $bterm]
                if {$place eq ""} continue
                lassign $place x y
                set side [side_of $x $y]
                dict lappend here $side [list [$bterm getName] [expr {$side in {west east} ? $y : $x}]]
            }
            foreach side {west east south north} {
                set want [lmap item [lsort -real -index 1 [expr {[dict exists $reference $side] ? [dict get $reference $side] : {}}]] {lindex $item 0}]
                set have [lmap item [lsort -real -index 1 [expr {[dict exists $here $side] ? [dict get $here $side] : {}}]] {lindex $item 0}]
                if {$want ne $have} {
                    set first 0
                    while {[lindex $want $first] eq [lindex $have $first]} { incr first }
                    fail "pin order on the $side edge differs from $order_def at place $first: [lindex $have $first] for [lindex $want $first]"
                } else {
                    note "pin order on the $side edge as in $order_def ([llength $have] pins)"
                }
            }
        }
    }
}

# routing layers for signals
set tech [[ord::get_db] getTech]
if {[$block getMaxRoutingLayer] > 0} {
    set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    note "signal layers $bottom to $top"
    if {[$block getMaxRoutingLayer] > 5 || [$block getMinRoutingLayer] < 1} {
        fail "signals may use $bottom to $top, not only Metal1 to Metal5"
    }
} else {
    fail "the database names no signal routing layers"
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > 5} {
            fail "net [$net getName] is routed above Metal5"
            break
        }
    }
}

# scan chains: traced from each scan_in through scan inputs and buffers
set domain {}
foreach clock {clk apb_pclk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set flops {}
set stitched 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm RESET_B] ne "NULL"} {
        if {[$master findMTerm SCD] eq "NULL"} {
            fail "[$inst getName] is no scan flop"
            continue
        }
        lappend flops $inst
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            incr stitched
        }
    }
}

# repair may rebuffer a chain with buffers or pairs of inverters
proc next_scan_flop {net} {
    set found {}
    set queue [list [list $net 0 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted depth
        if {[dict exists $seen [$net getName]] || $depth > 8} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$inverted} {
                    fail "the chain reaches [$inst getName] inverted"
                }
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted [expr {$depth + 1}]]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# The other clock or a tie cell straight at a flop's data input marks a synchronizer's first stage.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        set name [$driver getName]
        if {[dict exists $::domain $name] && [dict get $::domain $name] ne [dict get $::domain [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# the output net and whether it inverts, for buffers and inverters
proc buffer_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return [list [[$inst findITerm X] getNet] 0]
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return [list [[$inst findITerm Y] getNet] 1]
    }
    return ""
}

# through buffers, inverter pairs and at most the given number of other gates
proc reaches_port {net port gates {inverted 0}} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port && !$inverted} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set next [buffer_output $inst]
        if {$next ne ""} {
            lassign $next output flips
            if {[reaches_port $output $port $gates [expr {$inverted ^ $flips}]]} {
                return 1
            }
        } elseif {$gates > 0} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [reaches_port [$pin getNet] $port [expr {$gates - 1}] $inverted]} {
                    return 1
                }
            }
        }
    }
    return 0
}

if {$stitched == 0} {
    note "scan chains: NOT CHECKED, the design is not stitched yet"
} else {
    set chained {}
    for {set index 0} {$index < 8} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL"} {
            fail "no port scan_in\[$index\]"
            continue
        }
        set wanted [expr {$index < 7 ? "clk" : "apb_pclk"}]
        set chain {}
        set next [next_scan_flop [$bterm getNet]]
        while {[llength $next] == 1} {
            set inst [lindex $next 0]
            if {[dict exists $chained [$inst getName]]} {
                fail "chain $index runs into [$inst getName] a second time"
                break
            }
            dict set chained [$inst getName] $index
            lappend chain $inst
            set next [next_scan_flop [[$inst findITerm Q] getNet]]
        }
        if {[llength $next] > 1} {
            fail "chain $index forks after [llength $chain] flops"
        }
        if {![llength $chain]} {
            fail "chain $index holds no flop"
            continue
        }
        set clocks [lsort -unique [lmap inst $chain {
            expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : "none"}
        }]]
        if {$clocks ne [list $wanted]} {
            fail "chain $index mixes or misses its clock: $clocks, not $wanted"
        }
        set last [lindex $chain end]
        if {[first_stage $last]} {
            fail "chain $index ends on the synchronizer first stage [$last getName]"
        }

        # the last flop reaches scan_out through buffers and its gate alone
        if {![reaches_port [[$last findITerm Q] getNet] "scan_out\[$index\]" 1]} {
            fail "chain $index does not end at the gate of scan_out\[$index\]"
        }
        note [format "chain %d on %-8s %5d flops, last %s" $index $wanted [llength $chain] [$last getName]]
    }
    if {[dict size $chained] != [llength $flops]} {
        fail "[expr {[llength $flops] - [dict size $chained]}] of [llength $flops] scan flops are in no chain"
    }
}

puts "floorplan check of $design"
foreach line $notes {
    puts "  $line"
}
if {[llength $failures]} {
    foreach line $failures {
        puts "FAIL: $line"
    }
    puts "floorplan check: FAILED, [llength $failures] faults"
    exit 1
}
puts "floorplan check: passed"
exit 0
