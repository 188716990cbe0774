# Clock insertion and skew report

# Run it in the layout tool, one corner a session, with CLOCK_REPORT_CORNER, CLOCK_REPORT_LIBS, CLOCK_REPORT_LEFS,
# CLOCK_REPORT_DEF, CLOCK_REPORT_SPEF, CLOCK_REPORT_SDC and CLOCK_REPORT_OUT set. OpenSTA passes no rising edge
# through a clock gate whose enable is tied high, so in OpenROAD the registers behind such gates have no latency.
# The insertion target applies at the slow corner; the skew limit at every corner. CLOCK_REPORT_SPEF=none times a
# layout without routes on wires estimated from the placement, with CLOCK_REPORT_RC naming the platform's values.

proc fail {message} {
    puts "clock_report: ERROR: $message"
    exit 2
}

foreach name {CORNER LIBS LEFS DEF SPEF SDC OUT} {
    if {![info exists ::env(CLOCK_REPORT_$name)]} {
        fail "CLOCK_REPORT_$name is not set"
    }
}
set corner $::env(CLOCK_REPORT_CORNER)
set clock_names {core_clk ring_clk}
set target_ps 350.0
set target_window_ps 30.0
set skew_limit_ps 80.0
set slow_corner SS

# layout, libraries and parasitics of one corner
set spef $::env(CLOCK_REPORT_SPEF)
set inputs [concat $::env(CLOCK_REPORT_LEFS) $::env(CLOCK_REPORT_LIBS) [list $::env(CLOCK_REPORT_DEF) $::env(CLOCK_REPORT_SDC)]]
if {$spef ne "none"} {
    lappend inputs $spef
} elseif {[info exists ::env(CLOCK_REPORT_RC)]} {
    lappend inputs $::env(CLOCK_REPORT_RC)
} else {
    fail "CLOCK_REPORT_RC is not set for a layout without parasitics"
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach lef $::env(CLOCK_REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
if {$spef eq "none"} {
    source $::env(CLOCK_REPORT_RC)
    estimate_parasitics -placement
} elseif {[catch {read_spef $spef} message]} {
    fail "cannot read the parasitics: $message"
}

# registers on the paths of the west, east and ring ports
source [file join [file dirname [info script]] .. flow port_registers.tcl]
set port_cells {}
foreach inst [port_registers] {
    dict set port_cells [string map {\\ ""} [$inst getName]] 1
}

set out [open $::env(CLOCK_REPORT_OUT) w]
proc say {text} {
    puts $text
    puts $::out $text
}
say "corner $corner, parasitics from [expr {$spef eq "none" ? "the placement" : [file tail $spef]}], [dict size $port_cells] port registers"

set failed 0
foreach clock_name $clock_names {
    set clock [get_clocks $clock_name]
    if {$clock eq ""} {
        fail "clock $clock_name is not defined"
    }

    # latency of every register and macro clock pin of this clock
    set latencies {}
    set port_latencies {}
    set slowest_slew 0.0
    foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        if {abs($early) > 1e6 || abs($late) > 1e6} {
            fail "no finite clock arrival at [get_full_name $pin] ($early, $late)"
        }
        set latency [expr {($early + $late) / 2.0}]
        lappend latencies $latency
        if {[dict exists $port_cells [string map {\\ ""} [get_full_name $cell]]]} {
            lappend port_latencies $latency
        }
        set slew [get_property $pin slew_max_rise]
        if {[string is double -strict $slew] && $slew > $slowest_slew} {
            set slowest_slew $slew
        }
    }
    if {![llength $latencies]} {
        fail "clock $clock_name reaches no register"
    }
    set all_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set skew [expr {$high - $low}]
    say "$clock_name: [llength $latencies] clock pins, latency [format %.1f $low] to [format %.1f $high] ps, mean [format %.1f $all_mean] ps, spread [format %.1f $skew] ps, slowest clock pin slew [format %.1f $slowest_slew] ps"

    if {$skew > $skew_limit_ps} {
        say "FAIL $clock_name: spread of clock pin latencies [format %.1f $skew] ps is over $skew_limit_ps ps"
        set failed 1
    }

    # The insertion target counts the port registers of each clock at the slow corner.
    if {![llength $port_latencies]} {
        say "$clock_name: no port registers"
        continue
    }
    set port_mean [expr {[tcl::mathop::+ {*}$port_latencies] / [llength $port_latencies]}]
    set port_low [tcl::mathfunc::min {*}$port_latencies]
    set port_high [tcl::mathfunc::max {*}$port_latencies]
    say "$clock_name: [llength $port_latencies] port registers, mean insertion [format %.1f $port_mean] ps, from [format %.1f $port_low] to [format %.1f $port_high] ps"
    if {$corner eq $slow_corner} {
        if {abs($port_mean - $target_ps) > $target_window_ps} {
            say "FAIL $clock_name: mean insertion to the port registers [format %.1f $port_mean] ps is not within $target_window_ps ps of $target_ps ps"
            set failed 1
        }
    }
}

if {$failed} {
    say "CLOCK_REPORT $corner FAIL"
    close $out
    exit 1
}
say "CLOCK_REPORT $corner PASS"
close $out
