set stream_inputs [get_ports {ing0_valid ing0_data[*] ing1_valid ing1_data[*] egr0_ready egr1_ready egr2_ready egr3_ready}]
set stream_outputs [get_ports {ing0_ready ing1_ready egr0_valid egr0_data[*] egr1_valid egr1_data[*] egr2_valid egr2_data[*] egr3_valid egr3_data[*]}]
set sync_inputs [get_ports {ts_gnt ts_gnt_time[*]}]
set sync_outputs [get_ports {ts_req ts_req_time[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_input [get_ports rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $stream_inputs $sync_inputs $scan_inputs $reset_input]
set_load 3 [concat $stream_outputs $scan_outputs]
set_load 6 $sync_outputs
set_load 6 [get_ports ts_request]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# evaluation cluster streams, abutting
set_input_delay {*}$outside -max 420 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 420 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# time controller, across the tile
set_input_delay {*}$outside -max 590 $sync_inputs
set_input_delay {*}$outside -min 0 $sync_inputs
set_output_delay {*}$outside -max 590 $sync_outputs
set_output_delay {*}$outside -min 0 $sync_outputs

# scan ports, routed through the cluster
set_input_delay {*}$outside -max 420 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 420 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# reset
set_input_delay {*}$outside -max 0 $reset_input
set_input_delay {*}$outside -min 0 $reset_input
# rst_n is asynchronous at the pin and only enters the two-flop synchronizer, so its path is bounded to one
# functional period from the pin instead of being timed against a clock edge
set_max_delay -ignore_clock_latency -from $reset_input 1176
# the synchronizer resolves any arrival of rst_n, so no hold requirement applies to it
set_false_path -hold -from $reset_input

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
