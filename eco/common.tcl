# ECO stage helpers

# Write a list of names, one a line.
proc write_names {path names} {
    set file [open $path w]
    foreach name $names {
        puts $file $name
    }
    close $file
}

# Read a list of names, one a line.
proc read_names {path} {
    set file [open $path]
    set names [lmap line [split [read $file] \n] { expr {[string trim $line] ne "" ? [string trim $line] : [continue]} }]
    close $file
    return $names
}

# The release's cells with their masters and places, as the patch stage recorded them.
proc start_cells {} {
    set cells {}
    set file [open $::build_dir/start_cells.txt]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+) (\S+) (-?\d+) (-?\d+)$} $line -> name master x y]} {
            dict set cells $name [list $master $x $y]
        }
    }
    close $file
    return $cells
}

# Names of the cells that the ECO added, from the lists of the stages so far.
proc added_cells {stages} {
    set names {}
    foreach stage $stages {
        set path $::build_dir/$stage.added
        if {[file exists $path]} {
            lappend names {*}[read_names $path]
        }
    }
    return $names
}

# Nets whose pins changed or moved in the stages so far.
proc touched_nets {stages} {
    set names {}
    foreach stage $stages {
        set path $::build_dir/$stage.nets
        if {[file exists $path]} {
            foreach name [read_names $path] {
                dict set names $name 1
            }
        }
    }
    return [dict keys $names]
}

# Lock every placed cell but those named, around a legalization that moves only these.
proc legalize_only {names} {
    set block [ord::get_db_block]
    set free {}
    foreach name $names {
        dict set free $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Source the tool's own settings for an ECO stage, where the tools folder has them.
proc source_eco_hook {stage} {
    set hook tools/eco/$stage.tcl
    if {[file exists $hook]} {
        puts "tool settings from $hook"
        uplevel #0 [list source $hook]
    }
}
