# ============================================================================
# read_views.tcl : hand-off views read back as an integrator reads them
# ============================================================================

set kit     $::env(PLATFORM_DIR)
set views   $::env(VIEWS_DIR)
set session $::env(VIEW_SESSION)
set corner  $::env(VIEW_CORNER)
set code    [string tolower $corner]
set report  [open $::env(VIEW_REPORT) w]
set_thread_count $::env(VIEW_THREADS)

# ---------------------------------------------------------------- verdicts
set failures 0

proc fail {text} {
    incr ::failures
    puts "FAIL $text"
    puts $::report "FAIL $text"
}

proc note {text} {
    puts $text
    puts $::report $text
}

# A read counts as failed when the file is missing, the command stops, or
# the tool reports an error, a name it cannot find or a line it skipped.
# Constant outputs have no arc in the timing view, which the timer states
# once for the cell (STA-9716); that message alone is let through.
proc read_checked {args} {
    set path [lindex $args end]
    if {![file readable $path]} {
        fail "$path is missing"
        return 0
    }
    if {[catch {with_output_to_variable messages { {*}$args }} error]} {
        fail "[lindex $args 0] $path: $error"
        return 0
    }
    puts -nonewline $messages
    foreach line [split $messages \n] {
        if {[regexp {STA-9716} $line]} continue
        if {[regexp -nocase {error|not found|undefined|unknown|skipp|ignor|syntax|cannot} $line]} {
            fail "[lindex $args 0] [file tail $path]: $line"
        }
    }
    return 1
}

# ---------------------------------------------------------------- budgets
# Clock periods, uncertainties and port budgets are taken from the mode's
# constraint view, so that the test top judges the ports by the same
# numbers as the block's own timing.
proc read_budgets {path} {
    set budgets [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
            dict set budgets clock $clock period $period
        } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
            dict set budgets clock $clock $side $value
        } elseif {[regexp {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](?: -(min|max))? .*\[get_ports \{(\S+)\}\]$} \
                       $line -> value clock side port]} {
            foreach check [expr {$side eq "" ? {min max} : $side}] {
                dict set budgets port $port $check $value
            }
            dict set budgets port $port clock $clock
        }
    }
    close $file
    return $budgets
}

proc interface_of {port} {
    regsub {\[\d+\]$} $port {} base
    if {$base in {rst_n ring_rst_n}} {
        return reset
    }
    foreach {prefix name} {roi_ roi axi_ axi bin_ bin ring_in_ ring ring_out_ ring scan_in scan scan_out scan} {
        if {[string match $prefix* $base]} {
            return $name
        }
    }
    return ""
}

