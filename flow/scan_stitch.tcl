# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement, scan enable tree
# ============================================================================

read_db $::env(LAYOUT_DIR)/3_1_global_place.odb
source [file join [file dirname [info script]] settings.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- tracing
# The port whose clock reaches a net, through buffers, inverters and clock
# gates.
proc clock_port {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flip-flop or port that a data net carries, through buffers and
# inverters, as {flop INSTANCE} or {port NAME}; empty where logic drives it.
proc data_source {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ---------------------------------------------------------------- flip-flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {$port ni {clk ring_clk}} {
            error "[$inst getName] has no clock from a port ($port)"
        }
        dict set domain $inst $port
        lappend flops $inst
    }
}

# A first synchronizer stage samples a reset port or a flip-flop of the
# other clock. No chain may end on one, since scan_out would then load it.
proc first_stage {inst} {
    global domain
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port"} {
        return [expr {$source in {rst_n ring_rst_n}}]
    }
    if {$kind eq "flop"} {
        return [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
    }
    return 0
}

# ---------------------------------------------------------------- order by place
# Flip-flops are walked in bands 10.8 um high, west to east and back, so that
# each chain is one short stretch of the walk.
set micron [$block getDbUnitsPerMicron]
set band   [expr {round(10.8 * $micron)}]
proc walk {keyed_items} {
    global band
    set keyed {}
    foreach {x y item} $keyed_items {
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $y $item]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 3 }]
}

# The clock gate, or the clock port, that drives a flip-flop's clock pin.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

# Gated clocks leave the tree 20 to 30 ps apart, so a scan link between two
# gates fails hold by about that much and takes a delay cell, while a link
# under one gate does not. The walk therefore visits the gates in order of
# their centres and the flip-flops of each gate before the next.
proc walk_by_gate {insts} {
    set members [dict create]
    foreach inst $insts {
        dict lappend members [clock_gate $inst] $inst
    }
    set centres {}
    dict for {gate group} $members {
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $gate
    }
    set ordered {}
    foreach gate [walk $centres] {
        set keyed {}
        foreach inst [dict get $members $gate] {
            lappend keyed {*}[$inst getLocation] $inst
        }
        lappend ordered {*}[walk $keyed]
    }
    return $ordered
}

set ring_flops {}
set core_flops {}
foreach inst $flops {
    if {[dict get $domain $inst] eq "ring_clk"} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}

# ---------------------------------------------------------------- chains
# Chain 0 holds the ring_clk flip-flops; chains 1 to 31 share the clk ones
# evenly. A chain over the limit is stitched all the same and reported, so
# that the floorplan check shows it with the rest.
set chain_count 32
set longest     600
set core_chains [expr {$chain_count - 1}]
set per_chain   [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
if {[llength $ring_flops] > $longest || $per_chain > $longest} {
    puts "Warning: chains over $longest flip-flops: [llength $ring_flops] on ring_clk,\
          [llength $core_flops] on clk in $core_chains chains"
}

set chains [list [walk_by_gate $ring_flops]]
set ordered [walk_by_gate $core_flops]
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain - 1) * $per_chain}]
    lappend chains [lrange $ordered $first [expr {$first + $per_chain - 1}]]
}

# The last flip-flop of a chain trades places with an earlier one while it
# is a first synchronizer stage.
set chains [lmap members $chains {
    set last [expr {[llength $members] - 1}]
    set other $last
    while {[first_stage [lindex $members $last]] && [incr other -1] >= 0} {
        set swap [lindex $members $other]
        lset members $other [lindex $members $last]
        lset members $last $swap
    }
    set members
}]

# ---------------------------------------------------------------- stitching
# scan_in reaches the first flip-flop through a buffer at the port; each
# QN feeds the next SI; the last QN drives the buffer that synthesis left on
# scan_out, which held it low until now.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Removes a net that nothing reads, with the buffer or tie cell that drives
# it, and so on back along the cells that only served it.
proc remove_unread {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        set next "NULL"
        if {[$driver findITerm A] ne "NULL"} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set report [open $::env(LAYOUT_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
    set port_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]

    set in_net [$port_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$chain"]
        $port_in connect $in_net
    }
    set head_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    set head_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$head_buffer findITerm A] connect $in_net
    [$head_buffer findITerm Y] connect $head_net
    $head_buffer setLocation {*}[[lindex $members 0] getLocation]
    $head_buffer setPlacementStatus PLACED

    set previous $head_net
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN]]
        puts $report "$chain\t[$inst getName]"
    }

    set tail_driver ""
    foreach iterm [[$port_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set tail_driver [$iterm getInst] }
    }
    if {$tail_driver eq "" || ![string match BUF* [[$tail_driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a port buffer"
    }
    set held [[$tail_driver findITerm A] getNet]
    [$tail_driver findITerm A] disconnect
    [$tail_driver findITerm A] connect $previous
    $tail_driver setLocation {*}[[lindex $members end] getLocation]
    $tail_driver setPlacementStatus PLACED
    remove_unread $held
    puts [format "chain %2d  %-8s %4d flip-flops" $chain [dict get $domain [lindex $members 0]] [llength $members]]
    incr chain
}
close $report

# ---------------------------------------------------------------- scan enable tree
# scan_en reaches every SE pin of the flip-flops and clock gates. The pins are
# split in halves across the longer side until each group is small enough for
# one buffer at its centre, level by level up to the port.
set fanout 32
set tree_buffer [$db findMaster BUFx4_ASAP7_75t_L]

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

# Buffers and inverter pairs that placement put on the net are taken out
# first, and their loads hang on the port's net again.
proc strip_buffers {net root inverted} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master kind]} {
            set out [[$inst findITerm Y] getNet]
            strip_buffers $out $root [expr {$kind eq "INV" ? !$inverted : $inverted}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        } elseif {$inverted} {
            error "scan_en reaches [$inst getName] inverted"
        } elseif {$net ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
}

set root_net [[$block findBTerm scan_en] getNet]
strip_buffers $root_net $root_net 0
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
    }
}
puts "scan enable loads: [llength $loads]"
set level 0
while {[llength $loads] > $fanout} {
    set drivers {}
    set index 0
    foreach group [split_groups $loads $fanout] {
        # A net named as the instance that drives it keeps no parasitics
        # when the timer reads them from SPEF, so the names differ.
        set inst [odb::dbInst_create $block $tree_buffer "scan_enable_buffer_${level}_$index"]
        set net  [odb::dbNet_create $block "scan_enable_${level}_$index"]
        [$inst findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $root_net
        lappend drivers [list $x $y [$inst findITerm A]]
        incr index
    }
    puts "scan enable tree level $level: $index buffers"
    set loads $drivers
    incr level
}
global_connect

save_stage 3_2_scan_stitch
