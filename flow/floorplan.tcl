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

# The frozen core lies on the site and row grid, and the die adds the margin on every side.
set site NULL
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 1e-6 || $sites % 2} {
    fail "core width $core_width um is not an even number of sites"
}
if {abs($rows * $row_height - $core_height) > 1e-6 || ($rows - $row_count_offset) % $row_count_step} {
    fail "core height $core_height um is not a whole number of rows, $row_count_offset modulo $row_count_step"
}
if {abs($die_width - $core_width - 2 * $core_margin) > 1e-6 || abs($die_height - $core_height - 2 * $core_margin) > 1e-6} {
    fail "die $die_width x $die_height um is not the core with a margin of $core_margin um"
}
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1]

# Record what the netlist fills of the core, and stop where it no longer fits.
set utilization [expr {$placed_area / ($core_width * $core_height)}]
set report [open $build_dir/floorplan.rpt w]
puts $report "synthesized_cell_area_um2 [format %.1f $cell_area]"
puts $report "scan_flops [format %d $flop_count]"
puts $report "scan_growth_um2 [format %.1f $scan_growth]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "die_width_um [format %.3f $die_width]"
puts $report "die_height_um [format %.3f $die_height]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "core_rows $rows"
puts $report "target_utilization $core_utilization"
puts $report "utilization_limit $utilization_limit"
puts $report "planned_utilization [format %.4f $utilization]"
close $report
puts "core [format %.3f $core_width] x [format %.3f $core_height] um, [format %.1f [expr {100 * $utilization}]]% of it for cells and macros"
if {$utilization > $utilization_limit} {
    fail "cells and macros need [format %.1f [expr {100 * $utilization}]]% of the frozen core, over the limit of [format %.0f [expr {100 * $utilization_limit}]]%"
}

save_stage 1_1_floorplan
