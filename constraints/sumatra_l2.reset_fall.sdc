# reset assertion at the cache ports, read after the func constraints
# req_ready and rsp_valid fall asynchronously after rst_n, and the cluster does not capture
# that fall against clk, so in this mode both ports take an output delay of 1 ps, the least
# budget that sign-off takes, and the fall is bounded to 1 ns from the rst_n pin to each port
# less that 1 ps. The func mode keeps their budgets.
source /opt/signoff/sdc.tcl
set port_side [at_mean_arrival clk]
set_output_delay {*}$port_side -max 1 [get_ports {req_ready rsp_valid}]
set_output_delay {*}$port_side -min 0 [get_ports {req_ready rsp_valid}]

# The fall passes the clear arcs of u_port_reset_sync and of the two port reset stages,
# which the timer leaves out unless told.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {req_ready rsp_valid}]

# The core and APB reset synchronizers keep their clear arcs off, as by default. Their
# assertion reaches the registers that they reset as a synchronous reset held for at least
# four cycles, which has no delay to meet.
set_disable_timing -from RESETN -to QN [get_cells -filter "ref_name =~ DFFASRHQN*" {u_core_reset_sync.* u_core_reset_apb_sync.* u_apb_reset_sync.*}]

# A clock edge only ever releases u_port_reset_sync, so its last stage's clock arc would
# reach the ports through the stages' clears with a fall that never happens. This mode times
# the fall alone and leaves that arc to the func mode, which checks the release.
set_disable_timing -from CLK -to QN [get_cells -filter "ref_name =~ DFFASRHQN*" {u_port_reset_sync.stage2*}]
