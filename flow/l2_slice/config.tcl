# floorplan
# outline frozen with the RTL, 254.88 x 127.44 um
set core_rows 468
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
# The slice keeps its own drop under 0.3%. At a 10.8 um pitch on both layers it dropped
# 1.4%, most of it in the M2 rails and via stacks between M5 straps, and in the channels
# between the memories. M5 at 2.16 um and M6 at 5.4 um bring it to 0.14%. A 1.8 um M5
# pitch dropped less, but its via stacks took the M3 tracks beside the tag compare logic.
set strap_pitch_m5 2.16
set strap_pitch_m6 5.4

# scan
set scan_chains 8

# placement
set place_density 0.62

# cells that no stage may add
set dont_use_cells {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# clock tree
# Super-low threshold buffers reach the memories and registers in about 220 ps at SS, where low
# threshold x4 to x12 took eight levels and 345 ps. The x4 and x6f sizes serve the small
# leaves and the delay steps that balance the free registers against the gated branches:
# without them those steps took x8 and larger, and the free part of the tree, which toggles
# every cycle, drew 64% of the tree's power.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# clock pin slew is held to 60 ps at every corner; the tree aims under that at SS
set clock_sink_slew 45
set clock_skew_limit 25
# Where a row ends at a memory or the core edge, its rails run on past their last via stack
# and are fed from one side only, and that stack can stand up to one M5 pitch from the end.
# Tree buffers keep out of that stretch: with a BUFx16f and five BUFx6f leaves in it, the
# VDD drop beside way 1 reached 0.301%.
set clock_row_end_keepout $strap_pitch_m5

# repair margins, in ps
set setup_margin 10
set hold_margin 10

# routing
# M4 and M6 keep less in reserve: they carry the memories' pin escapes and the run
# beneath the memory row, where global routing left 2 to 7 gcells over by one track at
# 20% overall use while detailed routing closed there clean. M5 keeps less because its
# straps take about a quarter of its tracks, which global routing counts as blocked.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.1}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_stop_setup -20
# A few gcells of the tag compare column or the south band's way multiplexer come out over
# by one track on M3 with some netlists, while M5 above them is 90% free. Detailed routing
# closes them, and must end without a violation.
set route_stop_overflow 4
set route_stop_hold -5
