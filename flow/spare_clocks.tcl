# ============================================================================
# spare_clocks.tcl : spare flip-flops kept out of the tree build
# ============================================================================
# Balanced as sinks of their own, the 124 spare flip-flops drew about 470
# buffers into the ungated clk tree and 1.3 mW at the workload, since each
# group lies apart from the ungated registers. Their clock pins are therefore
# taken off before the tree stage (SPARE_CLOCK_STEP detach) and put on the
# nearest ungated leaf net of their clock after it (attach), where they take
# that leaf's arrival.

set step $::env(SPARE_CLOCK_STEP)
if {$step eq "detach"} {
    read_db $::env(LAYOUT_DIR)/3_4_detail_place.odb
} elseif {$step eq "attach"} {
    read_db $::env(SPARE_TREE_DIR)/4_1_cts.odb
} else {
    error "SPARE_CLOCK_STEP is detach or attach, not $step"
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
# among them the leaves: those with registers on them. A leaf of clock gates
# alone arrives some 50 ps early, to make up for the gate and its subtree,
# and would open hold on the spares' scan links.
proc leaf_nets {port} {
    set leaves {}
    set open [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend open [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $x $y]
            }
        }
        if {[llength $sinks]} {
            lappend leaves [list $net $sinks]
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
        lassign $leaf net sinks
        foreach sink $sinks {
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

save_stage 4_1_cts