# ---------------------------------------------------------------- libraries
# The kit's LVT and SLVT cells as synthesized, the RVT buffer that the
# constraints name as port driver, and the SRAM's typical view.
set liberty_files {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend liberty_files {*}[glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
lappend liberty_files {*}[glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
lappend liberty_files $kit/lib/NLDM/fakeram_256x64.lib

read_checked read_lef $kit/lef/asap7_tech_1x_201209.lef
read_checked read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_checked read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach path $liberty_files {
    read_checked read_liberty $path
}

if {$session eq "top"} {
    # ============================================================ test top
    # The abstract and the corner's Liberty view around a test top
    read_checked read_lef $views/rroi.lef
    read_checked read_liberty $views/rroi_$code.lib
    read_checked read_verilog $::env(VIEW_TOP)
    if {$failures == 0 && [catch {link_design rroi_view_top} error]} {
        fail "link_design: $error"
    }
    if {$failures} {
        note "VIEWS FAIL top $corner: a view could not be read"
        close $report
        exit 1
    }

    # ------------------------------------------------------------ abstract
    # The notch is found where no obstruction lies: the left leg's top edge
    # ends at the inner corner's x, the lower leg's right edge at its y.
    set db     [ord::get_db]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [$db findMaster rroi]
    set width  [$master getWidth]
    set height [$master getHeight]
    note "section abstract"
    note [format "  class %s, size %.3f x %.3f um, %d pins" [$master getType] \
              [expr {$width / double($micron)}] [expr {$height / double($micron)}] [llength [$master getMTerms]]]
    if {[$master getType] ne "BLOCK"} {
        fail "abstract: class [$master getType], a hard macro must be BLOCK"
    }

    set corner_x 0
    set corner_y 0
    set areas [dict create]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        if {[dict exists $areas $layer]} {
            set area [expr {$area + [dict get $areas $layer]}]
        }
        dict set areas $layer $area
        if {[$box yMax] == $height} {
            set corner_x [expr {max($corner_x, [$box xMax])}]
        }
        if {[$box xMax] == $width} {
            set corner_y [expr {max($corner_y, [$box yMax])}]
        }
    }
    if {$corner_x <= 0 || $corner_x >= $width || $corner_y <= 0 || $corner_y >= $height} {
        fail "abstract: the obstructions state no L (inner corner at $corner_x $corner_y)"
        set corner_x $width
        set corner_y $height
    }
    note [format "  notch from the inner corner (%.3f, %.3f) to the upper right corner" \
              [expr {$corner_x / double($micron)}] [expr {$corner_y / double($micron)}]]

    # Every routing layer up to M9 is covered over the L by obstructions and
    # pins, less the clearance around each pin.
    set l_area [expr {double($width) * $corner_y + double($corner_x) * ($height - $corner_y)}]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
                if {[dict exists $areas $layer]} {
                    set area [expr {$area + [dict get $areas $layer]}]
                }
                dict set areas $layer $area
            }
        }
    }
    set top_level [[[ord::get_db_tech] findLayer M9] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
        set name  [$layer getName]
        set share [expr {[dict exists $areas $name] ? 100.0 * [dict get $areas $name] / $l_area : 0.0}]
        note [format "  %-4s obstructions and pins cover %5.1f %% of the L" $name $share]
        if {$share < 95.0} {
            fail "abstract: obstructions and pins cover [format %.1f $share] % of the L on $name only"
        }
    }
    foreach name [dict keys $areas] {
        set layer [[ord::get_db_tech] findLayer $name]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
            fail "abstract: obstruction on $name, above M9 or off the routing layers"
        }
    }

    # Nothing of the block lies in the notch, and every signal pin sits on an
    # edge of the L.
    foreach box [$master getObstructions] {
        if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
            fail "abstract: obstruction on [[$box getTechLayer] getName] reaches into the notch"
        }
    }
    set edges [dict create]
    foreach mterm [$master getMTerms] {
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
                    fail "abstract: pin [$mterm getName] on $layer lies in the notch"
                }
                if {$supply} {
                    if {$layer ne "M9"} {
                        fail "abstract: supply pin [$mterm getName] on $layer, not on M9"
                    }
                    continue
                }
                if {[$box xMin] == 0} {
                    set edge west
                } elseif {[$box yMin] == 0} {
                    set edge south
                } elseif {[$box xMax] == $width} {
                    set edge east
                } elseif {[$box yMax] == $height} {
                    set edge north
                } elseif {[$box xMin] <= $corner_x && [$box xMax] >= $corner_x && [$box yMin] >= $corner_y} {
                    set edge "notch west"
                } elseif {[$box yMin] <= $corner_y && [$box yMax] >= $corner_y && [$box xMin] >= $corner_x} {
                    set edge "notch south"
                } else {
                    fail "abstract: pin [$mterm getName] at ([$box xMin], [$box yMin]) is on no edge of the L"
                    continue
                }
                set interface [interface_of [$mterm getName]]
                if {$interface eq ""} {
                    set interface [$mterm getName]
                }
                dict incr edges "$interface on $edge ($layer)"
            }
        }
    }
    foreach key [lsort [dict keys $edges]] {
        note [format "  %-36s %4d pins" $key [dict get $edges $key]]
    }

    # ------------------------------------------------------------ placement
    # The block is placed as a macro in a die with room around it, and each
    # port register of the top stands a few microns outside its pin, where
    # the neighbouring block's register would be. Registers across the
    # notch's edges stand in the notch.
    set margin   [expr {30 * $micron}]
    set distance [expr {4 * $micron}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 [expr {($width + 2 * $margin) / double($micron)}] [expr {($height + 2 * $margin) / double($micron)}]] \
        -core_area [list 5 5 [expr {($width + 2 * $margin) / double($micron) - 5}] [expr {($height + 2 * $margin) / double($micron) - 5}]]
    source $kit/openRoad/make_tracks.tcl
    place_macro -macro_name u_rroi -location [list [expr {$margin / double($micron)}] [expr {$margin / double($micron)}]] -orientation R0

    set block [ord::get_db_block]
    set macro [$block findInst u_rroi]
    set placed 0
    foreach inst [$block getInsts] {
        if {$inst eq $macro} continue
        set pin_box ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $macro} {
                    set pin_box [[lindex [$other getMTerm] 0] getBBox]
                }
            }
        }
        if {$pin_box eq ""} continue
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$pin_box xMin] == 0} {
            set x [expr {-$distance}]
        } elseif {[$pin_box yMin] == 0} {
            set y [expr {-$distance}]
        } elseif {[$pin_box xMax] == $width} {
            set x [expr {$width + $distance}]
        } elseif {[$pin_box yMax] == $height} {
            set y [expr {$height + $distance}]
        } elseif {$y >= $corner_y} {
            set x [expr {$corner_x + $distance}]
        } else {
            set y [expr {$corner_y + $distance}]
        }
        $inst setLocation [expr {$x + $margin}] [expr {$y + $margin}]
        $inst setPlacementStatus PLACED
        incr placed
    }
    note "  $placed port registers placed beside their pins"

    # ------------------------------------------------------------ port timing
    read_checked read_sdc $::env(VIEW_TOP_SDC)
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set budgets [read_budgets $views/rroi_func.sdc]

    with_output_to_variable latency { report_clock_latency -include_internal_latency }
    note "section clock insertion $corner"
    foreach line [split $latency \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {[regexp {^\s*([\d.]+)\s+network latency u_rroi/(\S+)} $line -> value pin] && ![info exists inserted($pin)]} {
            set inserted($pin) $value
            note [format "  %-9s %7.1f ps, latest inner clock arrival that the view states, rising edge" $pin $value]
        }
    }
    if {[array size inserted] != 2} {
        fail "clock insertion: the view gives [array size inserted] of the two clock pins a clock tree path"
    }

    # Slack of the top's paths, and the same slack referred to the budget:
    # what remains when the outside takes exactly its budget, counted from
    # the ideal edge that the top and the block's registers share.
    set pins_of [dict create]
    foreach pin [get_pins u_rroi/*] {
        set name [get_property $pin lib_pin_name]
        set interface [interface_of $name]
        if {$interface eq ""} continue
        dict lappend pins_of "$interface [get_property $pin direction]" $pin
    }

    note "section ports $corner"
    note [format "  %-10s %-7s %6s %12s %12s %12s %12s" interface side ends "setup slack" "hold slack" "setup budget" "hold budget"]
    foreach key [lsort [dict keys $pins_of]] {
        lassign $key interface direction
        set pins [dict get $pins_of $key]
        set worst [dict create]
        foreach check {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -to $pins -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
            }
            dict set worst $check count [llength $ends]
            foreach end $ends {
                set slack [get_property $end slack]
                set point ""
                foreach item [get_property $end points] {
                    if {[string match u_rroi/* [get_full_name [get_property $item pin]]]} {
                        set point $item
                    }
                }
                if {$point eq ""} continue
                set port [string range [get_full_name [get_property $point pin]] 7 end]
                if {![dict exists $budgets port $port $check]} {
                    fail "ports: no budget for $port in the constraint view"
                    continue
                }
                set budget [dict get $budgets port $port $check]
                set clock  [dict get $budgets port $port clock]
                set arrival [get_property $point arrival]
                if {$direction eq "input" && $check eq "max"} {
                    set referred [expr {[get_property $point required] - $budget}]
                } elseif {$direction eq "input"} {
                    set referred [expr {$budget - [get_property $point required]}]
                } elseif {$check eq "max"} {
                    set referred [expr {[dict get $budgets clock $clock period] - [dict get $budgets clock $clock setup] - $budget - $arrival}]
                } else {
                    set referred [expr {$arrival - [dict get $budgets clock $clock hold] + $budget}]
                }
                foreach {item value} [list slack $slack referred $referred] {
                    if {![dict exists $worst $check $item] || $value < [dict get $worst $check $item]} {
                        dict set worst $check $item $value
                    }
                }
            }
        }
        # The resets have no hold check, since they come with no clock.
        set line [format "  %-10s %-7s %6d" $interface $direction [dict get $worst max count]]
        set columns {}
        foreach check {max min} {
            if {[dict exists $worst $check slack]} {
                lappend columns [format %12.1f [dict get $worst $check slack]] [format %12.1f [dict get $worst $check referred]]
            } elseif {$interface eq "reset" && $check eq "min"} {
                lappend columns [format %12s -] [format %12s -]
            } else {
                fail "ports: no timed path at the $interface ${direction}s ([expr {$check eq "max" ? "setup" : "hold"}])"
                lappend columns [format %12s none] [format %12s none]
            }
        }
        lassign $columns setup setup_referred hold hold_referred
        note "$line $setup $hold $setup_referred $hold_referred"
    }
} else {
    # ============================================================ netlist
    # The netlist with the corner's parasitics against one mode
    set mode $::env(VIEW_MODE)
    read_checked read_lef $kit/lef/fakeram_256x64.lef
    read_checked read_verilog $views/rroi.v
    if {$failures == 0 && [catch {link_design rroi} error]} {
        fail "link_design: $error"
    }
    if {$failures} {
        note "VIEWS FAIL netlist $mode $corner: a view could not be read"
        close $report
        exit 1
    }
    read_checked read_sdc $views/rroi_$mode.sdc
    read_checked read_spef $views/rroi_$code.spef

    # Every net with a load must have its extracted wires. Outputs left open
    # (a full adder's unused carry) have no wire and count for nothing.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set open 0
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                           && [llength [get_ports -quiet -of_objects $net]] == 0)} {
            incr open
        } else {
            lappend missing $name
        }
    }
    note "section parasitics $mode $corner"
    regexp {Found (\d+) unannotated} $annotation -> unannotated
    if {![info exists unannotated]} {
        fail "parasitics: the annotation report could not be read"
        set unannotated 0
    }
    note "  $unannotated drivers without wires, $open of them drive no load"
    if {[llength $missing]} {
        fail "parasitics: [llength $missing] loaded nets without extracted wires in $mode $corner, first [lindex $missing 0]"
    }

    # ------------------------------------------------------------ slack
    note "section slack $mode $corner"
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    note [format "  setup WNS %9.1f ps, TNS %9.1f ps" $setup [sta::total_negative_slack -max]]
    note [format "  hold  WNS %9.1f ps, TNS %9.1f ps" $hold [sta::total_negative_slack -min]]
    if {$setup < 0 || $hold < 0} {
        fail "slack: negative in $mode $corner"
    }

    # ------------------------------------------------------------ port timing
    set ports_of [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set interface [interface_of $name]
        if {$interface eq ""} continue
        dict lappend ports_of "$interface [get_property $port direction]" $port
    }
    note "section ports $mode $corner"
    note [format "  %-10s %-7s %6s %12s %12s" interface side ends "setup slack" "hold slack"]
    foreach key [lsort [dict keys $ports_of]] {
        lassign $key interface direction
        set ports [dict get $ports_of $key]
        set line [format "  %-10s %-7s" $interface $direction]
        set count 0
        foreach check {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $ports -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $ports -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
            }
            if {[llength $ends] == 0} {
                if {$interface eq "reset" && $check eq "min"} {
                    set slack($check) [format %12s -]
                } else {
                    fail "ports: no timed path at the $interface ${direction}s in $mode $corner"
                    set slack($check) [format %12s none]
                }
                continue
            }
            set count [expr {max($count, [llength $ends])}]
            set slack($check) [format %12.1f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
        }
        note [format "%s %6d %s %s" $line $count $slack(max) $slack(min)]
    }

    with_output_to_variable paths { report_checks -path_delay min_max -group_path_count 2 -digits 1 }
    puts $report "section worst paths $mode $corner"
    puts $report $paths
}

# ---------------------------------------------------------------- verdict
if {$session ne "top"} {
    set session "$session $mode"
}
if {$failures} {
    note "VIEWS FAIL $session $corner: $failures faults"
    close $report
    exit 1
}
note "VIEWS PASS $session $corner"
close $report
