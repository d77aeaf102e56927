source [file dirname [info script]]/setup.tcl

read_libraries
read_verilog $results/1_synth.v
link_design $::env(FLOW_TOP)
read_constraints
set_wire_estimates
set_flow_cells
source_hooks
check_constrained

set utilization $::env(FLOOR_UTILIZATION)
set aspect $::env(FLOOR_ASPECT)
set growth $::env(FLOOR_GROWTH)
set spares $::env(FLOOR_SPARES)
set halo $::env(FLOOR_HALO)
set channel $::env(FLOOR_CHANNEL)
set strip $::env(FLOOR_STRIP)
set edge_gap [expr {$strip + $halo}]
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

# measured areas
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $growth + $spares)}]
# A level may correct the allowances by a measured ratio of placed to estimated area.
set placed_ratio [expr {[info exists ::env(FLOOR_PLACED_RATIO)] ? $::env(FLOOR_PLACED_RATIO) : ""}]
if {$placed_ratio ne ""} {
    set placed_area [expr {$placed_area * $placed_ratio}]
}

# Another level's floorplan, when given, sets the die, the core, the macros and the pins, so
# that this block drops into the same place on the chip.
set outline_def [expr {[info exists ::env(FLOOR_FROM)] ? $::env(FLOOR_FROM) : ""}]
if {$outline_def ne ""} {
    set file [open $outline_def]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
        flow_fail "$outline_def gives no distance units"
    }
    if {![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
        flow_fail "$outline_def gives no die area"
    }
    set row_x0 1e12
    set row_y0 1e12
    set row_x1 -1e12
    set row_y1 -1e12
    foreach {- x y count step} [regexp -all -inline -line {^ROW \S+ CoreSite (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text] {
        set row_x0 [expr {min($row_x0, $x)}]
        set row_y0 [expr {min($row_y0, $y)}]
        set row_x1 [expr {max($row_x1, $x + $count * $step)}]
        set row_y1 [expr {max($row_y1, $y + round($row_height * $def_units))}]
    }
    if {$row_x1 < 0} {
        flow_fail "$outline_def has no rows"
    }
    set to_um [expr {1.0 / $def_units}]
    set core_width [expr {($row_x1 - $row_x0) * $to_um}]
    set core_height [expr {($row_y1 - $row_y0) * $to_um}]
    initialize_floorplan -site CoreSite \
        -die_area [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] {expr {$value * $to_um}}] \
        -core_area [lmap value [list $row_x0 $row_y0 $row_x1 $row_y1] {expr {$value * $to_um}}]
} else {
    set core_area [expr {($placed_area + $macro_area) / $utilization}]
    set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
    set core_width [expr {$site_width * round($core_height * $aspect / $site_width)}]
    # a level may keep the core of an earlier release, so that a new layout keeps its outline
    if {[info exists ::env(FLOOR_CORE)] && $::env(FLOOR_CORE) ne ""} {
        utl::report "core from the cell area [format %.2f $core_width] x [format %.2f $core_height] um, kept at $::env(FLOOR_CORE) um"
        lassign $::env(FLOOR_CORE) core_width core_height
    }
    initialize_floorplan -site CoreSite \
        -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}

# tracks as the kit lays them
set tracks [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/tracks.info]
set pitches {}
while {[gets $tracks line] >= 0} {
    if {[llength $line] == 4} {
        lassign $line layer axis offset pitch
        dict set pitches $layer $axis [list $offset $pitch]
    }
}
close $tracks
dict for {layer axes} $pitches {
    lassign [dict get $axes X] x_offset x_pitch
    lassign [dict get $axes Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# macros by master and instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc find_one {master pattern} {
    set found [find_macro $master $pattern]
    if {[llength $found] != 1} {
        flow_fail "[llength $found] instances of $master match $pattern, not one"
    }
    return [lindex $found 0]
}

set seg_master RM_IHPSG13_2P_512x32_c2_bm_bist
set delay_master RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist

set upper_even [find_one $seg_master *seg_upper_even*]
set upper_odd [find_one $seg_master *seg_upper_odd*]
set lower_even [find_one $seg_master *seg_lower_even*]
set lower_odd [find_one $seg_master *seg_lower_odd*]

set delay_lines [find_macro $delay_master *]
if {[llength $delay_lines] != 2} {
    flow_fail "[llength $delay_lines] delay line macros, not two"
}

# ray-table banks by the number in their name
set banks {}
foreach inst [find_macro $bank_master *] {
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> number]} {
        flow_fail "no bank number in [$inst getName]"
    }
    dict set banks $number $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    flow_fail "ray-table banks [dict keys $banks], not 0 to 3"
}

