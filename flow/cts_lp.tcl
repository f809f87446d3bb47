# ============================================================================
# cts_lp.tcl : clock trees, gated bank branches and repair, release 1.3
# ============================================================================

read_db $::env(LAYOUT_DIR)/3_4_detail_place.odb
set timing_corners {slow fast}
source [file join [file dirname [info script]] settings_lp.tcl]
read_constraints constraints/rroi_flow.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- bank clock pins
# Each bank's gate and its SRAM leave the clock nets before the tree is
# built, so that the tree is balanced over the registers alone. Each bank
# gets a gated branch of its own below, timed to the registers that drive
# its pins and take its data, which the tree builder would not do for a
# macro behind a gate.
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [$block findInst [string map {.u_ram .u_gate.u_icg} [$inst getName]]]
    if {$gate eq "NULL"} {
        error "no bank gate for [$inst getName]"
    }
    [$inst findITerm clk] disconnect
    [$gate findITerm CLK] disconnect
    lappend banks [list $inst $gate]
}

# ---------------------------------------------------------------- trees
# clk enters at the inner corner of the L, the middle of its registers, so
# one tree reaches both legs; ring_clk enters on the west edge beside the
# ring station and gets a small tree of its own. Both are built of LVT
# BUFx12 cells, with the clock wires estimated on M5.
#
# The longest way from the clk pin runs to the far ends of the two legs.
# A repeater every sixth of it keeps every edge inside the tree, not only
# those at the registers, under 50 ps at the slow corner. The leaves aim at
# 45 ps there, below the sign-off limit of 60 ps at the typical corner, so
# that routing keeps a margin. Leaf clusters span at most 20 um, under the
# 27.5 um pitch of the banks, so that no leaf reaches across a bank to
# registers on its far side. A skew of 30 ps keeps the port registers near
# the mean arrival.
set core [$block getCoreArea]
set clock_pin [[[$block findBTerm clk] getBPins] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $micron}]
set clock_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $micron}]
set farthest 0.0
foreach {x y} [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMax] / double($micron)}] \
                    [expr {[$core xMax] / double($micron)}] [expr {[$core yMin] / double($micron)}]] {
    set farthest [expr {max($farthest, abs($x - $clock_x) + abs($y - $clock_y))}]
}
set buffer_distance [expr {round($farthest / 6)}]
set leaf_slew   45
set leaf_span   20
set skew_limit  30
puts [format "clk pin at (%.1f, %.1f), farthest core corner %.1f um away, buffers every %d um" \
          $clock_x $clock_y $farthest $buffer_distance]

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -distance_between_buffers $buffer_distance \
    -max_slew $leaf_slew \
    -max_skew $skew_limit \
    -sink_clustering_max_diameter $leaf_span

# ---------------------------------------------------------------- gated bank branches
# Each bank's gate is placed at the head of its branch, next to a tap on
# the ungated part of the tree, and drives a chain of BUFx12 cells to the
# SRAM's clock pin, so that the chain is gated too. The tap is chosen by
# timing: the bank's clock, gate included, must arrive when that of the
# registers that drive the bank's pins and take its data does.
set ::clock_tree_built 1
read_constraints constraints/rroi_flow.sdc
estimate_parasitics -placement

proc rise_arrival {pin {scene slow}} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc rise_slew {pin {scene slow}} {
    with_output_to_variable text { report_slews -scene $scene -digits 3 $pin }
    if {![regexp {\^ ([-\d.]+):([-\d.]+)} $text -> fastest slowest]} {
        error "no rising slew at [get_full_name $pin]"
    }
    return $slowest
}

# Nets that carry clk from the port through buffers alone.
proc ungated_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend found {*}[ungated_nets [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The registers that drive the bank's inputs and take its outputs.
proc neighbour_clock_pins {bank} {
    set pins {}
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        set pin [get_pins [pin_name $iterm]]
        if {[$iterm isInputSignal]} {
            foreach start [get_fanin -to $pin -startpoints_only] {
                if {[get_property $start is_register_clock]} { lappend pins $start }
            }
        } else {
            foreach end [get_fanout -from $pin -endpoints_only] {
                set clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
                if {[llength $clock]} { lappend pins $clock }
            }
        }
    }
    return [lsort -unique $pins]
}

proc mean_arrival {pins scene} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [rise_arrival $pin $scene]}]
    }
    return [expr {$total / [llength $pins]}]
}

set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set taps {}
foreach net [ungated_nets [[$block findBTerm clk] getNet]] {
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend taps [list $net $x $y [rise_arrival [get_pins [pin_name $iterm]]]]
    }
}
puts "ungated clk nets: [llength [lsort -unique [lmap tap $taps { lindex $tap 0 }]]], taps: [llength $taps]"

