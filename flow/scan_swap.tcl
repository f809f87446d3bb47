# ============================================================================
# scan_swap.tcl : every flip-flop swapped for its scan twin
# ============================================================================

read_db $::env(LAYOUT_DIR)/2_4_power.odb
source [file join [file dirname [info script]] settings.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- swap
# DFFHQNxN becomes SDFHxN of the same drive, in LVT. Both store D and give
# QN, so the function in capture mode is unchanged. The twin has two pins
# more, which the database cannot swap in place, so the instance is made
# again under its own name. Scan enable goes to the port at once; the scan
# inputs are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_S?L$} [[$inst getMaster] getName] -> drive]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# ---------------------------------------------------------------- every flip-flop scanned
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "flip-flops without a scan twin: [lrange $plain 0 9]"
}
puts "Flip-flops swapped for scan flip-flops: $swapped"

save_stage 2_5_scan_swap
