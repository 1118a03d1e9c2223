# floorplan
# Bands are measured from the die edge. The east band holds the eight return queues and the
# arbiter, about 7,600 flops, which spilled into the middle row channels at 25 um.
set channel_max 12.0
set west_band 15.0
set east_band 40.0
set south_band 20.0
set tap_distance 25
set row_halo_x 0.54
set row_halo_y 0.27
set channel_density 20

# power grid
set bump_pitch 50.0
set bump_pad 16.0

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_side M4
set pin_layer_south M5

# placement
set place_density 0.55
