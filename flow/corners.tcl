# Two-corner, two-mode sessions of the later stages

# Setup is repaired at the slow corner and hold at both, so these stages load the kit at SS and FF.
# The SRAM macros have a typical view only, which serves both corners under the constraints' derate.
set repair_corners {SS FF}

# The functional mode's scenes take the corners' names, and the scan shift mode has scenes of its own at the same
# corners. Shift times the reset pins as inputs, so their hold checks exist in that mode alone.
set shift_prefix shift_

# Names of the scenes of both modes at one corner.
proc corner_scenes {corner} {
    return [list $corner $::shift_prefix$corner]
}

# Read the kit's views at the repair corners and open the database that an earlier stage saved.
proc open_stage_corners {name} {
    define_corners {*}$::repair_corners
    read_lef $::tech_lef
    foreach vt $::layout_vts {
        read_lef [kit_lef $vt]
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    foreach corner $::repair_corners {
        foreach vt $::layout_vts {
            foreach lib [kit_libs $vt $corner] {
                read_liberty -corner $corner $lib
            }
        }
        foreach lib $::macro_libs {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build_dir/$name.odb
    puts "read $name.odb at corners [join $::repair_corners {, }]"
}

# Read the constraints as after the tree, so that port budgets count from the mean clock arrival.
proc read_constraints_after_tree {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    free_scan_enable
}

# Read both modes as after the tree, for the repairs. The shift mode's scenes are made once its constraints exist,
# and commands then return to the functional mode.
proc read_modes_after_tree {} {
    set ::clock_tree_built 1
    read_constraints $::sdc_func func
    read_constraints $::sdc_shift shift
    if {![info exists ::shift_scenes]} {
        foreach corner $::repair_corners {
            set libs {}
            foreach vt $::layout_vts {
                lappend libs {*}[kit_libs $vt $corner]
            }
            lappend libs {*}$::macro_libs
            define_scene $::shift_prefix$corner -mode shift -liberty $libs
            lappend ::shift_scenes $::shift_prefix$corner
        }
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
    set_propagated_clock [all_clocks]
    free_scan_enable
    puts "constraints of modes func and shift, scenes [join [concat $::repair_corners $::shift_scenes] {, }]"
}

# Read one parasitics file into the scenes of both modes.
proc read_parasitics {spef} {
    foreach corner $::repair_corners {
        foreach scene [corner_scenes $corner] {
            read_spef -corner $scene $spef
        }
    }
}

# The functional constraints hold the scan enable at 0, which leaves the shift paths from each QN to the next SI
# untimed. Repairs leave it free, so that those paths get hold repair too; sign-off's shift mode holds it at 1.
# The enable's own setup is left out here: the shift mode times it at 100 MHz, where it has 5.5 ns.
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    set_false_path -setup -from [get_ports $::scan_enable_port]
}

# Worst setup and hold slack and total negative slack of each scene, as one line for the run table.
proc timing_summary {label} {
    set line "$label:"
    set scenes $::repair_corners
    if {[info exists ::shift_scenes]} {
        lappend scenes {*}$::shift_scenes
    }
    foreach scene $scenes {
        set setup [worst_slack -corner $scene -max]
        set hold [worst_slack -corner $scene -min]
        set tns [total_negative_slack -corner $scene -max]
        append line " $scene setup [format %.1f $setup] tns [format %.1f $tns] hold [format %.1f $hold];"
    }
    puts $line
    return $line
}

# Clock arrival at a pin at one corner, midway between early and late, from the arrival report; empty if the clock
# does not reach the pin.
proc clock_arrival {pin clock_name corner} {
    with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $report -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of the port registers that a clock reaches.
proc port_register_clock_pins {clock_name} {
    set pins {}
    foreach inst [port_registers] {
        set name [string map {[ \\[ ] \\] * \\* ? \\?} [string map {\\ ""} [$inst getName]]]
        set pin [get_pins $name/CLK]
        if {[clock_arrival $pin $clock_name SS] ne ""} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        fail "$clock_name reaches no port register"
    }
    return $pins
}

proc mean_port_latency {clock_name pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $clock_name $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The specification asks 350 ps of mean insertion to the port registers at the slow corner, within 30 ps, so that
# the block balances with its neighbors. A shorter tree gets buffers between the port and its root, one at a time,
# while another brings the mean nearer to 360 ps on estimated wires, which routing shortens by some 15 ps. The
# parasitics command updates the wires after each.
proc pad_clock_root {clock_name pins parasitics} {
    set aim 360.0
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock_name]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]

    # The pads stand 6 um inside the core from the port's pin, on whichever edge that is.
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set core [$block getCoreArea]
    set inset 6.0
    set x [expr {min(max($x, [$core xMin] / double($dbu) + $inset), [$core xMax] / double($dbu) - $inset)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + $inset), [$core yMax] / double($dbu) - $inset)}]
    set location [list $x $y]
    set mean [mean_port_latency $clock_name $pins SS]
    puts "$clock_name: [llength $pins] port registers, mean insertion [format %.1f $mean] ps at SS"
    set pads 0
    set step 0.0
    while {$mean + $step / 2.0 < $aim && $pads < 24} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$bterm getNet] getName] -location $location \
            -buffer_name ${clock_name}_pad -net_name ${clock_name}_pad
        incr pads
        uplevel #0 $parasitics
        set before $mean
        set mean [mean_port_latency $clock_name $pins SS]
        set step [expr {$mean - $before}]
        puts "$clock_name: pad $pads, mean insertion [format %.1f $mean] ps at SS"
    }
    if {$mean > 380.0} {
        puts "$clock_name: mean insertion [format %.1f $mean] ps is over the specification's window of 320 to 380 ps"
    }
    return $pads
}
