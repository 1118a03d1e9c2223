# core and APB clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories inside the slices have a typical view only, so they carry twice the derate of
# the cells. A run that holds the slices as black boxes has no memories, and skips this.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_check $memories
}

# test controls are held inactive in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# request port, west
set request_inputs [get_ports {req_valid req_addr[*] req_opcode[*] req_id[*] req_data[*]}]
set_input_delay {*}$core_side -max 500 $request_inputs
set_input_delay {*}$core_side -min 0 $request_inputs
set_output_delay {*}$core_side -max 550 [get_ports req_ready]
set_output_delay {*}$core_side -min 0 [get_ports req_ready]

# response port, east
set response_outputs [get_ports {rsp_valid rsp_data[*] rsp_id[*] rsp_status[*]}]
set_output_delay {*}$core_side -max 550 $response_outputs
set_output_delay {*}$core_side -min 0 $response_outputs
set_input_delay {*}$core_side -max 500 [get_ports rsp_ready]
set_input_delay {*}$core_side -min 0 [get_ports rsp_ready]

# APB, south
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# scan, south; chain 8 holds the pclk registers
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 500 $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max 550 $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$apb_side -max 4000 [get_ports scan_in[8]]
set_input_delay {*}$apb_side -min 0 [get_ports scan_in[8]]
set_output_delay {*}$apb_side -max 4000 [get_ports scan_out[8]]
set_output_delay {*}$apb_side -min 0 [get_ports scan_out[8]]

# clock crossings
# Control and status words cross between clk and pclk under a four-phase handshake whose
# request and acknowledge pass two-flop synchronizers. The words are held while the request
# is up, so each crossing is bounded to one core period, datapath only, to settle before the
# synchronized request is seen. Hold does not apply between the unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets, south
# rst_n and presetn clear their reset synchronizers at once, at any time, so they take no
# clock and no port delay. Their paths are bounded to one core period from the pin, and have
# no hold relation to either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
