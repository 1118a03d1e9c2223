# reset fall for the layout flow, read after the func constraints
# Sign-off times the fall of req_ready and rsp_valid after rst_n in its reset_fall mode, where
# both ports take an output delay of 0. The flow times the func mode alone, so it bounds the
# same fall to 1,550 ps against the ports' 550 ps output delay, which leaves 1 ns at the pins.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 1550 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {req_ready rsp_valid}]

# the core and APB reset synchronizers keep their clear arcs off, as in sign-off
set_disable_timing -from RESETN -to QN [get_cells -filter "ref_name =~ DFFASRHQN*" {u_core_reset_sync.* u_core_reset_apb_sync.* u_apb_reset_sync.*}]

# the port synchronizer's clock arc only releases, as in sign-off's reset_fall mode
set_disable_timing -from CLK -to QN [get_cells -filter "ref_name =~ DFFASRHQN*" {u_port_reset_sync.stage2*}]
