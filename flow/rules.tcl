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

# Shapes of a routed net's wire, each as its layers and box in database units.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Trunk wire on other metal layers than the trunk layers, outside the via stacks at the net's pins, as a list of
# net and box. A via stack may step to the second trunk track of the reserved pattern, two periods from the pin.
proc trunk_wire_off_layers {nets} {
    set tech [ord::get_db_tech]
    set margin 0
    foreach layer_name $::trunk_layers {
        set margin [expr {max($margin, 2 * [[$tech findLayer $layer_name] getPitch] * $::reserved_period)}]
    }
    set found {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set windows {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
        foreach shape [wire_shapes $wire] {
            lassign $shape layers x0 y0 x1 y1
            set off 0
            foreach layer_name $layers {
                if {[regexp {^M[0-9]+$} $layer_name] && $layer_name ni $::trunk_layers} {
                    set off 1
                }
            }
            if {!$off} continue
            set inside 0
            foreach window $windows {
                lassign $window a0 b0 a1 b1
                if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend found [list $net [list $x0 $y0 $x1 $y1]]
            }
        }
    }
    return $found
}

# Move the cells at such wire apart and route their nets again, up to three rounds with a longer move each.
# Two trunk pins a micron or less apart can be joined by the router on the pin layers, below the trunk layers. The
# load pin at the wire moves away from the other pins, and the legalizer moves no other cell.
proc separate_trunk_pins {nets route_options} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found [trunk_wire_off_layers $nets]
    for {set round 1} {[llength $found] && $round <= 3} {incr round} {
        set step [expr {round(2.0 * $round * $dbu)}]
        set moved {}
        foreach item $found {
            lassign $item net box
            lassign $box x0 y0 x1 y1
            set near {}
            foreach iterm [$net getITerms] {
                set pin [$iterm getBBox]
                set dx [expr {max(0, [$pin xMin] - $x1, $x0 - [$pin xMax])}]
                set dy [expr {max(0, [$pin yMin] - $y1, $y0 - [$pin yMax])}]
                if {max($dx, $dy) <= 0.1 * $dbu} {
                    lappend near [list $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}]]
                }
            }
            set load ""
            foreach entry $near {
                lassign $entry iterm x
                if {[$iterm isInputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
                    set load $iterm
                    set load_x $x
                    break
                }
            }
            if {$load eq "" || [llength $near] < 2} {
                puts "trunk net [$net getName]: no load pin to move at the wire"
                continue
            }
            set others [lmap entry $near { expr {[lindex $entry 0] ne $load ? [lindex $entry 1] : [continue]} }]
            set direction [expr {$load_x < [tcl::mathop::+ {*}$others] / double([llength $others]) ? -1 : 1}]
            set inst [$load getInst]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $direction * $step}] $y
            dict set moved [$inst getName] $inst
        }
        if {![dict size $moved]} break

        # Legalize the moved cells alone.
        set locked {}
        foreach inst [$block getInsts] {
            if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement

        # Route every net of a moved cell again.
        dict for {name inst} $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -start_incremental
        global_route -end_incremental -allow_congestion
        detailed_route -output_drc $::build_dir/trunk_drc.rpt -verbose 1 {*}$route_options
        set found [trunk_wire_off_layers $nets]
        puts "trunk pins apart, round $round: [dict size $moved] cells moved, [llength $found] trunk wires below the trunk layers left"
    }
    return [llength $found]
}
