# ============================================================================
# metal.tcl : metal-only fix on release 1.4's final layout
# ============================================================================

read_db $::env(METAL_START)/rroi.odb
source [file join [file dirname [info script]] settings.tcl]

set block   [ord::get_db_block]
set final   $::env(FINAL_DIR)
set reports $layout/reports
file mkdir $reports $final

# ---------------------------------------------------------------- base layers
# Every cell with its master, place and orientation, to compare after routing.
proc base_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set base [base_cells]
puts "Cells in the start layout: [dict size $base]"

# ---------------------------------------------------------------- edit
# The global router follows every reconnection from here on. It takes the
# changed nets on M2 to M5, which keeps the fix off the upper layers where
# the detailed router follows it.
set_routing_layers -signal M2-M5 -clock M4-M7
global_route -start_incremental

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "the edit names the net $name, which the layout lacks"
    }
    return $net
}

set lost    {}
set gained  {}
set created {}
set edit [open $::env(METAL_EDIT)]
while {[gets $edit line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net {
            if {[$block findNet [lindex $words 1]] ne "NULL"} {
                error "the new net [lindex $words 1] exists already"
            }
            odb::dbNet_create $block [lindex $words 1]
            lappend created [lindex $words 1]
        }
        move {
            lassign [lrange $words 1 4] name pin from to
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "the edit names the instance $name, which the layout lacks"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$name has no pin $pin"
            }
            set net [$iterm getNet]
            set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
            if {$now ne $from} {
                error "$name/$pin is on $now, not on $from"
            }
            set target [find_net $to]
            set held [list $inst [$inst isDoNotTouch] $target [$target isDoNotTouch]]
            $inst setDoNotTouch 0
            $target setDoNotTouch 0
            if {$net ne "NULL"} {
                lappend held $net [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm disconnect
                lappend lost $from
            }
            $iterm connect $target
            lappend gained $to
            foreach {object flag} $held {
                $object setDoNotTouch $flag
            }
        }
        register {
            set inst [$block findInst [lindex $words 2]]
            if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
                error "[lindex $words 2] is no flip-flop of the layout, for [lindex $words 1]"
            }
        }
        default {
            error "unknown edit line: $line"
        }
    }
}
close $edit
set lost   [lsort -unique $lost]
set gained [lsort -unique $gained]
puts "Fix edit: [llength $created] nets created, [llength $lost] nets lose pins,\
      [llength [lsort -unique [concat $lost $gained]]] nets touched"

# ---------------------------------------------------------------- routing
# A net that lost a pin loses its wires, since they still reach that pin.
# A net that only gains a pin keeps them, and the router adds a branch.
foreach name $lost {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
with_output_to_variable routing { global_route -end_incremental -verbose }
puts $routing
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/7_2_route_drc.rpt \
    -verbose 1

# ---------------------------------------------------------------- base layers
set moved 0
set after [base_cells]
if {[dict size $after] != [dict size $base]} {
    error "the fix changed the cell count from [dict size $base] to [dict size $after]"
}
dict for {name entry} $base {
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
        puts "changed cell: $name $entry"
        incr moved
    }
}
if {$moved} {
    error "the fix changed $moved cells"
}
puts "Base layers: [dict size $after] cells with their masters and places as in the start layout"
write_db $layout/7_2_route.odb

# ---------------------------------------------------------------- final views
# As final.tcl writes them: layout before extraction, then the parasitics.
write_db  $final/rroi.odb
write_def $final/rroi.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $final/rroi.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final/rroi.spef
foreach {code model} {ss 0 ff 0} {
    define_process_corner -ext_model_index $model $code
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $final/rroi_$code.spef
}
