# Fluke-RX floorplan and routing settings

# Floorplan
set core_utilization 0.53
# The outline limit of the specification's goals: a die of at most
# 6,406,000 um2, 2,531 um on a side. Where the core at 53% would need a larger
# die, the die is held at this side and the core fills it at a little more.
set die_side_max 2531.0
set pad_ring_depth 320.0
set ring_core_gap 40.0
set pad_pitch 80.0
set pad_gap_min 2.0

# Macros
set macro_halo 40.0
set macro_row_channel 260.0

# Routing layers for signals and supplies
set min_routing_layer Metal2
set max_routing_layer Metal5
set top_supply_layer TopMetal2

# Placement
set place_density 0.60

# Units placed in regions during global placement (fft, bb). Both were tried
# and made setup worse at global route (runs/recovery.rst), so none is set.
set place_regions {}
set buffer_strip 44.0