# The gate sits on the tap and the chain's buffers are spaced as the
# tree's own, the last at the bank's pin, so that neither the tree's net
# nor the pin carries a long wire. The gate drives the first stretch.
proc build_branch {bank gate index tap x0 y0 x1 y1 count} {
    global block buffer_master
    $gate setLocation [expr {round($x0)}] [expr {round($y0)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $tap
    set chain {}
    set driver [[$gate findITerm GCLK] getNet]
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $buffer_master "bank_clock_buffer_${index}_$step"]
        set net    [odb::dbNet_create $block "bank_clock_${index}_$step"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driver
        [$buffer findITerm Y] connect $net
        set share [expr {double($step + 1) / $count}]
        $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
        $buffer setPlacementStatus PLACED
        lappend chain $buffer $net
        set driver $net
    }
    [$bank findITerm clk] connect $driver
    return $chain
}

# The gate is sized up from ICGx1 until its output edge is sharp enough.
proc size_gate {gate} {
    global db bank_gate_cells bank_gate_slew
    foreach cell $bank_gate_cells {
        $gate swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        if {[rise_slew [get_pins [$gate getName]/GCLK]] <= $bank_gate_slew} break
    }
    return $cell
}

proc remove_branch {bank gate chain} {
    [$bank findITerm clk] disconnect
    [$gate findITerm CLK] disconnect
    foreach {buffer net} $chain {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# At the slow corner the bank sees the tap's arrival plus the gate's delay,
# about 25 ps, 12 ps for each buffer and 0.35 ps per um. The taps within
# 80 um of the bank's clock pin (or twice that until one is found), each
# with the chain's least length and one buffer more, are ranked by the
# error of this estimate, with 0.1 ps per um added so that a short chain
# wins a tie. The eight best are built in turn, and the one whose measured
# arrival lies nearest the target is kept.
set branches {}
set index 0
foreach pair [lsort -index 0 $banks] {
    lassign $pair bank gate
    set neighbours [neighbour_clock_pins $bank]
    set target [mean_arrival $neighbours slow]

    set pin [[$bank findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set ranked {}
    for {set reach 80.0} {![llength $ranked]} {set reach [expr {2 * $reach}]} {
        foreach tap $taps {
            lassign $tap net x y arrival
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
            if {$distance > $reach} continue
            set least [expr {max(1, int(ceil($distance / $buffer_distance)))}]
            foreach count [list $least [expr {$least + 1}]] {
                set guess [expr {$arrival + $bank_gate_delay + 25 + 12 * $count + 0.35 * $distance}]
                lappend ranked [list [expr {abs($guess - $target) + 0.1 * $distance}] $net $distance $x $y $count $arrival]
            }
        }
    }
    set ranked [lsort -real -index 0 $ranked]

    set best ""
    foreach candidate [lrange $ranked 0 7] {
        lassign $candidate guess tap distance x y count tap_arrival
        set chain [build_branch $bank $gate $index $tap $x $y $pin_x $pin_y $count]
        set gate_cell [size_gate $gate]
        set arrival [rise_arrival [get_pins [$bank getName]/clk]]
        remove_branch $bank $gate $chain
        set error [expr {abs($arrival - $target)}]
        puts [format "  trial %-24s %6.1f um, %s, %d buffers, tap %6.1f ps, bank %6.1f ps, target %6.1f ps" \
                  [$tap getName] $distance $gate_cell $count $tap_arrival $arrival $target]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error {*}[lrange $candidate 1 5]]
        }
    }
    lassign $best error tap distance x y count
    build_branch $bank $gate $index $tap $x $y $pin_x $pin_y $count
    set gate_cell [size_gate $gate]
    set clock_pin [get_pins [$bank getName]/clk]
    set arrival [rise_arrival $clock_pin]
    set error [expr {abs($arrival - $target)}]
    puts [format "bank %-40s tap %-24s %6.1f um away, %s, %d buffers, %5.1f ps off its %d registers" \
              [$bank getName] [$tap getName] $distance $gate_cell $count $error [llength $neighbours]]
    lappend branches [list $bank $gate $neighbours $count]
    incr index
}
global_connect
detailed_placement

# ---------------------------------------------------------------- branch timing
# The SRAM pin's arrival against its registers' mean at SS, where the taps
# were chosen, and at FF, with its slew at both.
estimate_parasitics -placement
file mkdir $::env(LAYOUT_DIR)/reports
set report [open $::env(LAYOUT_DIR)/reports/4_1_bank_branches.rpt w]
puts $report [format "%-36s %-18s %7s %7s %7s %7s %7s %7s %7s" bank gate buffers \
                  ss_ps ss_aim ss_slew ff_ps ff_aim ff_slew]
foreach branch $branches {
    lassign $branch bank gate neighbours count
    set clock_pin [get_pins [$bank getName]/clk]
    set line [format "%-36s %-18s %7d" [$bank getName] [[$gate getMaster] getName] $count]
    foreach scene {slow fast} {
        append line [format " %7.1f %7.1f %7.1f" [rise_arrival $clock_pin $scene] \
                         [mean_arrival $neighbours $scene] [rise_slew $clock_pin $scene]]
    }
    puts $report $line
}
close $report
puts [exec cat $::env(LAYOUT_DIR)/reports/4_1_bank_branches.rpt]

# ---------------------------------------------------------------- timing behind the tree
# Port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree and the bank clocks stand.
read_constraints constraints/rroi_flow.sdc
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# ---------------------------------------------------------------- repair
# Setup at the slow corner and hold at both, with a little setup in hand
# for the routes to come. The banks' inputs carry a wider hold margin
# through the constraints.
repair_timing -setup_margin 10 -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

save_stage 4_1_cts
