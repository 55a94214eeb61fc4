# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 38 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# scan_en is left free, so that its tree to every scan-mux select and clock-gate test enable is timed
# here against the shift budget of the other inputs. Both the shift and the capture cycles are
# therefore timed at the shift clock.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The merge SRAM Liberty is typical only, so its arcs carry 10% in place of the cells' 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {cxl_*} -filter "direction == output"]

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk meet only in the ring node, where a four-phase handshake passes through the
# two-flop synchronizers and holds its data stable. Bound every crossing path to one shift period,
# without clock latency, so that the held data settles well before the synchronized request.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, while the setup bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# Chains 0 to 10 run on clk. Chain 11 runs on ring_clk and is constrained with the ring.
set core_inputs [get_ports {rst_n scan_en axi_* cxl_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]} -filter "direction == input"]
set core_outputs [get_ports {axi_* cxl_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]} -filter "direction == output"]
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RING CLOCK PORTS
# Chain 11 holds the ring node's own flops, so its scan ports count against ring_clk.
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[11]}]
set ring_outputs [get_ports {ring_out_* scan_out[11]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
