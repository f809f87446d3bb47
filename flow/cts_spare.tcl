# ============================================================================
# cts_spare.tcl : release 1.4's steps around release 1.3's tree stage
# ============================================================================
# Balanced as sinks of their own, the 124 spare flip-flops drew about 470
# buffers into the ungated clk tree and 1.3 mW at the workload, since each
# group lies apart from the ungated registers. Their clock pins are therefore
# taken off before the tree stage (SPARE_TREE_STEP detach) and put on the
# nearest ungated register leaf of their clock after it (finish), where they
# take that leaf's arrival. The finish step also sizes the ungated leaf
# buffers to their loads and repairs timing as the tree stage does.

set step $::env(SPARE_TREE_STEP)
if {$step eq "detach"} {
    read_db $::env(LAYOUT_DIR)/3_4_detail_place.odb
} elseif {$step eq "finish"} {
    read_db $::env(SPARE_TREE_DIR)/4_1_cts.odb
} else {
    error "SPARE_TREE_STEP is detach or finish, not $step"
}
set timing_corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set spare_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_dff\d$} [$inst getName]]} {
        lappend spare_flops $inst
    }
}
if {![llength $spare_flops]} {
    error "no spare flip-flop in the design"
}
set record $::env(LAYOUT_DIR)/spare_clocks.txt

# ---------------------------------------------------------------- detach
# Each flip-flop's clock port is recorded for the attach step.
if {$step eq "detach"} {
    set out [open $record w]
    foreach inst $spare_flops {
        set pin [$inst findITerm CLK]
        set net [$pin getNet]
        set port ""
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                set port [$bterm getName]
            }
        }
        if {$port ni {clk ring_clk}} {
            error "[$inst getName] is not clocked straight from a clock port"
        }
        puts $out "[$inst getName] $port"
        $pin disconnect
    }
    close $out
    puts "Spare flip-flops taken off their clocks: [llength $spare_flops]"
    file mkdir $::env(SPARE_TREE_DIR)
    write_db  $::env(SPARE_TREE_DIR)/3_4_detail_place.odb
    write_def $::env(SPARE_TREE_DIR)/3_4_detail_place.def
    exit
}

# ---------------------------------------------------------------- leaf nets
# The nets of each clock reached from its port through buffers alone, and
# among them the leaves: those with registers or clock gates on them. The
# spares join leaves with registers only, since a leaf of clock gates alone
# arrives some 50 ps early, to make up for the gate and its subtree, and
# would open hold on the spares' scan links.
proc leaf_nets {port} {
    set leaves {}
    set open [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        set registers {}
        set gates 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend open [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master]} {
                lassign [$iterm getAvgXY] found x y
                lappend registers [list $x $y]
            } else {
                incr gates
            }
        }
        if {[llength $registers] || $gates} {
            lappend leaves [list $net $registers]
        }
    }
    return $leaves
}

set leaves [dict create clk [leaf_nets clk] ring_clk [leaf_nets ring_clk]]
dict for {port nets} $leaves {
    if {![llength $nets]} {
        error "no leaf net on $port"
    }
}

# ---------------------------------------------------------------- attach
# Each flip-flop joins the leaf net whose nearest register lies closest to
# its clock pin.
set clocks [dict create]
set in [open $record]
foreach line [split [string trim [read $in]] \n] {
    dict set clocks {*}$line
}
close $in

set micron [$block getDbUnitsPerMicron]
set farthest 0.0
foreach inst $spare_flops {
    set name [$inst getName]
    if {![dict exists $clocks $name]} {
        error "$name has no recorded clock"
    }
    set pin [$inst findITerm CLK]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves [dict get $clocks $name]] {
        lassign $leaf net registers
        foreach sink $registers {
            lassign $sink sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $pin connect $best
    set farthest [expr {max($farthest, $best_distance)}]
}
puts [format "Spare flip-flops put on leaf nets: %d, farthest %.1f um from a register of their leaf" \
          [llength $spare_flops] [expr {double($farthest) / $micron}]]

# ---------------------------------------------------------------- timing
set ::clock_tree_built 1
read_constraints constraints/rroi_flow.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- leaf sizes
# The tree builder drives every leaf with a BUFx12 or BUFx12f, while an
# ungated leaf carries five registers or gates on average, so most of its
# power is the buffer's own. Each ungated leaf buffer takes the smallest of
# the cells below that keeps the latest arrival at its pins within 3 ps of
# the built tree's and their slew within the tree's 45 ps. Gated leaves keep
# their size.
set leaf_cells  {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set leaf_growth 3.0
set leaf_slew   45.0

proc leaf_timing {inst} {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set latest 0.0
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        set slew   [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list $latest $slew]
}

set sized 0
set kept 0
dict for {port nets} $leaves {
    foreach leaf $nets {
        set driver ""
        foreach iterm [[lindex $leaf 0] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUFx12* [[$driver getMaster] getName]]} continue
        set inst [get_cells [$driver getName]]
        set built [get_property $inst ref_name]
        lassign [leaf_timing $inst] latest slew
        set chosen $built
        foreach cell $leaf_cells {
            replace_cell $inst $cell
            lassign [leaf_timing $inst] new_latest new_slew
            if {$new_latest - $latest <= $leaf_growth && $new_slew <= $leaf_slew} {
                set chosen $cell
                break
            }
            replace_cell $inst $built
        }
        if {$chosen eq $built} { incr kept } else { incr sized }
    }
}
puts "Ungated leaf buffers sized down: $sized, kept: $kept"

# ---------------------------------------------------------------- repair
# As at the end of release 1.3's tree stage, now that the spares are
# clocked and the leaves sized.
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
