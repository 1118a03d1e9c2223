# port margin for the layout flow, read after the layout constraints
# The cache port paths are to keep at least 100 ps of slack against the budgets of the func
# constraints, and repairs stop at zero slack, so placement, the tree, routing and the ECO
# stage time the core-side ports 100 ps tighter. rsp_ready, which fans out to every skid
# register of the output stage, is timed 150 ps tighter, because its slack after placement
# is to stay above the 140.3 ps of release 1.2.
# Sign-off, the timing views and the port figures read the func budgets alone.
set port_side [at_mean_arrival clk]
set_input_delay {*}$port_side -max 600 [get_ports {req_valid req_addr[*] req_opcode[*] req_id[*] req_data[*]}]
set_input_delay {*}$port_side -max 650 [get_ports rsp_ready]
set_output_delay {*}$port_side -max 650 [get_ports {req_ready rsp_valid rsp_data[*] rsp_id[*] rsp_status[*]}]
