source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift holds the scan enable on and lets the tester own reset through the
# synchronizer bypass.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CORE DOMAIN PORTS
set core_arrival [at_mean_arrival clk]
set core_inputs [get_ports {syn_tdata[*] syn_tvalid syn_tlast cor_tready scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {syn_tready cor_tdata[*] cor_tvalid cor_tlast scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_arrival -max 5000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 5000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# RING DOMAIN PORTS
set ring_arrival [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] scan_in[3]}]
set ring_outputs [get_ports {ring_out[*] scan_out[3]}]
set_input_delay {*}$ring_arrival -max 5000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 5000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# RESETS
# The resets stay asynchronous to both shift clocks, so their paths through
# the bypass and into the synchronizers get a bound instead of a budget.
# Against the ideal edge: the bound ignores clock latency, and a reference pin's
# latency would otherwise be counted into the arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# OpenSTA skips clear-to-output arcs unless told, and the bound must run
# through the synchronizers' clear to the handshake gates behind them.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# rst_n resets the top and every tile at once. A handshake between them that
# rst_n changes, through a tile's own synchronizer clear or through a link
# synchronizer of the top, ends at a register that its own synchronizer holds
# in reset within the bound above, whatever it samples. So these paths are
# false, and the bound stays on the synchronizers, the registers behind them
# and the top's own outputs.
set tile_handshake_outputs [get_pins {u_tile*/disp_ready u_tile*/res_valid u_tile*/seam_*_rx_credit u_tile*/seam_*_tx_valid}]
set tile_handshake_inputs [get_pins {u_tile*/disp_valid u_tile*/res_ready u_tile*/seam_*_rx_valid u_tile*/seam_*_tx_credit}]
set_false_path -setup -from [get_ports rst_n] -through $tile_handshake_outputs
set_false_path -setup -from [get_ports rst_n] -to $tile_handshake_inputs
# In shift the bypass takes rst_n straight to the handshake gates of the
# functional outputs, whose budget of half the shift period leaves nothing for
# the bound. The tester observes only scan_out while shifting, so the reset's
# paths to the other outputs are false here. They are bounded in func.
set_false_path -setup -from [get_ports rst_n] -to [get_ports {syn_tready cor_tvalid}]

# CLOCK CROSSINGS
# The shift clocks come from separate tester channels with no fixed phase, so
# the functional crossings keep the same bound as in functional mode and have
# no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
