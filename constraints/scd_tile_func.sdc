# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]     ;# functional mode: scan muxes select D and clock gates follow their enable
set_case_analysis 0 [get_ports test_mode]   ;# functional mode: resets come through the synchronizers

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

# CORE LINKS
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {disp_data* disp_valid res_ready seam_*_rx_data* seam_*_rx_valid seam_*_tx_credit seam_*_present scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {disp_ready res_data* res_valid seam_*_rx_credit seam_*_tx_data* seam_*_tx_valid seam_*_merge scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_outside -max 375 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 375 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in* scan_in[3]}]
set ring_outputs [get_ports {ring_out* scan_out[3]}]
set_input_delay {*}$ring_outside -max 6000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 6000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# OpenSTA skips clear-to-output arcs unless told, and the bound on the handshake
# outputs below runs through the synchronizers' clear.
set ::sta_preset_clear_arcs_enabled 1
# The reset bound of one core period is split between the levels: 1000 ps inside the
# tile, the rest in the top's reset tree. The gated handshake outputs keep the whole
# period, since the top holds every tile's handshakes in reset together.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]   ;# asynchronous assertion through the synchronizers' clear, tile share of the one-period bound
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]                        ;# release is synchronized, so an asynchronous input has no hold relation
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {disp_ready res_valid seam_*_rx_credit seam_*_tx_valid}]   ;# the synchronizer clear gates these outputs so that no neighbour transfers within a core cycle of reset

# CLOCK CROSSINGS
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]   ;# asynchronous clocks: synchronized crossing, wire and logic bounded to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]   ;# asynchronous clocks: synchronized crossing, wire and logic bounded to one core period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]                       ;# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]                       ;# asynchronous clocks have no hold relation
