# Release 2.0 trial: staging pair in the north-east corner

# The allocator pair moves to the south edge, and the north pins start east of the metadata pairs.
set macro_arrangement staging_north
set north_pin_after {u_front.u_way*}
