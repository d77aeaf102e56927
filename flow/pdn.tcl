source [file dirname [info script]]/setup.tcl

load_stage 3_scan

# supplies: cells, and both SRAM supplies on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal1 straps' offset from the core's west edge. A level may ask for the offset at
# which a strap of each net crosses the most row length, counted over the row segments that
# straps of both nets cross, so that rows cut short between macros reach both supplies straight
# up; the released levels keep 13.6 um.
set strap_width 2.2
set strap_spacing 4.0
set strap_pitch 75.6
set strap_offset 13.6
if {[info exists ::env(PDN_STRAP_OFFSET)] && $::env(PDN_STRAP_OFFSET) eq "rows"} {
    set core_x0 [microns [[[block] getCoreArea] xMin]]
    set segments {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend segments [list [expr {[microns [$box xMin]] - $core_x0}] [expr {[microns [$box xMax]] - $core_x0}]]
    }
    # a strap crosses a segment if it lies wholly over it; the first net's strap is centred at
    # the offset, the second's one width and spacing further east
    proc crosses {offset x0 x1} {
        set pitch $::strap_pitch
        set half [expr {$::strap_width / 2}]
        set first [expr {ceil(($x0 + $half - $offset) / $pitch)}]
        return [expr {$offset + $first * $pitch + $half <= $x1}]
    }
    set best_offset ""
    for {set step 0} {$step * 0.24 < $strap_pitch} {incr step} {
        set offset [expr {$step * 0.24}]
        set both 0.0
        foreach segment $segments {
            lassign $segment x0 x1
            if {[crosses $offset $x0 $x1] && [crosses [expr {$offset + $strap_width + $strap_spacing}] $x0 $x1]} {
                set both [expr {$both + $x1 - $x0}]
            }
        }
        if {$best_offset eq "" || $both > $best_both
                || ($both == $best_both && abs($offset - 13.6) < abs($best_offset - 13.6))} {
            set best_offset $offset
            set best_both $both
        }
    }
    set strap_offset $best_offset
    set total 0.0
    foreach segment $segments {
        set total [expr {$total + [lindex $segment 1] - [lindex $segment 0]}]
    }
    utl::report "TopMetal1 strap offset [format %.2f $strap_offset] um: [format %.0f $best_both] of [format %.0f $total] um of rows in segments crossed by a strap of each net"
}

# core grid: Metal1 rails, TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins, tied up to TopMetal1
set srams [lmap inst [macro_insts] {$inst getName}]
define_pdn_grid -macro -name sram -voltage_domains CORE -instances $srams -halo $::env(FLOOR_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies
save_stage 4_power
