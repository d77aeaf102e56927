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

foreach name {SPARE_REACH SPARE_SHARE} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        puts "FAIL: setting $name is not given as a number"
        exit 1
    }
}
set reach $::env(SPARE_REACH)
set share_least $::env(SPARE_SHARE)
set step 5.0

# spare cells by name, as the spare stage makes them
set pattern {^spare_(g[0-9]+|unwrap|regfile)_(nand2|nor2|inv|mux2|xor2|a21oi|clk_flop|apb_flop|tie)_[0-9]+$}
set gate_kinds {nand2 nor2 inv mux2 xor2 a21oi}
set spares {}
set placed 0
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    incr placed
    if {![regexp $pattern [$inst getName] -> group kind]} continue
    if {$kind eq "tie"} {
        if {![$inst isDoNotTouch]} {
            fail "tie [$inst getName] is not dont_touch"
        }
        continue
    }
    lappend spares $inst
    dict lappend groups $group $kind
    set flop [expr {[$master findMTerm CLK] ne "NULL"}]
    if {$flop && [$inst isDoNotTouch]} {
        fail "spare flop [$inst getName] is dont_touch, which stops the clock tree builder"
    }
    if {!$flop && ![$inst isDoNotTouch]} {
        fail "spare gate [$inst getName] is not dont_touch"
    }
}
if {![llength $spares]} {
    fail "no spare cell found"
}

# share of the placed cells (fill and decap left out)
set share [expr {$placed ? 100.0 * [llength $spares] / $placed : 0.0}]
note [format "spare cells %d of %d placed cells, %.2f %%" [llength $spares] $placed $share]
if {$share < $share_least} {
    fail [format "spares are %.2f %% of the placed cells, less than %s %%" $share $share_least]
}

# every group with each gate kind and two clk flops
set kinds_count {}
set incomplete {}
dict for {group kinds} $groups {
    foreach kind $kinds {
        dict incr kinds_count $kind
    }
    if {[string match g* $group]} {
        set missing [lmap kind $gate_kinds {expr {$kind in $kinds ? [continue] : $kind}}]
        if {[llength $missing] || [llength [lsearch -all $kinds clk_flop]] < 2} {
            lappend incomplete $group
        }
    }
}
note "spare cells by kind: [lsort -stride 2 $kinds_count]"
note "spare groups [dict size $groups]"
if {[llength $incomplete]} {
    fail "[llength $incomplete] groups miss a gate kind or a clk flop, such as [lrange $incomplete 0 4]"
}

# the clock gate that drives a flop, through the clock tree's buffers and inverters
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "net [$net getName]"
        }
        set source [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$source getMaster] getName]]} {
            return [$source getName]
        }
        set net [[lindex [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    return ""
}
set apb_flops {}
foreach cell [all_registers -clock apb_pclk -edge_triggered -cells] {
    dict set apb_flops [[sta::sta_to_db_inst $cell] getName] 1
}

# the clusters beside the unwrapper and the register file
foreach {group clock least_gates least_flops} {unwrap unwrap 20 4 regfile apb_pclk 10 3} {
    set gates 0
    set flops 0
    foreach inst $spares {
        if {![string match spare_${group}_* [$inst getName]]} continue
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            incr gates
        } elseif {$clock eq "unwrap" && [string match u_unwrap.* [clock_source $inst]]} {
            incr flops
        } elseif {$clock eq "apb_pclk" && [dict exists $apb_flops [$inst getName]]} {
            incr flops
        }
    }
    note "cluster $group: $gates gates, $flops flops on its clock"
    if {$gates < $least_gates || $flops < $least_flops} {
        fail "cluster $group holds $gates gates and $flops flops on its clock, less than $least_gates and $least_flops"
    }
}

# Each block of points takes as candidates only the cells that can be nearest to any of its
# points: those within the distance of the block centre's nearest cell plus the block diagonal.
set cells {}
foreach inst $spares {
    set box [$inst getBBox]
    lappend cells [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]]
}
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set columns [expr {int(floor(($x1 - $x0) / $step)) + 1}]
set lines [expr {int(floor(($y1 - $y0) / $step)) + 1}]
set span 10
set diagonal [expr {hypot($span * $step, $span * $step)}]
set worst -1.0
set points 0
set beyond 0
if {[llength $cells]} {
    for {set block_column 0} {$block_column < $columns} {incr block_column $span} {
        for {set block_line 0} {$block_line < $lines} {incr block_line $span} {
            set cx [expr {$x0 + ($block_column + $span / 2.0) * $step}]
            set cy [expr {$y0 + ($block_line + $span / 2.0) * $step}]
            set nearest Inf
            foreach cell $cells {
                set distance [expr {hypot([lindex $cell 0] - $cx, [lindex $cell 1] - $cy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            set candidates [lmap cell $cells {
                expr {hypot([lindex $cell 0] - $cx, [lindex $cell 1] - $cy) <= $nearest + $diagonal ? $cell : [continue]}
            }]
            for {set column $block_column} {$column < min($block_column + $span, $columns)} {incr column} {
                set px [expr {min($x0 + $column * $step, $x1)}]
                for {set line $block_line} {$line < min($block_line + $span, $lines)} {incr line} {
                    set py [expr {min($y0 + $line * $step, $y1)}]
                    set best Inf
                    foreach cell $candidates {
                        lassign $cell sx sy
                        set distance [expr {hypot($sx - $px, $sy - $py)}]
                        if {$distance < $best} {
                            set best $distance
                            set best_cell $cell
                        }
                    }
                    incr points
                    if {$best > $reach} {
                        incr beyond
                    }
                    if {$best > $worst} {
                        set worst $best
                        set worst_place [list $px $py [lindex $best_cell 2]]
                    }
                }
            }
        }
    }
    lassign $worst_place px py name
    note [format "core points %d on a %.0f um grid, worst at (%.1f, %.1f) um, %.1f um from %s" $points $step $px $py $worst $name]
    if {$beyond} {
        fail [format "%d core points lie farther than %s um from a spare cell, the worst %.1f um" $beyond $reach $worst]
    }
}

puts "spare reach check of $design"
foreach line $notes {
    puts "  $line"
}
if {[llength $failures]} {
    foreach line $failures {
        puts "FAIL: $line"
    }
    puts "spare reach check: FAILED"
    exit 1
}
puts "spare reach check: passed"
