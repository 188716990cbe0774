# Final layout and hand-off views

# FINAL_STEP=layout fills the rows and writes the database, DEF, netlist, both modes' constraints and LEF abstract.
# FINAL_STEP=view with FINAL_CORNER=SS, TT or FF extracts the parasitics and writes that corner's SPEF and Liberty
# view, in a session of its own: with several corners loaded the fast view took the slow clock-to-output.

source flow/common.tcl
source flow/corners.tcl
source flow/rules.tcl

set step [expr {[info exists ::env(FINAL_STEP)] ? $::env(FINAL_STEP) : "layout"}]
set source_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_eco"}]
set extraction_rules $platform_dir/rcx_patterns.rules
# Fillers of each flavor, since the filler beside a cell takes that cell's flavor. Decaps are left out: their M1
# shapes, added after routing, can crowd the wires.
set fill_masters {}
foreach vt $layout_vts {
    foreach size {FILLER FILLERxp5} {
        lappend fill_masters ${size}_ASAP7_75t_[dict get $vt_tags $vt]
    }
}

if {$step eq "layout"} {
    open_stage_corners $source_stage

    # Read the functional mode as the sign-off times it, with the clocks propagated. The repairs' free scan enable
    # stays out, since the constraints written below go to chip integration.
    set clock_tree_built 1
    read_constraints $sdc_func
    set_propagated_clock [all_clocks]

    # Fill every row and tie the new cells to the supplies.
    filler_placement $fill_masters
    global_connect
    check_placement
    check_supplies

    # The router's checker runs on the filled layout.
    file delete -force $build_dir/6_final_drc.rpt
    drt::check_drc -output_file $build_dir/6_final_drc.rpt
    set markers 0
    if {[file exists $build_dir/6_final_drc.rpt]} {
        set file [open $build_dir/6_final_drc.rpt]
        set markers [regexp -all {violation type} [read $file]]
        close $file
    }
    puts "final layout: $markers router check markers"

    # database and DEF before any extraction
    save_stage 6_final
    write_def $build_dir/6_final.def

    # Netlist without fillers, decaps and taps, and the constraints as read after the tree.
    write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $build_dir/6_final.v
    write_sdc $build_dir/6_final.sdc

    # Read the scan shift mode's constraints after the tree too, and write them. The new mode takes the place of the
    # functional one, whose constraints are written already.
    set_mode shift
    read_constraints $sdc_shift shift
    set_propagated_clock [all_clocks]
    write_sdc -mode shift $build_dir/6_final_shift.sdc

    # Take the routing blockages off the reserved tracks before the abstract is written. They keep the block's own
    # wires off those tracks, but in the abstract they would close the tracks to the controller top's spine. The
    # database and DEF are already written, so they keep them.
    set block [ord::get_db_block]
    set released 0
    foreach layer_name $reserved_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set tracks {}
        foreach track [reserved_tracks $layer_name] {
            dict set tracks $track 1
        }
        set half [expr {[$layer getWidth] / 2}]
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $layer} continue
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set center [expr {[$box yMin] + $half}]
                set span [expr {[$box yMax] - [$box yMin]}]
            } else {
                set center [expr {[$box xMin] + $half}]
                set span [expr {[$box xMax] - [$box xMin]}]
            }
            if {$span == 2 * $half && [dict exists $tracks $center]} {
                odb::dbObstruction_destroy $obstruction
                incr released
            }
        }
    }
    puts "abstract: $released reserved track blockages left out"

    # Write the abstract's shapes as drawn. Grown by any amount, a wire beside a reserved track would cover it.
    write_abstract_lef -bloat_factor 0 $build_dir/6_final.lef
    report_design_area
    exit 0
}

if {$step ne "view"} {
    fail "FINAL_STEP is $step, not layout or view"
}
if {![info exists ::env(FINAL_CORNER)] || $::env(FINAL_CORNER) ni {SS TT FF}} {
    fail "FINAL_CORNER must be SS, TT or FF"
}
set corner $::env(FINAL_CORNER)

# one corner: the kit's views at that corner, macros at their typical view
read_lef $tech_lef
foreach vt $layout_vts {
    read_lef [kit_lef $vt]
}
foreach lef $macro_lefs {
    read_lef $lef
}
foreach vt $layout_vts {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/6_final.odb

# The view's constraints leave out the drivers, whose cell the timing model would count into every arc.
set sdc_in [open $sdc_func]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $build_dir/view_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
    if {[string match "set_driving_cell*" [string trim $line]]} continue
    puts $sdc_out $line
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# parasitics of the routed wires, which the kit gives as one set for every corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final_$corner.spef
read_spef $build_dir/6_final_$corner.spef

# figures of this corner
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts "view $corner, constraints without drivers: setup [format %.1f $setup] tns [format %.1f $tns] hold [format %.1f $hold]"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build_dir/final_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build_dir/final_${corner}_hold.rpt
report_clock_latency
report_clock_skew
set report [open $build_dir/final_$corner.rpt w]
puts $report "setup_wns $setup"
puts $report "setup_tns $tns"
puts $report "hold_wns $hold"
close $report

write_timing_model -library_name cressida_rce_$corner $build_dir/6_final_$corner.lib
