# ============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ============================================================================
# openroad -exit -no_init scripts/check_floorplan.tcl, with PLATFORM_DIR and
# CHECK_DEF set. Prints PASS or FAIL for each target and ends with
# FLOORPLAN PASS or FLOORPLAN FAIL.

set kit $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
    read_lef $kit/lef/$lef
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failed 0

proc verdict {name problems} {
    global failed
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems] found, such as [lrange $problems 0 4]"
        set failed 1
    } else {
        puts "PASS $name"
    }
}

proc um {value} {
    global micron
    return [expr {$value / $micron}]
}

# ---------------------------------------------------------------- flow settings
proc setting {file pattern} {
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp -line $pattern $text -> value]} {
        return ""
    }
    return $value
}
# Signals route from M2 up to M7 at most; a fix stage may hold its routes
# lower.
set problems {}
foreach script [glob flow/*.tcl] {
    set layers [setting $script {set_routing_layers -signal (\S+)}]
    if {$layers ne "" && ![regexp {^M2-M[2-7]$} $layers]} { lappend problems "$script routes signals on $layers" }
}
verdict "flow settings (signals from M2 to M7 at most)" $problems

# ---------------------------------------------------------------- outline
set die [$block getDieArea]
# The die polygon is read from the DEF's DIEAREA statement.
set in [open $::env(CHECK_DEF)]
regexp {DIEAREA([^;]*);} [read $in] -> outline
close $in
set points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $outline]
set points [lmap point $points { string trim $point "() " }]
set right [um [$die xMax]]
set top   [um [$die yMax]]
set problems {}
if {[llength $points] != 6} {
    lappend problems "die has [llength $points] vertices, not the 6 of an L"
}
foreach point $points {
    lassign $point x y
    if {$x > [$die xMin] && $y > [$die yMin] && $x < [$die xMax] && $y < [$die yMax]} {
        set corner_x [um $x]
        set corner_y [um $y]
    }
}
if {![info exists corner_x]} {
    lappend problems "no inner corner"
    set corner_x $right
    set corner_y $top
}
if {abs($right / $top - 1.4) > 0.01}        { lappend problems "bounding box $right x $top" }
if {abs($corner_x / $right - 0.5) > 0.01}   { lappend problems "notch starts at x $corner_x" }
if {abs($corner_y / $top - 0.5) > 0.01}     { lappend problems "notch starts at y $corner_y" }
verdict "L outline with the upper right quarter notched" $problems

proc in_notch {x0 y0 x1 y1} {
    global corner_x corner_y
    return [expr {$x1 > $corner_x + 1e-3 && $y1 > $corner_y + 1e-3}]
}

# ---------------------------------------------------------------- utilization
# Cells, taps and macros over the L-shaped core. The start is 46%; taps,
# scan, port buffers and repair may add up to 10 points by placement.
set core [$block getCoreArea]
set margin [um [expr {[$core xMin] - [$die xMin]}]]
set core_l [expr {($right - 2 * $margin) * ($corner_y - 2 * $margin) + \
                  ($corner_x - 2 * $margin) * ($top - $corner_y)}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set placed [expr {100 * $cell_area / $core_l}]
set problems {}
if {$placed < 46 || $placed > 56} {
    lappend problems [format "%.1f%% of the L core" $placed]
}
verdict [format "utilization %.1f%% of the L core (%.0f um2)" $placed $core_l] $problems

# A build that starts under a ceiling (speed grade 1067: 48%) names its
# floorplan log in START_LOG and the ceiling in START_MAX. The floorplan
# prints the starting utilization: synthesized cells, flip-flops at their
# scan size, and banks over the L core.
if {[info exists ::env(START_MAX)] && $::env(START_MAX) ne ""} {
    set problems {}
    set start ""
    if {![file readable $::env(START_LOG)]} {
        lappend problems "no floorplan log $::env(START_LOG)"
    } else {
        set in [open $::env(START_LOG)]
        regexp -line {^L core: .* utilization ([\d.]+)%} [read $in] -> start
        close $in
        if {$start eq ""} {
            lappend problems "no starting utilization in $::env(START_LOG)"
        } elseif {$start > $::env(START_MAX)} {
            lappend problems "$start% at the start"
        }
    }
    verdict "starting utilization $start% at most $::env(START_MAX)%" $problems
}

# ---------------------------------------------------------------- notch
set problems {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend problems [$inst getName]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend problems [$row getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
                lappend problems "[$net getName] strap"
            }
        }
    }
}
verdict "nothing in the notch" $problems

# ---------------------------------------------------------------- macros
# Keep-out: no cell within 1.08 um of a bank. Spacing: 10 um between banks.
# Orientation: the edge that holds a bank's signal pins faces the inner corner.
set keep_out 1.08
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [$macro getBBox]
        if {[$box xMax] > [$halo xMin] - $keep_out * $micron + 1 && [$box xMin] < [$halo xMax] + $keep_out * $micron - 1 &&
            [$box yMax] > [$halo yMin] - $keep_out * $micron + 1 && [$box yMin] < [$halo yMax] + $keep_out * $micron - 1} {
            lappend problems "[$inst getName] at [$macro getName]"
        }
    }
}
verdict "keep-out of $keep_out um around the banks" $problems

set problems {}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {max($gap_x, $gap_y) < 10 * $micron} {
            lappend problems "[$first getName] [$second getName]"
        }
    }
}
verdict "banks 10 um or more apart" $problems

set problems {}
foreach macro $macros {
    set xs {}
    set ys {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach entry [$iterm getGeometries] {
            set geometry [lindex $entry end]
            lappend xs [expr {([$geometry xMin] + [$geometry xMax]) / 2.0}]
            lappend ys [expr {([$geometry yMin] + [$geometry yMax]) / 2.0}]
        }
    }
    set box [$macro getBBox]
    set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set pin_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set toward_pins_x [expr {$pin_x - $centre_x}]
    set toward_pins_y [expr {$pin_y - $centre_y}]
    set toward_corner_x [expr {$corner_x * $micron - $centre_x}]
    set toward_corner_y [expr {$corner_y * $micron - $centre_y}]
    set facing [expr {$toward_pins_x * $toward_corner_x + $toward_pins_y * $toward_corner_y}]
    if {$facing <= 0} {
        lappend problems "[$macro getName] [$macro getOrient]"
    }
}
verdict "bank pin edges face the inner corner" $problems

# ---------------------------------------------------------------- pin sides
proc edge_of {bterm} {
    global right top corner_x corner_y micron
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            set layer [[$box getTechLayer] getName]
            if {$x0 < 1e-3}                                          { return [list west $layer] }
            if {$y0 < 1e-3}                                          { return [list south $layer] }
            if {abs($x1 - $right) < 1e-3 && $y1 <= $corner_y + 1e-3} { return [list east $layer] }
            if {abs($x1 - $corner_x) < 1e-3 && $y0 >= $corner_y}     { return [list notch $layer] }
            if {abs($y1 - $corner_y) < 1e-3 && $x0 >= $corner_x}     { return [list notch $layer] }
            return [list inside $layer]
        }
    }
    return [list none none]
}

set sides {
    roi_*       notch
    axi_*       south
    bin_*       east
    ring_*      west
    scan_*      west
    clk         notch
    rst_n       notch
}
set problems {}
set layer_problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [edge_of $bterm] edge layer
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$edge ne $wanted} {
        lappend problems "$name on $edge"
    }
    if {[scan $layer M%d level] != 1 || $level > 7} {
        lappend layer_problems "$name on $layer"
    }
}
verdict "pin sides by interface" $problems

set problems {}
foreach name {clk rst_n} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        set box [$bpin getBBox]
        set distance [expr {abs([um [$box xMin]] - $corner_x) + abs([um [$box yMin]] - $corner_y)}]
        if {$distance > 5} { lappend problems "$name [format %.1f $distance] um from the inner corner" }
    }
}
verdict "clock and reset at the inner corner" $problems

# ---------------------------------------------------------------- routing layers
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[scan [[$shape getTechLayer] getName] M%d level] == 1 && $level > 7} {
            lappend layer_problems "[$net getName] wire on M$level"
        }
    }
}
verdict "signals on M7 and below" $layer_problems

# ---------------------------------------------------------------- scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_port {net} {
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [driver_of $net]
        if {$inst eq ""} { return "" }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flip-flop or port behind a data net, through buffers and inverters.
proc data_source {net} {
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [driver_of $net]
        if {$inst eq ""} { return "" }
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Scan inputs and scan outputs that a net reaches through buffers and
# inverters. Timing repair can rebuffer a scan net with a pair of inverters,
# which keeps the chain, and a flop's output also feeds functional
# inverters, so other output ports are not scan loads.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set chain_problems {}
set length_problems {}
set clock_problems {}
set end_problems {}
set on_chain [dict create]
set longest 0
for {set chain 0} {$chain < 32} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_problems "scan_in\[$chain\] missing"
        continue
    }
    set members {}
    set loads [scan_loads [$port getNet]]
    while {[llength $loads] == 1 && [string match *_p_odb__dbInst [lindex $loads 0]]} {
        set inst [lindex $loads 0]
        if {[dict exists $on_chain $inst]} {
            lappend chain_problems "[$inst getName] twice"
            break
        }
        dict set on_chain $inst $chain
        lappend members $inst
        set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    if {$loads ne [list "scan_out\[$chain\]"]} {
        lappend chain_problems "chain $chain ends at {$loads}"
    }
    set longest [expr {max($longest, [llength $members])}]
    if {[llength $members] > 600} {
        lappend length_problems "chain $chain has [llength $members]"
    }
    set clocks [lsort -unique [lmap inst $members { clock_port [[$inst findITerm CLK] getNet] }]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk ring_clk}} {
        lappend clock_problems "chain $chain on {$clocks}"
    } elseif {($chain == 0) != ([lindex $clocks 0] eq "ring_clk")} {
        lappend clock_problems "chain $chain on [lindex $clocks 0]"
    }
    if {[llength $members]} {
        set last [lindex $members end]
        set source [data_source [[$last findITerm D] getNet]]
        set own [clock_port [[$last findITerm CLK] getNet]]
        if {$source in {rst_n ring_rst_n} ||
            ([string match *_p_odb__dbInst $source] && [clock_port [[$source findITerm CLK] getNet]] ne $own)} {
            lappend end_problems "chain $chain ends on [$last getName]"
        }
    }
}
foreach inst $flops {
    if {![dict exists $on_chain $inst]} {
        lappend chain_problems "[$inst getName] on no chain"
    }
}
verdict "32 chains from scan_in to scan_out, every flip-flop on one" $chain_problems
verdict "chains of 600 flip-flops or fewer (longest $longest)" $length_problems
verdict "one clock per chain, ring_clk on chain 0" $clock_problems
verdict "no chain ends on a first synchronizer stage" $end_problems

# ---------------------------------------------------------------- verdict
if {$failed} {
    puts "FLOORPLAN FAIL"
    exit 1
}
puts "FLOORPLAN PASS"
