# Pin placement

source flow/common.tcl
source flow/rules.tcl
open_stage 1_3_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]

# Ports by name, with bus bits in index order.
proc port_key {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name -1]
}
proc by_index {a b} {
    lassign [port_key $a] base_a index_a
    lassign [port_key $b] base_b index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    return [expr {$index_a - $index_b}]
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set ports [lsort -command by_index $ports]

# Ports of one interface, the widest bus first, then the other signals by name.
proc interface_ports {pattern} {
    set widths {}
    foreach port [lsearch -all -inline -glob $::ports $pattern] {
        dict incr widths [lindex [port_key $port] 0]
    }
    set bases [lsort [dict keys $widths]]
    set widest [lindex [lsort -stride 2 -index 1 -integer -decreasing $widths] 0]
    set order [concat [list $widest] [lsearch -all -inline -not -exact $bases $widest]]
    set result {}
    foreach base $order {
        foreach port $::ports {
            if {[lindex [port_key $port] 0] eq $base} {
                lappend result $port
            }
        }
    }
    return $result
}

# Pair the west and east ports of each interface slot by slot, so that bus bits face each other.
proc slots {west east} {
    set result {}
    set count [expr {max([llength $west], [llength $east])}]
    for {set i 0} {$i < $count} {incr i} {
        lappend result [list [lindex $west $i] [lindex $east $i]]
    }
    return $result
}
set read_slots [slots [interface_ports west_rdata*] [interface_ports east_rdata*]]
set write_slots [slots [interface_ports west_wdata*] [interface_ports east_wdata*]]
set request_slots [slots [concat [interface_ports west_req_*] [interface_ports west_rsp_*]] [interface_ports east_cmd_*]]
set clock_slots {{core_clk {}} {core_rst_n {}}}

# The middle band between the macro rows.
set band_y0 [expr {double([$core yMin]) / $dbu}]
set band_y1 [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu + $macro_halo)}]
    }
    if {[$box yMax] == [$core yMax]} {
        set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu - $macro_halo)}]
    }
}

# Offset and pitch in microns of a layer's tracks in its preferred direction.
proc track_grid {layer_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# First track index and period of the supply wires on M6, which pins must leave free. VDD and VSS wires alternate
# at half the M8 pitch.
proc supply_track_indices {layer_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [track_pattern $layer_name] origin count step
    set first [expr {([supply_track $layer_name $::band_core_y0] - $origin) / $step}]
    set period [expr {round($::m8_strap_pitch * $dbu / 2) / $step}]
    return [list $first $period]
}

# Heights of the west and east pin slots on one side of the middle track, nearest first: every
# pin_min_tracks-th track of each layer, off reserved and supply tracks, merged by height.
proc column_slots {middle_y direction count limit_y} {
    set candidates {}
    foreach layer $::pin_layers_west_east {
        lassign [track_grid $layer] origin pitch
        set middle [expr {round(($middle_y - $origin) / $pitch)}]
        set reserved [expr {$layer in $::reserved_layers}]
        if {$reserved} {
            lassign [supply_track_indices $layer] supply_first supply_period
        }
        for {set offset 1} {1} {incr offset} {
            set index [expr {$middle + $direction * $offset}]
            set y [expr {$origin + $index * $pitch}]
            if {($y - $limit_y) * $direction > 1e-6} break
            if {$direction * ($y - $middle_y) < 1e-6} continue
            if {$reserved} {
                if {[is_reserved $index] || $index % $::pin_min_tracks != ($::reserved_phase + 1) % $::pin_min_tracks} continue
                if {($index - $supply_first) % $supply_period == 0} continue
            } elseif {($index - $middle) % $::pin_min_tracks} continue
            lappend candidates [list [expr {abs($y - $middle_y)}] $y $layer]
        }
    }
    set slots {}
    set last_y ""
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance y layer
        if {$last_y ne "" && abs($y - $last_y) < 1e-6} continue
        lappend slots [list $y $layer]
        set last_y $y
        if {[llength $slots] == $count} break
    }
    if {[llength $slots] < $count} {
        fail "west and east pins do not fit between the macro rows at $::pin_min_tracks tracks apart on\
            [join $::pin_layers_west_east { and }]: [llength $slots] of $count slots [expr {$direction > 0 ? "above" : "below"}] the middle"
    }
    return $slots
}

# On the west and east edges core_clk takes the middle track of the first layer, read data lie below it, write data
# and requests above. Pins stand at least pin_min_tracks tracks apart on each layer, or the stage stops.
set band_core_y0 [expr {double([$core yMin]) / $dbu}]
set middle_layer [lindex $pin_layers_west_east 0]
lassign [track_grid $middle_layer] origin pitch
set middle_y [expr {$origin + round(($die_y1 / 2 - $origin) / $pitch) * $pitch}]
set below [llength $read_slots]
set above [expr {[llength $write_slots] + [llength $request_slots] + [llength $clock_slots] - 1}]
set places [concat [lreverse [column_slots $middle_y -1 $below $band_y0]] [list [list $middle_y $middle_layer]] \
    [column_slots $middle_y 1 $above $band_y1]]
set slot_list [concat [lreverse $read_slots] $clock_slots $write_slots $request_slots]
set placed 0
set layer_count {}
foreach slot $slot_list place $places {
    lassign $slot west east
    lassign $place y layer
    foreach port [list $west $east] x [list 0 $die_x1] {
        if {$port eq ""} continue
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        dict incr layer_count $layer
        incr placed
    }
}
puts "placed $placed west and east pins from y [format %.3f [lindex $places 0 0]] to [format %.3f [lindex $places end 0]]\
    ([join [lmap {layer count} $layer_count {string cat "$count on $layer"}] {, }])"

# On the north edge the scan and test ports come first, then the ring ports, east of the macros that the settings name.
set north_x0 [expr {double([$core xMin]) / $dbu}]
foreach inst [$block getInsts] {
    set named 0
    foreach pattern $north_pin_after {
        if {[string match $pattern [[$inst getMaster] getName]] || [string match $pattern [$inst getName]]} {
            set named 1
        }
    }
    if {!$named} continue
    set north_x0 [expr {max($north_x0, double([[$inst getBBox] xMax]) / $dbu + $north_pin_gap)}]
}
set scan_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north_ports [concat $scan_ports [list $scan_enable_port test_mode ring_clk ring_rst_n] \
    [lsearch -all -inline -glob $ports ring_node_id*] [lsearch -all -inline -glob $ports ring_in_*] \
    [lsearch -all -inline -glob $ports ring_out_*]]
lassign [track_grid $pin_layer_north] origin pitch
set track [expr {int(ceil(($north_x0 - $origin) / $pitch))}]
foreach port $north_ports {
    if {$port ni $ports} {
        fail "north port $port is missing"
    }
    set x [expr {$origin + $track * $pitch}]
    if {$x > $die_x1 - $core_margin} {
        fail "north pins run past the north-east corner"
    }
    place_pin -pin_name $port -layer $pin_layer_north -location [list $x $die_y1] -force_to_die_boundary
    incr track $pin_min_tracks
}
puts "placed [llength $north_ports] north pins from x [format %.3f $north_x0]"

# Every port has its place.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] is not placed"
    }
}

save_stage 1_4_pins
