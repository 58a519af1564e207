# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
set_case_analysis 1 [get_ports scan_en]     ;# shift mode: scan muxes select SI and clock gates stay open
set_case_analysis 1 [get_ports test_mode]   ;# shift mode: the tester drives the resets past the synchronizers

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% on their delays.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# CORE LINKS AND CORE CHAINS
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n disp_data* disp_valid res_ready seam_*_rx_data* seam_*_rx_valid seam_*_tx_credit seam_*_present scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {disp_ready res_data* res_valid seam_*_rx_credit seam_*_tx_data* seam_*_tx_valid seam_*_merge scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REGISTER RING AND RING CHAIN
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in* scan_in[3]}]
set ring_outputs [get_ports {ring_out* scan_out[3]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CLOCK CROSSINGS
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]   ;# asynchronous clocks: synchronized crossing, wire and logic bounded to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]   ;# asynchronous clocks: synchronized crossing, wire and logic bounded to one core period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]                       ;# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]                       ;# asynchronous clocks have no hold relation
