# Floorplan

source flow/common.tcl

# netlist and constraints
read_kit
read_verilog $netlist_file
link_design $design_top
read_constraints $sdc_func

# Sum the synthesized cells, the growth of each flop into its scan twin, and the macros.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> plain flavor]} {
        set twin [$db findMaster [dict get $scan_master_map $plain]$flavor]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flop_count
    }
}
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {$placed_area / $core_utilization}]

# Core width and height for the aspect ratio, on the site and row grid.
set site NULL
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width_step [expr {2 * $site_width}]
set core_width [expr {$width_step * round(sqrt($core_area / $core_aspect) / $width_step)}]
set rows [expr {round($core_width * $core_aspect / $row_height)}]
set rows [expr {$rows - (($rows - $row_count_offset) % $row_count_step)}]
set core_height [expr {$rows * $row_height}]

# Die with equal margins on every side.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Record the sizing for the checks that follow.
set utilization [expr {$placed_area / ($core_width * $core_height)}]
set report [open $build_dir/floorplan.rpt w]
puts $report "synthesized_cell_area_um2 [format %.1f $cell_area]"
puts $report "scan_flops [format %d $flop_count]"
puts $report "scan_growth_um2 [format %.1f $scan_growth]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "target_utilization $core_utilization"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "core_rows $rows"
puts $report "planned_utilization [format %.4f $utilization]"
close $report
puts "core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.1f [expr {100 * $utilization}]]% of it for cells and macros"

save_stage 1_1_floorplan
