# Tile clock margins and port budgets

source /opt/signoff/sdc.tcl

# Uncertainty and derates on clk
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Loads of the top
# The outputs see up to 90 um of M7 across the north row, about 14 fF with the register's pin.
# The drivers of the clock and the data ports are set by each mode (eec_tile.drive.sdc for the data),
# because the timing views must be written without them.
set data_inputs [all_inputs -no_clocks]
set_load 15 [all_outputs]

# Port budgets against the mean clock arrival at the tile's registers
# Every port is registered right at the pin, so the tile needs under 150 ps of its period at either side.
# The top keeps 400 ps on each side for its clock-to-output, buffers and up to 120 um from the pocket or
# north strip register to the farthest pin of the L, and still has about 200 ps to spare.
# The minimum input delay is the clock-to-output of the top's fastest register at FF.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
