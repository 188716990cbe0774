# Scan stitching by location

source flow/common.tcl
open_stage 2_1_global

set block [ord::get_db_block]

# Input signal pins of an instance.
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Pins that a net drives.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The clock port that a clock net comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $master]} {
            set net [[lindex [input_pins $inst] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Synchronizer instances, whose flops must not end a chain.
set synchronizers {}
set list_file [open $::env(FLOW_SYNCHRONIZERS)]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} {
        lappend synchronizers "[string trim $line]."
    }
}
close $list_file
proc is_synchronizer {name} {
    foreach prefix $::synchronizers {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# scan flops by clock, with their places
# Spare flops have their clocks tied, so they join no chain.
set flops {}
set synchronizer_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match $spare_pattern [$inst getName]]} {
        incr spare_flops
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        fail "scan flop [$inst getName] has no clock from a port"
    }
    set box [$inst getBBox]
    set synchronizer [is_synchronizer [$inst getName]]
    incr synchronizer_flops $synchronizer
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $synchronizer]
}
puts "$synchronizer_flops flops in [llength $synchronizers] synchronizers"
puts "$spare_flops spare flops left out of the chains"
dict for {clock members} $flops {
    puts "$clock: [llength $members] scan flops"
}

# The ring chains take ring_clk, the others core_clk.
set ring_chains $scan_ring_chains
set core_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain ni $ring_chains} {
        lappend core_chains $chain
    }
}
if {[dict size $flops] != 2 || ![dict exists $flops core_clk] || ![dict exists $flops ring_clk]} {
    fail "scan flops are clocked by [dict keys $flops], not by core_clk and ring_clk alone"
}

# Order flops on a serpentine through columns west to east, down and up in turn.
proc serpentine {members columns} {
    set members [lsort -integer -index 1 $members]
    set per_column [expr {int(ceil(double([llength $members]) / $columns))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $members [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set part [lsort -integer -index 2 $part]
        if {$column % 2} {
            set part [lreverse $part]
        }
        lappend order {*}$part
    }
    return $order
}

# Order the flops of one chain by nearest neighbor, from the one nearest the scan input pin.
proc nearest_order {members start_x start_y} {
    set order {}
    set x $start_x
    set y $start_y
    while {[llength $members]} {
        set best 0
        set best_distance inf
        set index 0
        foreach member $members {
            set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set next [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $next
        lassign $next inst x y
    }
    return $order
}

# Cut an ordered list into the given number of chains of nearly equal length.
proc cut {order count} {
    set chains {}
    set total [llength $order]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {int(round(double($total) * ($index + 1) / $count))}]
        lappend chains [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

# Place of a port's pin in database units.
proc pin_place {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# core_clk chains from columns of the die, ring_clk chains from the ring registers
set core_members [dict get $flops core_clk]
set columns [expr {max(1, int(round(sqrt([llength $core_chains]))))}]
set assignment {}
foreach chain $core_chains members [cut [serpentine $core_members $columns] [llength $core_chains]] {
    dict set assignment $chain $members
}
foreach chain $ring_chains members [cut [dict get $flops ring_clk] [llength $ring_chains]] {
    dict set assignment $chain $members
}

# Order each chain, and keep synchronizer flops off its end.
set chains {}
dict for {chain members} $assignment {
    if {[llength $members] > $scan_chain_limit} {
        fail "chain $chain would hold [llength $members] flops, over the limit of $scan_chain_limit"
    }
    if {![llength $members]} {
        fail "chain $chain has no flops"
    }
    lassign [pin_place "scan_in\[$chain\]"] x y
    set order [nearest_order $members $x $y]
    if {[lindex $order end 3]} {
        set last [lsearch -index 3 -integer -all $order 0]
        if {![llength $last]} {
            fail "chain $chain holds only synchronizer flops"
        }
        set last [lindex $last end]
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    dict set chains $chain [lmap member $order { lindex $member 0 }]
}

# The net of a port, made if the port has none.
proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "port $port is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Remove the net that tied a scan output low, with its tie cell once that drives nothing else.
proc remove_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [net_loads $net]]} {
        return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set tie [$driver getInst]
    foreach iterm [$tie getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
            return
        }
    }
    odb::dbInst_destroy $tie
}

# Stitch each chain from scan_in through every SI to scan_out, which loses its tie.
set wire 0
dict for {chain members} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    remove_tie $old
    set points [concat [list [pin_place "scan_in\[$chain\]"]] \
        [lmap inst $members { set box [$inst getBBox]; list [$box xMin] [$box yMin] }] [list [pin_place "scan_out\[$chain\]"]]]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set wire [expr {$wire + abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    }
}
puts "[dict size $chains] chains stitched, [format %.0f [expr {double($wire) / [$block getDbUnitsPerMicron]}]] um of scan wire"

# chain list for the scan shift simulation, with names as the netlist writes them
set list_file [open $build_dir/scan_chains.txt w]
puts $list_file "# Scan chains stitched by location. Each chain is a line of chain number, clock, input port,"
puts $list_file "# output port and flop count, followed by its flops one a line from the input to the output."
puts $list_file "# Each SDFH flop has only QN, so every stage inverts the bit that it shifts on."
dict for {chain members} $chains {
    set clock [expr {$chain in $ring_chains ? "ring_clk" : "core_clk"}]
    puts $list_file ""
    puts $list_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach inst $members {
        puts $list_file [string map {\\ ""} [$inst getName]]
    }
}
close $list_file

save_stage 2_2_stitch