if {[llength [macro_insts]] != 10} {
    flow_fail "[llength [macro_insts]] macros, not ten"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

lassign [macro_size $upper_even] seg_width seg_height
lassign [macro_size [lindex $delay_lines 0]] delay_width delay_height
lassign [macro_size [dict get $banks 0]] bank_width bank_height

# zones
set left [expr {$margin_x + $edge_gap}]
# The delay lines' channel may be wider than the others, since the middle zone above them holds
# no macro.
set delay_channel $channel
if {[info exists ::env(FLOOR_DELAY_CHANNEL)] && $::env(FLOOR_DELAY_CHANNEL) ne ""} {
    set delay_channel $::env(FLOOR_DELAY_CHANNEL)
}
# The north-west pair may stand farther from the west edge than the south-west one, for a wider
# strip where its channel meets the edge; beside it the middle zone holds no macro.
set left_north $left
if {[info exists ::env(FLOOR_NORTH_WEST_STRIP)] && $::env(FLOOR_NORTH_WEST_STRIP) ne ""} {
    set left_north [expr {$margin_x + $::env(FLOOR_NORTH_WEST_STRIP) + $halo}]
}
set right [expr {$margin_x + $core_width - $edge_gap}]
set bottom [expr {$margin_y + $edge_gap}]
set top [expr {$margin_y + $core_height - $edge_gap}]
# a strip of its own along the south and north edges, where the macros' long sides face them
if {[info exists ::env(FLOOR_STRIP_SOUTH_NORTH)] && $::env(FLOOR_STRIP_SOUTH_NORTH) ne ""} {
    set bottom [expr {$margin_y + $::env(FLOOR_STRIP_SOUTH_NORTH) + $halo}]
    set top [expr {$margin_y + $core_height - $::env(FLOOR_STRIP_SOUTH_NORTH) - $halo}]
}
set west_end [expr {$left + $seg_width}]
set east_start [expr {$right - $bank_width}]
set middle_start [expr {($west_end + $east_start - $delay_width) / 2}]
set side_gap [expr {$middle_start - $west_end}]
# the channel beside the middle zone, by default the face-to-face channel
set side_channel [expr {[info exists ::env(FLOOR_SIDE_CHANNEL)] && $::env(FLOOR_SIDE_CHANNEL) ne "" ? $::env(FLOOR_SIDE_CHANNEL) : $channel}]
if {$side_gap < 2 * $halo + $side_channel} {
    flow_fail "the core is too narrow for the zones: [format %.1f $side_gap] um between them"
}
set input_band [expr {$top - $bottom - 4 * $seg_height - 2 * $channel}]
if {$input_band < 2 * $halo + $channel} {
    flow_fail "the core is too low for the west pairs: [format %.1f $input_band] um between them"
}

# Each pair stands face to face: the south macro mirrored (MX), its pins on the top edge,
# the north one in R0 with its pins on the bottom edge, and the channel between them.
proc place_pair {south north x y_south channel} {
    set height [lindex [macro_size $south] 1]
    place_at $south $x $y_south MX
    place_at $north $x [expr {$y_south + $height + $channel}] R0
}

proc place_at {inst x y orient} {
    set x [expr {0.48 * round($x / 0.48)}]
    set y [expr {$::margin_y + 3.78 * round(($y - $::margin_y) / 3.78)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

if {$outline_def ne ""} {
    set orients {N R0 FS MX}
    foreach inst [macro_insts] {
        set pattern "\n *- [string map {. \\. [ \\[ ] \\]} [$inst getName]] [[$inst getMaster] getName] \\+ (?:FIXED|PLACED|FIRM) \\( (\\d+) (\\d+) \\) (N|FS) ;"
        if {![regexp $pattern $text -> x y orient]} {
            flow_fail "$outline_def does not place [$inst getName]"
        }
        place_macro -macro_name [$inst getName] -location [list [expr {$x * $to_um}] [expr {$y * $to_um}]] \
            -orientation [dict get $orients $orient]
    }
} else {
    place_pair $upper_even $upper_odd $left $bottom $channel
    place_pair $lower_even $lower_odd $left_north [expr {$top - 2 * $seg_height - $channel}] $channel
    place_pair [lindex $delay_lines 0] [lindex $delay_lines 1] $middle_start $bottom $delay_channel
    place_pair [dict get $banks 0] [dict get $banks 1] $east_start $bottom $channel
    place_pair [dict get $banks 2] [dict get $banks 3] $east_start [expr {$top - 2 * $bank_height - $channel}] $channel
}

foreach inst [macro_insts] {
    $inst setPlacementStatus FIRM
}
check_macros $halo

# no rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    if {![llength $names]} {
        flow_fail "no port matches $pattern"
    }
    return $names
}

# Pins in another level's order: along each edge, the positions that place_pins chose are
# given to the pins in the order in which that level's floorplan has them on the same edge.
proc pin_edge {x0 y0 x1 y1 die} {
    lassign $die dx0 dy0 dx1 dy1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set distances [list west [expr {$x - $dx0}] east [expr {$dx1 - $x}] south [expr {$y - $dy0}] north [expr {$dy1 - $y}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $least} {
            set best $side
            set least $distance
        }
    }
    return [list $best [expr {$best in {west east} ? $y : $x}]]
}

proc order_pins {order_def} {
    set file [open $order_def]
    set text [read $file]
    close $file
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> dx0 dy0 dx1 dy1]} {
        flow_fail "$order_def gives no die area"
    }
    if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pin_text]} {
        flow_fail "$order_def has no pins"
    }
    set pins [regexp -all -inline {\n *- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE \w+\s+\+ PORT\s+\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $pin_text]
    if {[llength $pins] / 8 != $pin_count} {
        flow_fail "$order_def: [expr {[llength $pins] / 8}] pins read of $pin_count"
    }
    set old {}
    foreach {- name x0 y0 x1 y1 x y} $pins {
        lassign [pin_edge [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] [list $dx0 $dy0 $dx1 $dy1]] side along
        dict lappend old $side [list $name $along]
    }
    set die_box [[block] getDieArea]
    set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
    set new {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin_list [$bterm getBPins]
        if {[llength $pin_list] != 1} {
            flow_fail "port [$bterm getName] has [llength $pin_list] pins, not one"
        }
        set pin [lindex $pin_list 0]
        set box [$pin getBBox]
        lassign [pin_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax] $die] side along
        dict lappend new $side [list $bterm $along [lindex [$pin getBoxes] 0]]
    }
    foreach side [dict keys $new] {
        set here [lsort -real -index 1 [dict get $new $side]]
        set names [lmap item [lsort -real -index 1 [expr {[dict exists $old $side] ? [dict get $old $side] : {}}]] {lindex $item 0}]
        set here_names [lsort [lmap item $here {[lindex $item 0] getName}]]
        if {[lsort $names] ne $here_names} {
            flow_fail "the $side edge holds other pins than in $order_def"
        }
        # each pin's box, layer and place, taken before any is moved
        set places {}
        foreach item $here {
            set box [lindex $item 2]
            lappend places [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach name $names place $places {
            set bterm [[block] findBTerm $name]
            set pin [lindex [$bterm getBPins] 0]
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $bterm]
            lassign $place layer x0 y0 x1 y1
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
            $pin setPlacementStatus PLACED
        }
    }
}

