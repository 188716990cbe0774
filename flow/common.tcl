# Layout stage helpers

source flow/settings.tcl

# Settings of a later release's layout replace those of release 1.0.
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) {
        source $settings_file
    }
}

set build_dir $::env(FLOW_BUILD)
set netlist_file $::env(FLOW_NETLIST)

# Stop the stage with a message that make shows.
proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

# Read the kit's views at the slow corner, macros included.
proc read_kit {} {
    read_lef $::tech_lef
    foreach vt $::layout_vts {
        read_lef [kit_lef $vt]
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    foreach vt $::layout_vts {
        foreach lib [kit_libs $vt $::layout_corner] {
            read_liberty $lib
        }
    }
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

# Open the database that an earlier stage saved, or the one that make names as the stage before.
proc open_stage {name} {
    if {[info exists ::env(FLOW_FROM)]} {
        set name $::env(FLOW_FROM)
    }
    read_kit
    read_db $::build_dir/$name.odb
    puts "read $name.odb"
}

# Save the database of this stage.
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    puts "wrote $name.odb"
}

# Source the tool's own settings for a stage, where the tools folder has them.
proc source_tool_hook {stage} {
    set folder [expr {[info exists ::env(FLOW_HOOKS)] ? $::env(FLOW_HOOKS) : "tools/hooks"}]
    set hook $folder/$stage.tcl
    if {[file exists $hook]} {
        puts "tool settings from $hook"
        uplevel #0 [list source $hook]
    }
}

# Read constraints, into a mode if one is named, stopping on any object that they name and the design lacks, then set
# wire estimates and barred cells.
proc read_constraints {sdc {mode ""}} {
    set command [expr {$mode eq "" ? [list read_sdc $sdc] : [list read_sdc -mode $mode $sdc]}]
    tee -variable log $command
    set missing [regexp -all -line -inline {^.*(?:not found|matches nothing|no objects|STA-0366|STA-0367|STA-0368).*$} $log]
    if {[llength $missing]} {
        fail "constraints name objects that the design lacks:\n[join $missing \n]"
    }
    source $::platform_dir/setRC.tcl
    set_dont_use $::layout_dont_use
}

# Stop if any endpoint is untimed.
proc check_endpoints {} {
    tee -variable log {check_setup -unconstrained_endpoints -verbose}
    if {[regexp -nocase {unconstrained} $log]} {
        fail "unconstrained endpoints:\n$log"
    }
    puts "every endpoint is constrained"
}

# Stop if a macro is unplaced, off the grid, outside the core or overlapping another.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed"
        }
        set box [$inst getBBox]
        set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $coords x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] origin_x origin_y
        if {$origin_x % $grid || $origin_y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            lassign $other_box a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name $coords
    }
    puts "[expr {[llength $boxes] / 2}] macros are placed legally"
}

# Stop if a supply pin of any instance is unconnected or a supply net is broken.
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        fail "$open supply pins are unconnected"
    }
    foreach net [list $::power_net $::ground_net] {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            fail "supply net $net is not connected throughout: $message"
        }
    }
    puts "every supply pin is connected"
}

# Buffers that stand alone between a signal port and the logic, as instance names.
proc port_buffers {} {
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
        }
    }
    return $buffers
}

# Stop if a port that switches has no buffer of its own. Clock ports are left to the clock tree, and unread inputs and tied outputs never switch.
proc check_port_buffers {} {
    set buffered [llength [port_buffers]]
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in $::clock_ports} continue
        set pins [$net getITerms]
        if {![llength $pins]} continue
        set master [[[lindex $pins 0] getInst] getMaster]
        if {[llength $pins] == 1 && [string match TIE* [$master getName]]} continue
        if {[llength $pins] != 1 || ![regexp {^BUF} [$master getName]]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] ports have no buffer of their own, among them [lrange $missing 0 4]"
    }
    puts "$buffered ports have a buffer of their own"
}

# Count instances whose master is of the SLVT flavor.
proc slvt_share {} {
    set all 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr all
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {$all ? double($slvt) / $all : 0.0}]
}
