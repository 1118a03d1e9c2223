# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they carry twice the derate of the cells
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories

# test controls are held inactive in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every slice port is registered on both sides, in the slice and beside its edge at the top.
# Each side takes 300 ps, which leaves about 670 ps inside for the pin wire and the register.

# request port, west
set request_inputs [get_ports {req_valid req_addr[*] req_opcode[*] req_id[*] req_data[*]}]
set_input_delay {*}$outside -max 300 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 300 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# response port, east
set response_outputs [get_ports {rsp_valid rsp_data[*] rsp_id[*] rsp_status[*]}]
set_output_delay {*}$outside -max 300 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max 300 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# control, status and reset, south
set control_inputs [get_ports {rst_n ctl_*}]
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 300 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# scan, south
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