set input_band_bottom [expr {$bottom + 2 * $seg_height + $channel + $halo}]
set input_band_top [expr {$top - 2 * $seg_height - $channel - $halo}]
set output_band_bottom [expr {$bottom + 2 * $bank_height + $channel + $halo}]
set output_band_top [expr {$top - 2 * $bank_height - $channel - $halo}]
set middle_end [expr {$middle_start + $delay_width}]

if {$outline_def ne ""} {
    if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pin_text]} {
        flow_fail "$outline_def has no pins"
    }
    set pins [regexp -all -inline {\n *- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE \w+\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $pin_text]
    if {[llength $pins] / 9 != $pin_count || $pin_count != [llength [[block] getBTerms]]} {
        flow_fail "$outline_def: [expr {[llength $pins] / 9}] pins read of $pin_count, the block has [llength [[block] getBTerms]]"
    }
    set scale [expr {double([[block] getDefUnits]) / $def_units}]
    foreach {- name layer x0 y0 x1 y1 x y} $pins {
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} {
            flow_fail "$outline_def has pin $name, which the block lacks"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
        $bpin setPlacementStatus PLACED
    }
} else {
    set_io_pin_constraint -pin_names [concat [port_names clk] [port_names rst_n]] -region left:[expr {$margin_y + 20}]-200
    set_io_pin_constraint -pin_names [port_names smp_*] -region left:$input_band_bottom-$input_band_top
    set_io_pin_constraint -pin_names [port_names snd_*] -region right:$output_band_bottom-$output_band_top
    set_io_pin_constraint -pin_names [port_names apb_*] -region top:$middle_start-$middle_end
    set_io_pin_constraint -pin_names [concat [port_names scan_*] [port_names test_mode]] -region bottom:$middle_start-$middle_end
    place_pins -hor_layers Metal3 -ver_layers Metal4
    if {[info exists ::env(FLOOR_PIN_ORDER)] && $::env(FLOOR_PIN_ORDER) ne ""} {
        order_pins $::env(FLOOR_PIN_ORDER)
    }
}

set report [open $reports/floorplan.rpt w]
puts $report "standard cells      [format %10.0f $cell_area] um2"
puts $report "scan flop increase  [format %10.0f $scan_area] um2"
puts $report "repair allowance    [format %10.1f [expr {100 * $growth}]] %"
puts $report "spare allowance     [format %10.1f [expr {100 * $spares}]] %"
puts $report "macros              [format %10.0f $macro_area] um2"
puts $report "core                [format %10.1f $core_width] x [format %.1f $core_height] um"
puts $report "core area           [format %10.0f [expr {$core_width * $core_height}]] um2"
if {$outline_def ne ""} {
    puts $report "outline, macros, pins from $outline_def"
}
if {$placed_ratio ne ""} {
    puts $report "placed area ratio   [format %10.3f $placed_ratio]"
    puts $report "placed estimate     [format %10.0f $placed_area] um2"
}
puts $report "expected utilization [format %9.1f [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]] %"
puts $report "zone gaps           [format %10.1f $side_gap] um beside the middle zone, [format %.1f $input_band] um input band"
foreach inst [macro_insts] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

save_stage 2_floorplan
