# ==========================================================================
# func.sdc
# Functional mode of opp_slice, times in ps
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk      -period 909   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan shift is off, so the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their arcs take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports bus_out*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# --------------------------------------------------------------------------
# Candidate link, west edge
# --------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 360 [get_ports {cand_valid cand_data*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {cand_valid cand_data*}]
set_output_delay {*}$core_clock -max 360 [get_ports cand_ready]
set_output_delay {*}$core_clock -min 0   [get_ports cand_ready]

# --------------------------------------------------------------------------
# Sequence link, east edge
# --------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 360 [get_ports seq_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports seq_ready]
set_output_delay {*}$core_clock -max 360 [get_ports {seq_valid seq_data*}]
set_output_delay {*}$core_clock -min 0   [get_ports {seq_valid seq_data*}]

# --------------------------------------------------------------------------
# Inter-slice bus, north to south
# --------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 500 [get_ports bus_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports bus_in*]
set_output_delay {*}$core_clock -max 410 [get_ports bus_out*]
set_output_delay {*}$core_clock -min 0   [get_ports bus_out*]

# --------------------------------------------------------------------------
# Power handshake and scan ports
# --------------------------------------------------------------------------
set_output_delay {*}$core_clock -max 360 [get_ports pwr_ack]
set_output_delay {*}$core_clock -min 0   [get_ports pwr_ack]

# Chain 1 holds the always-on registers on ring_clk, every other chain
# runs on clk. The flow repairs shift hold with these constraints, so each
# scan port is timed on the clock of its chain.
set core_inputs  {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_outputs {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_input_delay  {*}$core_clock -max 360 [get_ports $core_inputs]
set_input_delay  {*}$core_clock -min 0   [get_ports $core_inputs]
set_output_delay {*}$core_clock -max 360 [get_ports $core_outputs]
set_output_delay {*}$core_clock -min 0   [get_ports $core_outputs]

set_input_delay  {*}$ring_clock -max 360 [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_clock -min 0   [get_ports {scan_in[1]}]
set_output_delay {*}$ring_clock -max 360 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_clock -min 0   [get_ports {scan_out[1]}]

# --------------------------------------------------------------------------
# Register ring
# --------------------------------------------------------------------------
set_input_delay  {*}$ring_clock -max 4500 [get_ports ring_in*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_in*]
set_output_delay {*}$ring_clock -max 4500 [get_ports ring_out*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out*]

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------
# Each of these inputs enters a two-stage opp_sync and may change at any
# time. The input delays only give each a startpoint on its own clock, and
# the wire to the first stage is bounded to one core period of 909 ps.
set_input_delay {*}$core_clock 0 [get_ports {rst_n pwr_req}]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n pwr_req}]
# A hold check on an asynchronous input has no meaning.
set_false_path -hold -from [get_ports {rst_n ring_rst_n pwr_req}]

# --------------------------------------------------------------------------
# Crossings between clk and ring_clk
# --------------------------------------------------------------------------
# Both channels are four-phase handshakes through opp_sync. The command
# payload from the ring is held stable from before its request rises until
# the acknowledge returns, and the core samples it only after the two
# synchronizer stages, so it is bounded to two core periods. Status towards
# the ring is bounded to one core period.
set_max_delay 909  -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1818 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so hold across them is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
