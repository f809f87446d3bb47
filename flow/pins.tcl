# ============================================================================
# pins.tcl : ports placed by interface on the edges of the L
# ============================================================================

read_db $::env(LAYOUT_DIR)/2_2_macros.odb
source [file join [file dirname [info script]] settings.tcl]

set shape [l_outline]
dict with shape {}

# ---------------------------------------------------------------- ports along an edge
# Ports of a pattern list in bus order, lowest bit first.
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list $bit $name]
        }
        foreach entry [lsort -integer -index 0 $found] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Spreads the ports evenly from (x0 y0) to (x1 y1) along one edge, on tracks
# of the layer. The shape reaches from the edge into the die in the
# direction given (+x, -x, +y or -y).
set pin_depth 0.192
set track_offset {M4 0.012 M5 0.012}
set track_pitch  {M4 0.048 M5 0.048}
proc spread {names layer x0 y0 x1 y1 into} {
    global pin_depth track_offset track_pitch
    set count [llength $names]
    set offset [dict get $track_offset $layer]
    set pitch  [dict get $track_pitch $layer]
    lassign [dict get {+x {1 0} -x {-1 0} +y {0 1} -y {0 -1}} $into] dx dy
    set index 0
    foreach name $names {
        set share [expr {($index + 0.5) / $count}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        if {$dx != 0} {
            set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
            set size [list $pin_depth 0.024]
        } else {
            set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
            set size [list 0.024 $pin_depth]
        }
        set x [expr {$x + $dx * $pin_depth / 2}]
        set y [expr {$y + $dy * $pin_depth / 2}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        incr index
    }
}

# ---------------------------------------------------------------- clock and reset
# Both enter at the inner corner of the notch, at the middle of the logic
# that they feed.
spread {clk}   M4 $corner_x [expr {$corner_y + 0.5}] $corner_x [expr {$corner_y + 1.5}] -x
spread {rst_n} M5 [expr {$corner_x + 0.5}] $corner_y [expr {$corner_x + 1.5}] $corner_y -y

# ---------------------------------------------------------------- ROI descriptors
# Along both inner edges of the notch, starting at the corner: the handshake
# and the low half of the descriptor on the upright edge, the high half on
# the level one.
set roi_upright [ports_in_order {roi_valid roi_ready roi_data[*]}]
set roi_level   [lrange $roi_upright 66 end]
set roi_upright [lrange $roi_upright 0 65]
spread $roi_upright M4 $corner_x [expr {$corner_y + 2}] $corner_x [expr {$top - 2}] -x
spread $roi_level   M5 [expr {$corner_x + 2}] $corner_y [expr {$right - 2}] $corner_y -y

# ---------------------------------------------------------------- AXI4 read master
# On the south edge under the corner, where the tile fetch sits. The row
# ends at the inner corner: past it, the port wires shared the channel
# west of bank 4 with the wires into the bank's lowest pins, and global
# routing ran one M4 track over there.
set axi [ports_in_order {axi_arvalid axi_arready axi_araddr[*] axi_arlen[*] axi_arsize[*]
                         axi_arburst[*] axi_arid[*] axi_arcache[*] axi_arprot[*]
                         axi_rvalid axi_rready axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*]}]
spread $axi M5 [expr {$margin + 4}] 0 $corner_x 0 +y

# ---------------------------------------------------------------- pooled bins
# On the east edge of the lower leg, beside the output FIFO.
set bin [ports_in_order {bin_tvalid bin_tready bin_tdata[*] bin_tuser[*] bin_tlast}]
spread $bin M4 $right 2 $right [expr {$corner_y - 2}] -x

# ---------------------------------------------------------------- ring and scan
# On the west edge below the upper banks: the register ring beside its
# station, and the scan ports under it.
set ring [ports_in_order {ring_clk ring_rst_n ring_in_valid ring_in_data[*]
                          ring_out_valid ring_out_data[*]}]
set scan [ports_in_order {scan_en scan_in[*] scan_out[*]}]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set banks_bottom $top
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] < $corner_x * $micron} {
        set banks_bottom [expr {min($banks_bottom, [$box yMin] / double($micron))}]
    }
}
set split [expr {0.3 * $banks_bottom}]
spread $scan M4 0 4 0 [expr {$split - 2}] +x
spread $ring M4 0 [expr {$split + 2}] 0 [expr {$banks_bottom - 4}] +x

# ---------------------------------------------------------------- every port placed
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

save_stage 2_3_pins
