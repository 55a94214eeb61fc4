# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en is held low in functional mode, so every scan mux passes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM Liberty is typical only, so its arcs carry 10% in place of the cells' 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CROSSBAR INTERFACE
# The top's share of the cycle: a request leaves a crossbar register and crosses the band to these
# pins, and a response crosses back, through the per-side select, into the top's response register.
# The early side is a budget too: a request leaves a crossbar register on the same balanced tree and
# is driven across the band, and the top owes these pins 30 ps after the mean arrival. The top's hold
# checks at the pins, against this block's views, hold it to that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set request [get_ports {req_*}]
set response [get_ports {rsp_*}]
set_input_delay {*}$outside -max 700 $request
set_input_delay {*}$outside -min 30 $request
set_output_delay {*}$outside -max 650 $response
set_output_delay {*}$outside -min 0 $response

# RESET AND SCAN
set control_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 625 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# The top drives scan_in straight from its scan-in ports and takes scan_out to a lockup latch, and
# those wires cross the die in functional mode as well. The chain's end flops stand beside these
# pins, so the partition keeps 250 ps of the cycle and leaves the rest to the top.
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
