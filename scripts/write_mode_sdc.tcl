# Constraints of one mode as read

# Run it in the layout tool with MODE_SDC_LIBS, MODE_SDC_LEFS, MODE_SDC_DEF, MODE_SDC_IN and MODE_SDC_OUT set. It reads
# the routed block and the constraints MODE_SDC_IN and writes them back as the timer holds them, so that two files
# written this way compare line by line. MODE_SDC_PROPAGATE=1 propagates the clocks after reading, as the layout does
# after the clock tree.

proc fail {message} {
    puts "write_mode_sdc: ERROR: $message"
    exit 2
}

foreach name {LIBS LEFS DEF IN OUT} {
    if {![info exists ::env(MODE_SDC_$name)]} {
        fail "MODE_SDC_$name is not set"
    }
}
foreach file [concat $::env(MODE_SDC_LEFS) $::env(MODE_SDC_LIBS) [list $::env(MODE_SDC_DEF) $::env(MODE_SDC_IN)]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# layout and libraries
foreach lef $::env(MODE_SDC_LEFS) {
    read_lef $lef
}
foreach lib $::env(MODE_SDC_LIBS) {
    read_liberty $lib
}
read_def $::env(MODE_SDC_DEF)

# Read the constraints as after the clock tree, and stop on anything that they name and the block lacks.
set clock_tree_built 1
with_output_to_variable report {read_sdc $::env(MODE_SDC_IN)}
if {[regexp -line {^.*(?:not found|matches nothing|no objects|STA-0366|STA-0367|STA-0368|Error|ERROR).*$} $report line]} {
    fail "reading $::env(MODE_SDC_IN): $line"
}
if {[info exists ::env(MODE_SDC_PROPAGATE)] && $::env(MODE_SDC_PROPAGATE)} {
    set_propagated_clock [all_clocks]
}

# write them back
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
puts "write_mode_sdc: $::env(MODE_SDC_IN) written as read to $::env(MODE_SDC_OUT)"
