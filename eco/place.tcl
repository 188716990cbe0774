# Placement of the patch's new cells

source flow/common.tcl
source flow/rules.tcl
source eco/common.tcl
open_stage 1_patch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
apply_padding
set added [added_cells 1_patch]

# Centre of a pin in database units.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start each new cell at the mean of the placed pins that share a signal net with it. Clock, scan enable and other
# wide nets say little about a place and are left out. Cells that meet only new cells take their places from
# those in later rounds.
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set placed {}
for {set round 0} {$round < 8} {incr round} {
    set progress 0
    foreach name $added {
        if {[dict exists $placed $name]} continue
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[lsearch -exact {PLACED LOCKED FIRM} [$other_inst getPlacementStatus]] < 0 && ![dict exists $placed $other_name]} continue
                lassign [pin_centre $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {!$count && $round < 7} continue
        if {$count} {
            set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            set location $centre
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict set placed $name 1
        incr progress
    }
    puts "start places, round $round: [dict size $placed] of [llength $added] new cells"
    if {[dict size $placed] == [llength $added]} break
}

# Legalize the new cells alone, every start cell locked.
legalize_only $added
set moved_far 0
puts "[llength $added] new cells legalized"

# scan flops by the clock gate or port at the root of their clock net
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
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The port at the root of a clock gate's clock.
proc clock_port {root} {
    set inst [[ord::get_db_block] findInst $root]
    if {$inst eq "NULL"} {
        return $root
    }
    return [clock_port [clock_root [[$inst findITerm CLK] getNet]]]
}

set new_flops {}
foreach name $added {
    set inst [$block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
set flops_by_root {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} continue
    dict lappend flops_by_root [clock_root [[$inst findITerm CLK] getNet]] $inst
}

# Each new flop takes the clock net of the nearest flop on the same clock gate, a leaf of the routed tree.
proc nearest {inst candidates} {
    lassign [pin_centre [$inst findITerm CLK]] x y
    set best ""
    set best_distance inf
    foreach other $candidates {
        lassign [pin_centre [$other findITerm CLK]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
set touched {}
foreach inst $new_flops {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_by_root $root]} {
        fail "new flop [$inst getName] has no neighbor on clock $root"
    }
    set other [nearest $inst [dict get $flops_by_root $root]]
    set clock_net [[$other findITerm CLK] getNet]
    set old_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne $old_net} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $clock_net
        dict set touched [$old_net getName] 1
    }
    dict set touched [$clock_net getName] 1
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect [[$other findITerm SE] getNet]
    dict set touched [[[$other findITerm SE] getNet] getName] 1
    puts "[$inst getName]: clock net [$clock_net getName] of [$other getName], root $root"
}

# scan chains of the release
set chain_file [open $::env(ECO_START_CHAINS)]
set chain_text [read $chain_file]
close $chain_file
set header {}
set chains {}
set chain_of {}
set current ""
foreach line [split $chain_text \n] {
    if {[string match "#*" $line]} {
        lappend header $line
    } elseif {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> number clock input output count]} {
        set current $number
        dict set chains $number [dict create clock $clock input $input output $output flops {}]
    } elseif {[string trim $line] ne ""} {
        dict with chains $current {
            lappend flops [string trim $line]
        }
        dict set chain_of [string trim $line] $current
    }
}

# The netlist writes names without the escapes of brackets.
proc written_name {name} {
    return [string map {\\ {}} $name]
}

# Each new flop joins the chain of the nearest chained flop of the same clock port, just behind it, or just ahead
# of it where that flop ends its chain. The scan input of the flop behind moves to the new flop's output.
set chained_by_port {}
dict for {root members} $flops_by_root {
    set port [clock_port $root]
    foreach inst $members {
        if {[dict exists $chain_of [written_name [$inst getName]]]} {
            dict lappend chained_by_port $port $inst
        }
    }
}
foreach inst $new_flops {
    set port [clock_port [clock_root [[$inst findITerm CLK] getNet]]]
    set other [nearest $inst [dict get $chained_by_port $port]]
    set other_name [written_name [$other getName]]
    set number [dict get $chain_of $other_name]
    set members [dict get $chains $number flops]
    set index [lsearch -exact $members $other_name]
    if {$index == [llength $members] - 1} {
        set next $other
        set position $index
    } else {
        set next [$block findInst [lindex $members [expr {$index + 1}]]]
        set position [expr {$index + 1}]
    }
    if {$next eq "NULL"} {
        fail "chain $number names a flop that the database lacks"
    }
    set chain_net [[$next findITerm SI] getNet]
    set own [[$inst findITerm QN] getNet]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_net
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $own
    dict set touched [$chain_net getName] 1
    dict set touched [$own getName] 1
    set members [linsert $members $position [written_name [$inst getName]]]
    dict set chains $number flops $members
    dict set chain_of [written_name [$inst getName]] $number
    dict lappend chained_by_port $port $inst
}

# chain list of the patched layout
set list_file [open $build_dir/scan_chains.txt w]
puts $list_file [join $header \n]
set longest 0
dict for {number chain} $chains {
    dict with chain {
        puts $list_file "chain $number $clock $input $output [llength $flops]"
        puts $list_file [join $flops \n]
        set longest [expr {max($longest, [llength $flops])}]
    }
}
close $list_file
if {$longest > $scan_chain_limit} {
    fail "a chain holds $longest flops, over the limit of $scan_chain_limit"
}
puts "[llength $new_flops] new flops in the scan chains, the longest chain holds $longest flops"

# Nets of the new cells and of the clock and scan pins that moved.
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
write_names $build_dir/2_place.nets [dict keys $touched]
save_stage 2_place
