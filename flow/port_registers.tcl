# Port registers

# The registers that the west, east and ring interfaces reach through logic alone: those whose inputs an input port
# drives, and those that drive an output port. Test, reset and static ports are left out, since they carry no
# budget against the clock. Found on the database, so that the flow and the clock report count alike.

set port_register_patterns {west_* east_* ring_in_* ring_out_*}

proc is_register_master {master} {
    return [regexp {^(SDF|DFF)} [$master getName]]
}

proc is_logic_master {master} {
    return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set wanted 0
        foreach pattern $::port_register_patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} continue

        # Walk forward from an input, or backward from an output, through logic cells.
        set queue [list $net]
        set seen [dict create [$net getName] 1]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[$bterm getIoType] eq "INPUT"} {
                set steps {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend steps $iterm
                    }
                }
            } else {
                set driver [$net getFirstOutput]
                set steps [expr {$driver eq "NULL" ? {} : [list $driver]}]
            }
            foreach iterm $steps {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[is_register_master $master]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                if {![is_logic_master $master]} continue
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
                    set forward [expr {[$bterm getIoType] eq "INPUT"}]
                    if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
                        if {![dict exists $seen [$next getName]]} {
                            dict set seen [$next getName] 1
                            lappend queue $next
                        }
                    }
                }
            }
        }
    }
    return [dict values $found]
}
