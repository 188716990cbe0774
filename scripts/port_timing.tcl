# Flat timing at the ports

# Run it in the layout tool, one corner a session, with PORT_TIMING_CORNER, PORT_TIMING_LIBS, PORT_TIMING_LEFS,
# PORT_TIMING_DEF, PORT_TIMING_SPEF, PORT_TIMING_SDC and PORT_TIMING_OUT set. It writes, for every port, the figures
# that a timing abstract gives there: setup and hold at the inputs and clock-to-output at the outputs, in ps.

proc fail {message} {
    puts "port_timing: ERROR: $message"
    exit 2
}

foreach name {CORNER LIBS LEFS DEF SPEF SDC OUT} {
    if {![info exists ::env(PORT_TIMING_$name)]} {
        fail "PORT_TIMING_$name is not set"
    }
}
set corner $::env(PORT_TIMING_CORNER)
foreach file [concat $::env(PORT_TIMING_LEFS) $::env(PORT_TIMING_LIBS) \
        [list $::env(PORT_TIMING_DEF) $::env(PORT_TIMING_SPEF) $::env(PORT_TIMING_SDC)]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# layout and libraries of one corner
foreach lef $::env(PORT_TIMING_LEFS) {
    read_lef $lef
}
foreach lib $::env(PORT_TIMING_LIBS) {
    read_liberty $lib
}
read_def $::env(PORT_TIMING_DEF)

# The constraints leave out the drivers, as the abstract's do, so every input switches with no slew. Their derates
# on every cell are noted: the abstract's delay arcs leave them out, and the top applies them.
set out_file $::env(PORT_TIMING_OUT)
set no_output_arcs [expr {[info exists ::env(PORT_TIMING_NO_OUTPUT_ARCS)] && $::env(PORT_TIMING_NO_OUTPUT_ARCS)}]
set sdc_name port_timing_$corner[expr {$no_output_arcs ? "_no_output_arcs" : ""}].sdc
set sdc_file [file join [file dirname $out_file] $sdc_name]
set source [open $::env(PORT_TIMING_SDC)]
set target [open $sdc_file w]
set dropped 0
set derates {early 1.0 late 1.0}
foreach line [split [read $source] \n] {
    if {[string match "set_driving_cell*" [string trim $line]]} {
        incr dropped
        continue
    }
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> side value]} {
        dict set derates $side $value
    }
    puts $target $line
}
close $source
close $target
if {!$dropped} {
    fail "$::env(PORT_TIMING_SDC) sets no driving cell to leave out"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(PORT_TIMING_SPEF)} message]} {
    fail "cannot read the parasitics: $message"
}
puts "port_timing: $corner, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"

# With PORT_TIMING_NO_OUTPUT_ARCS=1, every arc from one output pin of a cell to another (CON -> SN of the full and
# half adders) is disabled. The timing model writer does not follow a path through such an arc, so this table is
# the one that its model must match.
if {$no_output_arcs} {
    set disabled {}
    foreach cell [get_lib_cells */*] {
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            set to [$arc_set to]
            if {$from eq "NULL" || $to eq "NULL"} {
                continue
            }
            if {[sta::liberty_port_direction $from] ne "output" || [sta::liberty_port_direction $to] ne "output"} {
                continue
            }
            set arc "[get_name $cell] [get_name $from] [get_name $to]"
            if {$arc ni $disabled} {
                set_disable_timing -from [get_name $from] -to [get_name $to] $cell
                lappend disabled $arc
            }
        }
    }
    puts "port_timing: [llength $disabled] arcs between output pins disabled"
    foreach arc $disabled {
        puts "port_timing: disabled [lindex $arc 0] [lindex $arc 1] -> [lindex $arc 2]"
    }
}

# Sort the ports into clocks, inputs and outputs.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set outputs [all_outputs]

# Early and late arrival of a clock's rising edge at a register's clock pin, in ps, cached by pin.
proc clock_arrival {pin clock_name} {
    set key "[get_full_name $pin] $clock_name"
    if {![info exists ::arrivals($key)]} {
        with_output_to_variable report {report_arrival -digits 4 $pin}
        set ::arrivals($key) {}
        if {[regexp "\\($clock_name \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $report -> early late]} {
            set ::arrivals($key) [list $early $late]
        }
    }
    return $::arrivals($key)
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Setup (max) or hold (min) at an input against one clock, for data that rises or falls at the port at time 0:
# the largest of data arrival less early clock arrival plus setup time, or late clock arrival less data arrival
# plus hold time, over every register of that clock that the port reaches.
proc input_check {port clock_name edge delay} {
    set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        set clock_pin [get_property $end endpoint_clock_pin]
        if {$clock_pin eq "" || $clock_pin eq "NULL"} {
            if {[$end is_path_delay]} {
                incr ::wire_ends
                continue
            }
            fail "[get_full_name $port] reaches [get_full_name [get_property $end endpoint]] without a register"
        }
        set arrival [clock_arrival $clock_pin $clock_name]
        if {![llength $arrival]} continue
        lassign $arrival early late
        if {$delay eq "max"} {
            set margin [expr {[ps [$end data_arrival_time]] - $early + [ps [$end margin]]}]
        } else {
            set margin [expr {$late - [ps [$end data_arrival_time]] + [ps [$end margin]]}]
        }
        if {$worst eq "" || $margin > $worst} {
            set worst $margin
        }
    }
    return $worst
}

# Latest (max) or earliest (min) arrival at an output of data launched by one clock's rising edge at time 0.
proc output_delay {port clock edge delay} {
    set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [ps [[lindex $ends 0] data_arrival_time]]
}

proc figure {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.2f $value]
}

# Write one line a port and one a port, clock and figure.
set lines [list "corner $corner" "derate [dict get $derates early] [dict get $derates late]"]
foreach port $clock_ports {
    lappend lines "port $port clock"
}

# Inputs, launched by each clock in turn at time 0. A bound on a wire alone (set_max_delay) can end at a gate that
# case analysis blocks, where no register stands: the abstract has no arc for it, so it is counted and left out.
set wire_ends 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        foreach check {setup hold} delay {max min} {
            set rise [input_check $port $clock_name rise $delay]
            set fall [input_check $port $clock_name fall $delay]
            if {$rise ne "" || $fall ne ""} {
                lappend rows([get_full_name $port]) "arc [get_full_name $port] $clock_name $check [figure $rise] [figure $fall]"
            }
        }
    }
}
puts "port_timing: $wire_ends ends of wire bounds without a register left out"
foreach port $inputs {
    lappend lines "port [get_full_name $port] input"
    if {[info exists rows([get_full_name $port])]} {
        lappend lines {*}$rows([get_full_name $port])
    }
}

# outputs, against an output delay of 0 so that no reference pin adds reconvergence credit
foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
        foreach kind {clock_to_output_max clock_to_output_min} delay {max min} {
            set rise [output_delay $port $clock rise $delay]
            set fall [output_delay $port $clock fall $delay]
            if {$rise ne "" || $fall ne ""} {
                lappend rows([get_full_name $port]) "arc [get_full_name $port] [get_name $clock] $kind [figure $rise] [figure $fall]"
            }
        }
    }
}
foreach port $outputs {
    set load [sta::port_ext_pin_cap $port max]
    lappend lines "port [get_full_name $port] output [format %.3f [sta::capacitance_sta_ui $load]]"
    if {[info exists rows([get_full_name $port])]} {
        lappend lines {*}$rows([get_full_name $port])
    }
}

set handle [open $out_file w]
puts $handle [join $lines \n]
close $handle
puts "port_timing: wrote [llength $lines] lines to $out_file"
