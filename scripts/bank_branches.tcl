# ============================================================================
# bank_branches.tcl : routed bank-branch arrival and slew, one corner
# ============================================================================

read_db $::env(FINAL_DIR)/rroi.odb
set corner $::env(BRANCH_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] .. flow settings.tcl]

set spef $::env(FINAL_DIR)/rroi.spef
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/rroi_func.sdc
read_spef $spef

proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc rise_slew {pin} {
    with_output_to_variable text { report_slews -digits 3 $pin }
    if {![regexp {\^ ([-\d.]+):([-\d.]+)} $text -> fastest slowest]} {
        error "no rising slew at [get_full_name $pin]"
    }
    return $slowest
}

# ---------------------------------------------------------------- neighbours
# The registers that drive the bank's inputs and take its outputs.
proc neighbour_clock_pins {bank} {
    set pins {}
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        set pin [get_pins "[$bank getName]/[[$iterm getMTerm] getName]"]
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

# ---------------------------------------------------------------- banks
set block [ord::get_db_block]
set report [open $::env(BRANCH_REPORT) w]
puts $report [format "%-8s %-18s %10s %10s %10s %10s %10s" bank gate arrival_ps aim_ps offset_ps slew_ps gate_ps]
set banks 0
foreach inst [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]] {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        error "bank index not found in $name"
    }
    set gate [$block findInst [string map {.u_ram .u_gate.u_icg} $name]]
    if {$gate eq "NULL"} {
        error "no bank gate for $name"
    }
    set clock_pin [get_pins $name/clk]
    set neighbours [neighbour_clock_pins $inst]
    set total 0.0
    foreach pin $neighbours {
        set total [expr {$total + [rise_arrival $pin]}]
    }
    set aim [expr {$total / [llength $neighbours]}]
    set arrival [rise_arrival $clock_pin]
    set gate_arrival [rise_arrival [get_pins [$gate getName]/CLK]]
    puts $report [format "%-8s %-18s %10.1f %10.1f %10.1f %10.1f %10.1f" $index [[$gate getMaster] getName] \
                      $arrival $aim [expr {$arrival - $aim}] [rise_slew $clock_pin] $gate_arrival]
    incr banks
}
close $report
if {$banks != 8} {
    error "found $banks banks, not 8"
}
puts [exec cat $::env(BRANCH_REPORT)]
