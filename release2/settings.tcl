# Release 2.0 layout settings

# floorplan
# The core is 3,052 sites wide and 820 rows tall, 4 modulo 8 as in release 1.0, and the die is 38,176 um2.
set core_width 164.808
set core_height 221.400
set die_width 169.128
set die_height 225.720
# Cells, their scan twins and the macros fill about 62% of the core at synthesis.
set core_utilization 0.62
set utilization_limit 0.65

# macro placement
# The metadata pairs end inside the west half with a pin channel of 7.7 um. The first routes of release 1.0 overflowed
# over the macros, not in the channels, which its rip-up cleared (run 13).
set macro_channel 7.7
# release10 keeps release 1.0's arrangement, staging_north moves the staging pair into the north-east corner, and
# bank_pairs faces bank 0 of ways 0 and 1 (2 and 3) across one channel and bank 1 across the other.
set macro_arrangement release10

# pin placement
# West and east pins take M4 and the odd M6 tracks, two tracks apart on each, since 599 rows of pins need 57 um on
# M4 alone and the band between the macro rows is 49 um.
set pin_layers_west_east {M4 M6}

# power grid
# The same logic power sits in a smaller area, and the drop of release 1.1 was largest at the macros, so the M6 and
# M7 landings and the M8 straps stand twice as dense.
set m7_strap_pitch 5.376
set m8_strap_pitch 5.12
# At that pitch an M8 strap of 1 um or more would need 1 um to the next, so the straps are 0.96 um wide.
set m8_strap_width 0.96

# spare cells
# Clusters on a staggered lattice, each cell within 30 um of one, placed before the cells.
set spare_radius 21
set spare_reach 30.0
