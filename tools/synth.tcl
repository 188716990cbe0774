# Cressida-RCE synthesis

source flow/settings.tcl
set out $::env(SYN_DIR)
set_thread_count $::env(FLOW_THREADS)

# slow corner libraries, macros last
foreach vt $synth_vts {
    foreach lib [kit_libs $vt $synth_corner] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# layers and cell sizes for the layout estimate
read_lef $tech_lef
foreach vt $synth_vts {
    read_lef [kit_lef $vt]
}
foreach lef $macro_lefs {
    read_lef $lef
}
source $platform_dir/setRC.tcl

# cells barred from the netlist
set_dont_use $synth_dont_use

# Registers stay as written, storing the source's value, so that the RTL check and eqcheck pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources from the design description
foreach dir $::env(RTL_INCLUDES) {
    read_rtl -include $dir
}
read_rtl -top $design_top {*}$::env(RTL_FILES)
link_design

# The clock gates are instantiated in their wrapper; those held enabled would go without this.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "clock gates kept: [llength $gates]"
set_dont_touch $gates

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc_func

# The stages guide the equivalence check.
synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record -flat $out/registers.tsv
write_netlist $out/$design_top.v
