# ============================================================================
# check_clocks.tcl : clock tree skew, insertion delay and slew
# ============================================================================
# openroad -exit -no_init scripts/check_clocks.tcl, with PLATFORM_DIR,
# CLOCK_DEF, CLOCK_SDC, CLOCK_MODE, CLOCK_CORNER (SS, TT or FF) and
# CLOCK_REPORT set; CLOCK_SPEF, if set, replaces the estimated parasitics.
# One session times one mode at one corner.

set kit    $::env(PLATFORM_DIR)
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set failed 0

proc verdict {name problems} {
    global failed mode corner
    if {[llength $problems]} {
        puts "FAIL $mode $corner $name: [llength $problems] found, such as [lrange $problems 0 4]"
        set failed 1
    } else {
        puts "PASS $mode $corner $name"
    }
}

# ---------------------------------------------------------------- limits
# Clock pin slew at the typical corner, as the sign-off judges ASAP7, and
# the largest net that still counts as a branch of a built tree.
set typical_slew_limit 60.0
set branch_fanout      64

# ---------------------------------------------------------------- libraries
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
    read_lef $kit/lef/$lef
}
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz

# The SRAM has a typical view only, which stands for every corner.
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

read_def $::env(CLOCK_DEF)

# ---------------------------------------------------------------- constraints
# Limits that the constraints put on clock paths are recorded as they are
# set, so that variables and expressions in the file are already resolved.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {![string match -* $word]} {
                lappend ::clock_path_limits $word
                break
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# ---------------------------------------------------------------- parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "read from $::env(CLOCK_SPEF)"
} else {
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "parasitics $parasitics"

# ---------------------------------------------------------------- tree walk
# From each clock port through buffers, inverters and clock gates. Every
# pin on a net of the tree is a pin of the tree; a load that is neither a
# buffer nor a gate's clock input is a sink.
set block [ord::get_db_block]

proc net_of {name} {
    return [get_nets -quiet [[[$::block findBTerm $name] getNet] getName]]
}

proc walk {port} {
    set tree [dict create pins {} sinks {} buffers 0 gates 0 wide {}]
    set pending [list [net_of $port]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        set loads 0
        foreach pin [get_pins -quiet -of_objects $net] {
            dict lappend tree pins $pin
            if {[get_property $pin direction] ne "input"} continue
            incr loads
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            set pin_name [get_property $pin lib_pin_name]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                dict incr tree buffers
            } elseif {[string match ICG* $master] && $pin_name eq "CLK"} {
                dict incr tree gates
            } else {
                dict lappend tree sinks $pin
                continue
            }
            foreach out [get_pins -of_objects $inst -filter "direction==output"] {
                lappend pending [get_nets -quiet -of_objects $out]
            }
        }
        if {$loads > $::branch_fanout} {
            dict lappend tree wide "[get_full_name $net] ($loads loads)"
        }
    }
    return $tree
}

# ---------------------------------------------------------------- figures
set report [open $::env(CLOCK_REPORT) w]
puts $report "# mode $mode, corner $corner, parasitics $parasitics"
puts $report "# clock pin slew_ps arrival_ps"
set tree_problems {}
set typical_problems {}
set limit_problems {}
set sdc_limit [expr {[llength $clock_path_limits] ? [tcl::mathfunc::min {*}$clock_path_limits] : ""}]

foreach clock {clk ring_clk} {
    set tree [walk $clock]
    set sinks [dict get $tree sinks]
    if {[dict get $tree buffers] == 0 || [llength [dict get $tree wide]]} {
        lappend tree_problems "$clock: [dict get $tree buffers] buffers,\
            unbuffered nets [lrange [dict get $tree wide] 0 2]"
    }

    set worst_slew 0.0
    set worst_pin  ""
    foreach pin [dict get $tree pins] {
        set slew [get_property $pin slew_max]
        set arrival [get_property $pin arrival_max_rise]
        puts $report "$clock [get_full_name $pin] $slew $arrival"
        if {$slew eq "" || ![string is double $slew]} {
            lappend limit_problems "[get_full_name $pin] has no slew"
            continue
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$corner eq "TT" && $slew > $typical_slew_limit} {
            lappend typical_problems "[get_full_name $pin] [format %.1f $slew] ps"
        }
        if {$sdc_limit ne "" && $slew > $sdc_limit} {
            lappend limit_problems "[get_full_name $pin] [format %.1f $slew] ps"
        }
    }

    # Insertion delay and skew over the sinks that the clock reaches. A
    # clock gate held open by a constant test enable passes no edge in this
    # timer, so its sinks have no arrival in the shift mode.
    set arrivals {}
    set unreached 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e20 && $arrival < 1e20} {
            lappend arrivals $arrival
        } else {
            incr unreached
        }
    }
    if {[llength $arrivals]} {
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest   [tcl::mathfunc::max {*}$arrivals]
        puts [format "FIGURE %s %s %s: %d sinks, %d buffers, %d clock gates, insertion %.1f to %.1f ps, skew %.1f ps, worst slew %.1f ps at %s%s" \
                  $mode $corner $clock [llength $sinks] [dict get $tree buffers] [dict get $tree gates] \
                  $earliest $latest [expr {$latest - $earliest}] $worst_slew $worst_pin \
                  [expr {$unreached ? ", $unreached sinks with no arrival" : ""}]]
    } else {
        lappend tree_problems "$clock reaches none of its [llength $sinks] sinks"
    }
}
close $report

# ---------------------------------------------------------------- verdict
verdict "clock trees built" $tree_problems
if {$corner eq "TT"} {
    verdict "clock pin slew within $typical_slew_limit ps" $typical_problems
}
if {$sdc_limit ne ""} {
    verdict "clock pin slew within the clock path limit of $sdc_limit ps" $limit_problems
} else {
    verdict "clock pin slew known (the constraints set no clock path limit)" $limit_problems
}

if {$failed} {
    puts "CLOCKS FAIL $mode $corner"
    exit 1
}
puts "CLOCKS PASS $mode $corner"
