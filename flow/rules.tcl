# Manufacturability rules

# First track, count and step in database units of a layer's tracks in its preferred direction.
proc track_pattern {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "layer $layer_name has no tracks"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        if {[$grid getNumGridPatternsY] != 1} {
            error "layer $layer_name has [$grid getNumGridPatternsY] track patterns, not one"
        }
        return [$grid getGridPatternY 0]
    }
    if {[$grid getNumGridPatternsX] != 1} {
        error "layer $layer_name has [$grid getNumGridPatternsX] track patterns, not one"
    }
    return [$grid getGridPatternX 0]
}

# Whether the track of this index is reserved.
proc is_reserved {index} {
    return [expr {$index % $::reserved_period == $::reserved_phase}]
}

# Coordinates of the reserved tracks of a layer, in database units.
proc reserved_tracks {layer_name} {
    lassign [track_pattern $layer_name] origin count step
    set tracks {}
    for {set index 0} {$index < $count} {incr index} {
        if {[is_reserved $index]} {
            lappend tracks [expr {$origin + $index * $step}]
        }
    }
    return $tracks
}

# The first track at or beyond a coordinate in microns that follows a reserved one, for supply wires.
proc supply_track {layer_name from} {
    lassign [track_pattern $layer_name] origin count step
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index [expr {int(ceil((round($from * $dbu) - $origin) / double($step)))}]
    while {![is_reserved [expr {$index - 1}]]} {
        incr index
    }
    return [expr {$origin + $index * $step}]
}

# Block every reserved track across the die, as wide as a minimum wire on it.
proc block_reserved_tracks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set total 0
    foreach layer_name $::reserved_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        foreach track [reserved_tracks $layer_name] {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set box [list [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]]
            } else {
                set box [list [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]]
            }
            odb::dbObstruction_create $block $layer {*}$box
            incr total
        }
        puts "$layer_name: [llength [reserved_tracks $layer_name]] reserved tracks blocked"
    }
    return $total
}

# Stop if a supply shape on a reserved layer is wider than a minimum wire or off an unreserved track.
proc check_supply_tracks {} {
    set block [ord::get_db_block]
    set checked 0
    foreach layer_name $::reserved_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set width [$layer getWidth]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        lassign [track_pattern $layer_name] origin count step
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set shapes [$box getViaBoxes]
                    } else {
                        set shapes [list $box]
                    }
                    foreach shape $shapes {
                        if {[$shape getTechLayer] ne $layer} continue
                        if {$horizontal} {
                            set low [$shape yMin]
                            set high [$shape yMax]
                        } else {
                            set low [$shape xMin]
                            set high [$shape xMax]
                        }
                        set center [expr {($low + $high) / 2}]
                        set offset [expr {$center - $origin}]
                        if {$high - $low > $width || $offset % $step || [is_reserved [expr {$offset / $step}]]} {
                            fail "supply shape of [$net getName] on $layer_name from $low to $high is not a minimum wire on an unreserved track"
                        }
                        incr checked
                    }
                }
            }
        }
    }
    puts "$checked supply shapes on [join $::reserved_layers {, }] keep to unreserved tracks"
}

# Masters of standard cells with enough signal pins to need padding.
proc pin_dense_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} continue
            set pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr pins
                }
            }
            if {$pins >= $::padding_min_pins} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}

# Pad every pin-dense master by whole sites on each side, for the placer and the legalizer.
proc apply_padding {} {
    set masters [pin_dense_masters]
    set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
    puts "[llength $masters] masters with $::padding_min_pins or more signal pins get $::padding_sites site of padding on each side"
    return $masters
}

# Create the clock trunks' rule of double spacing on the trunk layers.
proc create_trunk_rule {} {
    set spacing {}
    foreach layer_name $::trunk_layers {
        lappend spacing $layer_name "*$::trunk_spacing_factor"
    }
    create_ndr -name $::trunk_rule -width *1 -spacing $spacing
    puts "rule $::trunk_rule: spacing $::trunk_spacing_factor times the minimum on [join $::trunk_layers {, }]"
}

# Nets of the clock trunks, from each clock port through buffers and inverters to the clock gates.
proc trunk_nets {} {
    set block [ord::get_db_block]
    set trunks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} continue
            foreach net [trunk_below [$bterm getNet]] {
                dict set trunks [$net getName] $net
            }
        }
    }
    return [dict values $trunks]
}

# The nets below a clock net that lead to a clock gate through buffers and inverters, the net itself included.
proc trunk_below {net} {
    set found {}
    set reaches_gate 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[string match ICG* $name]} {
            set reaches_gate 1
        } elseif {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $name]} {
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set below [trunk_below [$output getNet]]
                if {[llength $below]} {
                    lappend found {*}$below
                    set reaches_gate 1
                }
            }
        }
    }
    if {$reaches_gate} {
        lappend found $net
    }
    return $found
}

# Give the trunk rule to the trunk nets, for the clock tree stage once its buffers stand.
proc assign_trunk_rule {{nets {}}} {
    if {![llength $nets]} {
        set nets [trunk_nets]
    }
    foreach net $nets {
        assign_ndr -ndr $::trunk_rule -net [$net getName]
    }
    puts "[llength $nets] clock trunk nets follow rule $::trunk_rule"
    return $nets
}
