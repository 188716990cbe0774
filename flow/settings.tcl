# Cressida-RCE flow settings

# design and kit
set design_top cressida_rce
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set macro_masters {fakeram_256x128 fakeram7_256x32}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]
set clock_ports {core_clk ring_clk}
set power_net VDD
set ground_net VSS

# Each threshold flavor with its tag in the names of cells and files.
set vt_tags {LVT L RVT R SLVT SL}

# Cell libraries of one flavor at one corner (SS, TT or FF), in the order of the kit's lists.
proc kit_libs {vt corner} {
    set lib_dir $::platform_dir/lib/NLDM
    return [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
}

# Cell LEF of one flavor.
proc kit_lef {vt} {
    set tag [dict get $::vt_tags $vt]
    return $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# synthesis
# LVT leads, RVT saves leakage where paths have time, and SLVT is left to timing repair in placement.
set synth_vts {LVT RVT}
set synth_corner SS
# Weak cells crowd the routes. Flops without a scan twin, and RVT flops, are barred, since every flop becomes an LVT SDFH.
set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQNx* DFFASRHQNx1_* DHLx* DLLx* SDF*
    DFFHQNx*_ASAP7_75t_R
}

# layout timing
set layout_vts {LVT RVT SLVT}
set layout_corner SS
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx* DFFASRHQNx1_* DHLx* DLLx* SDFL*}
# SLVT is barred until the last setup repair and then held to this share of instances.
set slvt_dont_use {*_ASAP7_75t_SL}
set slvt_max_share 0.25
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# floorplan
# The outline is frozen with the RTL (run 10), so a later netlist keeps the die, the core and every macro origin.
# The core is 3,326 sites wide and 884 rows tall. The row count is 4 modulo 8, so that the north macros' pins
# fall on M4 tracks.
set core_width 179.604
set core_height 238.680
set row_count_step 8
set row_count_offset 4
# The margin from die to core is a multiple of the row height (0.27) and of the M4 and M5 pitch (0.048),
# so that macros flush with the core edges have their pins on M4 tracks.
set core_margin 2.16
set die_width 183.924
set die_height 243.000
# Height over width, with the long edges west and east.
set core_aspect [expr {4.0 / 3.0}]
# Cells, their scan twins and the macros filled 52% of the core when the outline was frozen. The placed design is
# held within 3 points of that, so the floorplan stops a netlist that needs more than 55% before anything is placed.
set core_utilization 0.52
set utilization_limit 0.55

# macro placement
# Metadata ways 0 and 1 in the south row, 2 and 3 in the north row, west to east.
set south_ways {0 1}
set north_ways {2 3}
# Pin channel between the two banks of a pair, and the keep-out around each macro.
set macro_channel 8.0
set macro_halo 2.0
# Neighboring pairs stand back to back, where no macro has pins. Their M4 obstructions cover the whole macro and count
# as wide metal, which needs 0.072 um of spacing, so the pairs stand at least that far apart, rounded up to the macro grid.
set pair_gap 0.072
# The allocator pair's west edge lies this far east of the north metadata pairs.
set allocator_offset 4.0
# Macros sit on the M5 pitch in x.
set macro_grid_x 0.048

# pin placement
# West and east pins take M4 alone.
set pin_layers_west_east {M4}
set pin_layer_north M5
# Least spacing between pins, in tracks of their layer.
set pin_min_tracks 2
# North pins start this far east of the allocator pair, named by master or instance.
set north_pin_gap 2.0
set north_pin_after {fakeram7_256x32}

# taps
set tap_master TAPCELL_ASAP7_75t_R
# Taps alternate between rows at this distance, so every cell lies within 30 um of a tap along both wells.
set tap_distance 25
set tap_limit 30.0

# power grid
set rail_width 0.018
# M3 and M5 straps, in VDD and VSS pairs.
set m3_strap_width 0.234
set m3_strap_pitch 10.752
set m3_strap_offset 2.5
set m5_strap_width 0.12
# The M5 pitch is a multiple of four M7 tracks (0.256) and of the M5 pitch (0.048), so that every M7 strap above an
# M5 strap lands on the same track of each group of four.
set m5_strap_pitch 10.752
# M6 and M7 carry only minimum-width wires on unreserved tracks, as landings for the vias to M8.
set m6_strap_width 0.032
set m7_strap_width 0.032
set m7_strap_pitch $m5_strap_pitch
# The M8 pitch is a multiple of four M6 tracks (0.256) and of the M8 pitch (0.08).
set m8_strap_width 1.6
set m8_strap_pitch 10.24
set m9_strap_width 1.6
set m9_strap_pitch 21.504
# Cut pitches that keep the via arrays within the deck's spacing.
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
# An M7 wire ends at the edge of the outermost M8 strap, and the deck wants 0.011 um of M7 beyond a V7 cut (0.032 um)
# on two opposite sides. A full column of cuts across the 1.6 um strap leaves only 0.004 um at that end, so each
# column holds as many cuts as fit with that margin at both edges of the strap.
set cut_size_v7 0.032
set cut_enclosure_v7 0.011
# M5 straps over each SRAM cross its M4 supply pins.
set macro_strap_width 0.12
set macro_strap_pitch 2.688
set pin_layer_supply M9

# manufacturability rules
set reserved_layers {M6 M7}
# One track in four is reserved, counted from the first track of the layer's grid at the die origin.
set reserved_period 4
set reserved_phase 0
set padding_min_pins 5
set padding_sites 1
set trunk_rule clock_trunk
set trunk_layers {M6 M7}
set trunk_spacing_factor 2

# signal layers
set signal_layers M2-M7
set clock_layers M2-M7

# scan
set scan_chain_count 64
set scan_chain_limit 300
set scan_master_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
# Chains whose ports the constraints give to ring_clk; the others belong to core_clk.
set scan_ring_chains {63}
# Spare cells, whose flops have tied clocks and stay off the chains.
set spare_pattern spare_*

# placement
set place_density 0.60
set place_seed 1
set port_buffer BUFx4_ASAP7_75t_L
