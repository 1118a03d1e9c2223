# floorplan
set utilization 0.54
set placement_growth 0.05
set margin_west_east 1.08
set margin_north_south 0.54
set macro_halo 1.08
set compare_column 13.0
set channel_width 12.0
set pair_gap 2.0
set mouth_depth 4.32

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers_side {M4 M6}
set pin_layer_south M5

# power grid
set strap_pitch 10.8

# scan
set scan_chains 8

# placement
set place_density 0.62
