# ============================================================================
# metal_report.tcl : the fix's changed nets timed at one corner
# ============================================================================

read_db $::env(FINAL_DIR)/rroi.odb
set corner $::env(REPORT_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] settings.tcl]

set spef $::env(FINAL_DIR)/rroi.spef
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/rroi_func.sdc
read_spef $spef

# ---------------------------------------------------------------- nets
# Every net that the fix routed again, as the layer comparison lists it.
set nets {}
set list [open $::env(METAL_NETS)]
while {[gets $list line] >= 0} {
    if {[regexp {^  (\S+)\s+(new|pins changed|pins kept)} $line -> name]} {
        lappend nets $name
    }
}
close $list
if {![llength $nets]} {
    error "no routed net in $::env(METAL_NETS)"
}

proc worst_slack {net kind} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -corner $::corner]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set kind [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $::env(METAL_REPORT) w]
puts $report "corner $corner, extracted parasitics, [expr {$kind eq "max" ? "setup" : "hold"}] slack through each net"
puts $report [format "%-28s %-26s %5s %9s %9s %9s" net driver loads "cap fF" "slew ps" "slack ps"]
foreach name $nets {
    set net [get_nets $name]
    set driver "-"
    set slew 0.0
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver [get_full_name $pin]
        } else {
            incr loads
            set value [get_property $pin slew_max]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
    }
    with_output_to_variable text { report_net -digits 2 $net }
    if {![regexp {Total capacitance:\s*([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
        error "no capacitance for $name in:\n$text"
    }
    set cap [expr {$high eq "" ? $low : $high}]
    set slack [worst_slack $name $kind]
    puts $report [format "%-28s %-26s %5d %9.2f %9.1f %9s" $name $driver $loads $cap $slew \
                      [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
}
close $report
puts [exec cat $::env(METAL_REPORT)]
