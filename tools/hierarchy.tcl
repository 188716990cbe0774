# Elaborated design with its hierarchy

source flow/settings.tcl

# kit cells and macros instantiated by the RTL
foreach vt $synth_vts {
    foreach lib [kit_libs $vt $synth_corner] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# every module kept, for the list of instances by module
set_keep_hierarchy -all
foreach dir $::env(RTL_INCLUDES) {
    read_rtl -include $dir
}
read_rtl -top $design_top {*}$::env(RTL_FILES)
write_elaborated_rtl -keep_hier $::env(SYN_DIR)/hierarchy.v
