# Functional patch of the routed database

source flow/common.tcl
source eco/common.tcl

read_kit
read_db $::env(ECO_START).odb
puts "read [file tail $::env(ECO_START)].odb"
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

# Take out the fillers, which the final step puts back around the new cells.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "$fillers fillers removed"

# Record the release's cells, so that every later stage can tell start cells from new ones.
set start_file [open $build_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $start_file "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
}
close $start_file

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        fail "master $name is not in the libraries"
    }
    return $master
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "instance $name is not in the database"
    }
    return $inst
}

proc iterm_of {inst_name pin} {
    set iterm [[inst_of $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "instance $inst_name has no pin $pin"
    }
    return $iterm
}

# A net of the patch list, made where it does not exist yet.
proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::touched $name 1
    }
    return $net
}

# The database net of a reference: an existing cell's output pin, a port, a constant or a net of the patch.
# An input port is read behind its own buffer, and each constant gets a tie cell of its own.
set ties 0
proc resolve {reference} {
    set kind [lindex $reference 0]
    switch -- $kind {
        pin {
            set iterm [iterm_of [lindex $reference 1] [lindex $reference 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "$::prefix[string map {\\ {} \[ _ \] _} [lindex $reference 1]]_[lindex $reference 2]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                fail "port [lindex $reference 1] has no net"
            }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        return [$iterm getNet]
                    }
                }
            }
            return $net
        }
        new {
            set net [$::block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                fail "net [lindex $reference 1] is used before a cell drives it"
            }
            return $net
        }
        tie {
            incr ::ties
            set master [expr {[lindex $reference 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [odb::dbInst_create $::block [master_of $master] "${::prefix}tie_$::ties"]
            set net [new_net "${::prefix}tie_$::ties"]
            [$tie findITerm [expr {[lindex $reference 1] ? "H" : "L"}]] connect $net
            dict set ::added [$tie getName] 1
            return $net
        }
    }
    fail "reference $reference is not understood"
}

# Move a pin to another net, noting the net that it leaves for the sweep.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        dict set ::left [$old getName] 1
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    incr ::moved_pins
}

# the patch list
set added {}
set removed {}
set left {}
set touched {}
set moved_pins 0
set renamed 0
set removed_registers 0
set list_file [open $::env(ECO_PATCH_LIST)]
set records [split [read $list_file] \n]
close $list_file
puts "patch list $::env(ECO_PATCH_LIST): [llength $records] lines"

# Added registers are scan twins of the patched netlist's flops, on a clock net of a register of the same clock
# gate and on that register's scan enable. Their scan input reads their own output until placement puts them in
# a chain.
set twins 0
foreach record $records {
    set fields [regexp -all -inline {\S+} $record]
    if {[lindex $fields 0] ne "register"} continue
    lassign $fields - name master sibling source
    if {![regexp {^(.*?)(_ASAP7_75t_.*)$} $master -> stem flavor] || ![dict exists $scan_master_map $stem]} {
        fail "register $name of $master has no scan twin"
    }
    set flop [odb::dbInst_create $block [master_of [dict get $scan_master_map $stem]$flavor] $name]
    if {$flop eq "NULL"} {
        fail "register $name exists already"
    }
    set other [inst_of $sibling]
    [$flop findITerm CLK] connect [[$other findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$other findITerm SE] getNet]
    set output [new_net "$prefix[string map {\\ {} \[ _ \] _ \$ _} $name]_QN"]
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
    dict set added $name 1
    incr twins
}
puts "$twins registers added as scan twins"

# New cells first, then their outputs, so that every reference finds its net.
foreach record $records {
    set fields [regexp -all -inline {\S+} $record]
    switch -- [lindex $fields 0] {
        cell {
            lassign $fields - name master
            if {[$block findInst $name] ne "NULL"} {
                fail "cell $name exists already"
            }
            odb::dbInst_create $block [master_of $master] $name
            dict set added $name 1
        }
        rename {
            lassign $fields - old new
            [inst_of $old] rename $new
            incr renamed
        }
    }
}
foreach record $records {
    set fields [regexp -all -inline {\S+} $record]
    if {[lindex $fields 0] ne "output"} continue
    lassign $fields - name pin net_name
    if {[$block findNet $net_name] ne "NULL"} {
        fail "net $net_name exists already"
    }
    [iterm_of $name $pin] connect [new_net $net_name]
}

