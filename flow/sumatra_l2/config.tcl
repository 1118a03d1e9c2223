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
set port_reset_reach 8.0
set port_register_reach 20.0

# cells that no stage may add
set dont_use_cells {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# clock tree
# The trunk reaches the eight slice gates through five buffers each. The tree below it
# balances the slices' clock pins through their models' insertion delay against the top's
# own registers, which therefore sit that far down the tree.
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_slice_gate ICGx4_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_sink_slew 45
set clock_skew_limit 25
# The router's register stages are gated per entry, and a few entries' 180 or so bits lie
# wherever their loads pull them, several hundred um apart. With one gate for each entry the tree
# clocked that gate early and balanced every other register to its far bits, which put the
# mean arrival near 690 ps at SS. A gate whose registers span more than gate_copy_span um
# (half perimeter) gets a copy beside each part of them of at most gate_copy_part um
# (gate_copies.tcl); the others stay single, high in the tree, where they stop the most
# buffers while their registers idle. Parts of 100 um left subtrees of up to four levels
# below a copy, 40 ps later than the rest of the tree.
set gate_copy_span 200.0
set gate_copy_part 60.0
set clock_gate_master ICGx2_ASAP7_75t_SL
set clock_tree_options {}

# repair margins, in ps
set setup_margin 10
set hold_margin 10

# routing
# The vertical layers keep little in reserve, because the centre channel's runs are all on
# them. With 0.15 to 0.25 global routing left 2 to 10 gcells over there, at 10% overall use.
set routing_adjustments {M2 0.25 M3 0.1 M4 0.2 M5 0.05 M6 0.15 M7 0.05}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
# Global routing reads setup 20 to 45 ps worse than extraction after detailed routing here
# (e595fd9: -13.6 ps at global route, +21.8 ps after the ECO stage), and the ECO stage repairs
# on the extracted layout, so a top within 80 ps is routed.
set route_stop_setup -80
set route_stop_hold -5
# A few gcells over by one track, in the centre channel or among the south pins, are left
# to detailed routing, which closed such spots clean here and in the slice.
set route_stop_overflow 15
