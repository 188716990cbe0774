# Congestion picture

source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) {
        source $settings_file
    }
}

# The layout tool writes no picture, so OpenROAD draws the DEF of the first global route, with the capacity and
# usage of each gcell that the route session wrote, as its routing congestion heat map of one layer.
set build_dir $::env(FLOW_BUILD)
set layer_name [expr {[info exists ::env(CONGESTION_LAYER)] ? $::env(CONGESTION_LAYER) : "M6"}]
set png_file $::env(CONGESTION_PNG)
read_lef $tech_lef
foreach vt $layout_vts {
    read_lef [kit_lef $vt]
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/first_route.def

# Load the gcells into the database's grid, which the heat map reads.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [ord::get_db_tech]
set file [open $build_dir/first_route_gcells.txt]
set loaded 0
while {[gets $file line] >= 0} {
    lassign $line name x y capacity usage
    set layer [$tech findLayer $name]
    $grid setCapacity $layer $x $y $capacity
    $grid setUsage $layer $x $y $usage
    incr loaded
}
close $file
puts "$loaded gcells loaded"

# Draw macros and the heat map from half full upward, without cells and wires.
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing Layer $layer_name
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing DisplayMin 50
    gui::set_heatmap Routing rebuild
    save_image -resolution 0.35 $png_file
} false
