# Pin placement

source flow/common.tcl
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

# On the west and east edges core_clk takes the middle, read data lie below it, write data and requests above.
lassign [track_grid $pin_layer_west_east] origin pitch
set middle_track [expr {round(($die_y1 / 2 - $origin) / $pitch)}]
set below [llength $read_slots]
set above [expr {[llength $write_slots] + [llength $request_slots] + [llength $clock_slots] - 1}]
set middle_y [expr {$origin + $middle_track * $pitch}]
set room [expr {min(($middle_y - $band_y0) / $below, ($band_y1 - $middle_y) / $above)}]
set step [expr {int(floor($room / $pitch))}]
if {$step < 1} {
    fail "west and east pins do not fit between the macro rows ([format %.1f [expr {$band_y1 - $band_y0}]] um)"
}
set step [expr {min($step, $pin_min_tracks)}]
if {$step < $pin_min_tracks} {
    puts "west and east pins stand one track apart to fit between the macro rows"
}
set slot_list [concat [lreverse $read_slots] $clock_slots $write_slots $request_slots]
set first_track [expr {$middle_track - $below * $step}]
set placed 0
foreach slot $slot_list {
    lassign $slot west east
    set y [expr {$origin + $first_track * $pitch}]
    if {$west ne ""} {
        place_pin -pin_name $west -layer $pin_layer_west_east -location [list 0 $y] -force_to_die_boundary
        incr placed
    }
    if {$east ne ""} {
        place_pin -pin_name $east -layer $pin_layer_west_east -location [list $die_x1 $y] -force_to_die_boundary
        incr placed
    }
    incr first_track $step
}
puts "placed $placed west and east pins from y [format %.3f [expr {$middle_y - $below * $step * $pitch}]] to [format %.3f [expr {$origin + ($first_track - $step) * $pitch}]]"

# On the north edge the scan and test ports come first, then the ring ports, east of the allocator pair.
set north_x0 [expr {double([$core xMin]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set north_x0 [expr {max($north_x0, double([[$inst getBBox] xMax]) / $dbu + $north_pin_gap)}]
    }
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
