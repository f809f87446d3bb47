# ============================================================================
# report_final.tcl : routed timing of one mode at one corner
# ============================================================================

read_db $::env(FINAL_DIR)/rroi.odb
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] settings.tcl]

# The parasitics are read before the constraints, so that the port budgets
# find the mean clock arrival of the routed tree, and again after them,
# so that the port loads are timed with the wires.
set spef $::env(FINAL_DIR)/rroi.spef
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/rroi_$mode.sdc
read_spef $spef

set reports $layout/reports
set stem    $reports/6_2_${mode}_$corner
set block   [ord::get_db_block]

# ---------------------------------------------------------------- paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${stem}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.rpt
report_clock_skew > ${stem}_skew.rpt
report_clock_skew -hold >> ${stem}_skew.rpt
report_clock_latency > ${stem}_latency.rpt

with_output_to_variable unchecked { check_setup -verbose }
set file [open ${stem}_check_setup.rpt w]
puts -nonewline $file $unchecked
close $file

# ---------------------------------------------------------------- clock pins
# Every pin of the clock networks, from the clock ports through buffers,
# inverters and clock gates down to the registers and banks.
proc clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend pins $name
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend pins {*}[clock_pins [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins {*}[clock_pins [[$inst findITerm GCLK] getNet]]
        }
    }
    return $pins
}

set slews {}
foreach port {clk ring_clk} {
    foreach pin [lsort -unique [clock_pins [[$block findBTerm $port] getNet]]] {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew ne ""} {
            lappend slews [list $slew $pin]
        }
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set clock_slew_limit 60.0
set file [open ${stem}_clock_slew.rpt w]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $clock_slew_limit} { incr over }
}
puts $file "clock pins: [llength $slews], over $clock_slew_limit ps: $over"
foreach entry [lrange $slews 0 49] {
    puts $file [format "%8.1f  %s" {*}$entry]
}
close $file

# ---------------------------------------------------------------- port registers
# The rising clock arrival of each register, midway between early and late,
# against the mean of its clock; macros and clock gates are no registers.
proc register_arrivals {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set pin "[$inst getName]/CLK"
        with_output_to_variable text { report_arrival -digits 3 [get_pins $pin] }
        if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
            dict set found $inst [list $clock [expr {($early + $late) / 2}]]
        }
    }
    return $found
}
set arrivals [register_arrivals]
set times {}
dict for {inst entry} $arrivals {
    dict lappend times {*}$entry
}
set means {}
set spans {}
dict for {clock values} $times {
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set spans $clock [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc register_of {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
    }
    return ""
}
set port_registers {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk}} continue
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } else {
        set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
        set inst [register_of $pin]
        if {$inst ne "" && [dict exists $arrivals $inst]} {
            dict lappend port_registers $inst $name
        }
    }
}
set offsets {}
dict for {inst ports} $port_registers {
    lassign [dict get $arrivals $inst] clock time
    lappend offsets [list [expr {$time - [dict get $means $clock]}] [$inst getName] $clock [lindex $ports 0]]
}
set offsets [lsort -real -index 0 $offsets]
set file [open ${stem}_port_registers.rpt w]
puts $file "port registers: [llength $offsets]"
foreach entry [concat [lrange $offsets 0 19] [lrange $offsets end-19 end]] {
    puts $file [format "%8.1f  %-8s %-24s %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 3] [lindex $entry 1]]
}
close $file

# ---------------------------------------------------------------- summary
set counts [dict create cells 0 area 0.0 slvt 0]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt }
}
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }

set summary [open $stem.rpt w]
puts $summary "mode $mode, corner $corner, extracted parasitics"
puts $summary [format "setup WNS          %10.1f ps" [sta::worst_slack -max]]
puts $summary [format "setup TNS          %10.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "hold WNS           %10.1f ps" [sta::worst_slack -min]]
puts $summary [format "hold TNS           %10.1f ps" [sta::total_negative_slack -min]]
dict for {clock span} $spans {
    lassign $span early late
    puts $summary [format "%-8s latency   %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" $clock \
                       $early $late [dict get $means $clock] [expr {$late - $early}]]
}
puts $summary [format "port registers     %10d, from %5.1f to %5.1f ps off their clock's mean" \
                   [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0]]
puts $summary [format "clock pin slew     %10.1f ps worst, %d pins over %.0f ps" \
                   [lindex $slews 0 0] $over $clock_slew_limit]
puts $summary [format "electrical         %10d violations" [regexp -all -line {VIOLATED} $electrical]]
set unchecked [string trim $unchecked]
puts $summary [format "unchecked          %10d lines of check_setup" [expr {$unchecked eq "" ? 0 : [llength [split $unchecked \n]]}]]
puts $summary [format "cells              %10d" [dict get $counts cells]]
puts $summary [format "SLVT share         %10.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "cell area          %10.1f um2" [dict get $counts area]]
close $summary
puts [exec cat $stem.rpt]
