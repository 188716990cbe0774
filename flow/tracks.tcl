# Routing tracks

source flow/common.tcl
open_stage 1_1_floorplan

# tracks of the kit, from the die origin
source $platform_dir/openRoad/make_tracks.tcl

# Report the grid of each routing layer.
set block [ord::get_db_block]
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    puts "$layer: [$grid getNumGridPatternsX] x patterns, [$grid getNumGridPatternsY] y patterns"
}

save_stage 1_2_tracks