# inputs of the new cells, and the pins that move to the patched cones
foreach record $records {
    set fields [regexp -all -inline {\S+} $record]
    switch -- [lindex $fields 0] {
        connect {
            [iterm_of [lindex $fields 1] [lindex $fields 2]] connect [resolve [lrange $fields 3 end]]
        }
        endpoint {
            move_pin [iterm_of [lindex $fields 1] [lindex $fields 2]] [resolve [lrange $fields 3 end]]
        }
        endpoint_port {
            # An output port is driven by its own buffer, whose input moves.
            set port [lindex $fields 1]
            set bterm [$block findBTerm $port]
            set net [$bterm getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                fail "output port $port has no buffer of its own"
            }
            move_pin [[$driver getInst] findITerm A] [resolve [lrange $fields 2 end]]
        }
    }
}
puts "[dict size $added] cells added, $ties of them tie cells; $moved_pins pins moved; $renamed registers renamed"

# Removed registers leave their scan chain: the next flop's scan input takes the removed one's.
foreach record $records {
    set fields [regexp -all -inline {\S+} $record]
    if {[lindex $fields 0] ne "remove_register"} continue
    set flop [inst_of [lindex $fields 1]]
    set chain_in [[$flop findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop} {
            move_pin $iterm $chain_in
        }
    }
    foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set left [[$iterm getNet] getName] 1
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    dict set removed [$flop getName] [[$flop getMaster] getName]
    odb::dbInst_destroy $flop
    incr removed_registers
}

# Every new cell must have each input connected.
foreach name [dict keys $added] {
    foreach iterm [[inst_of $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fail "pin [[$iterm getMTerm] getName] of new cell $name is unconnected"
        }
    }
}

# Sweep the cells that now drive nothing, from the nets that lost a reader. Registers, clock gates, macros and
# taps stay; a removed register was taken out above.
set front [dict keys $left]
while {[llength $front]} {
    set name [lindex $front end]
    set front [lrange $front 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $readers]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|TAP|fakeram)} $master]} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                set live 1
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            set live 1
        }
    }
    if {$live} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $other
        } else {
            lappend inputs [$other getName]
        }
    }
    if {[dict exists $added [$inst getName]]} {
        dict unset added [$inst getName]
    } else {
        dict set removed [$inst getName] $master
    }
    odb::dbInst_destroy $inst
    foreach other $outputs {
        dict unset touched [$other getName]
        odb::dbNet_destroy $other
    }
    foreach input $inputs {
        dict set touched $input 1
        lappend front $input
    }
}
puts "[dict size $removed] release cells removed, of them $removed_registers registers"

# Lists for the later stages and the run record: new cells, removed cells, nets whose pins changed.
write_names $build_dir/1_patch.added [dict keys $added]
set removed_file [open $build_dir/1_patch.removed w]
dict for {name master} $removed {
    puts $removed_file "$name $master"
}
close $removed_file
write_names $build_dir/1_patch.nets [lmap name [dict keys $touched] { expr {[$block findNet $name] ne "NULL" ? $name : [continue]} }]

set report [open $build_dir/1_patch.rpt w]
puts $report "cells_added [dict size $added]"
puts $report "cells_removed [dict size $removed]"
puts $report "registers_added $twins"
puts $report "registers_removed $removed_registers"
puts $report "registers_renamed $renamed"
puts $report "pins_moved $moved_pins"
puts $report "nets_touched [llength [read_names $build_dir/1_patch.nets]]"
close $report
puts "patch: [dict size $added] cells added, [dict size $removed] removed, $moved_pins pins moved"
write_verilog -remove_cells [list $tap_master] $build_dir/1_patch.v
save_stage 1_patch
