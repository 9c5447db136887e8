# eec_top constraints for the timing views

# Clocks, ideal at the ports
# The clock ports have no driving cell, since write_timing_model would add its delay to every arc.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# APB clock mux held on pclk
# The views are of the functional mode, but test_mode and scan_en stay free of case analysis: held at 0, they
# tie every stagger gate's enable to 1, and OpenSTA then passes no edge through the gate, so the tiles' arcs
# would drop out. Case analysis on the mux's own select pins keeps pclk alone on the APB registers instead.
set_case_analysis 1 [get_pins u_apb_clock_mux/u_select_ao22/A2]
set_case_analysis 0 [get_pins u_apb_clock_mux/u_select_ao22/B2]

# Test pins left out of the arcs
# The chip changes test_mode and scan_en only while clk is stopped, so their arcs would never be used.
set_false_path -from [get_ports {test_mode scan_en}]

# Uncertainty and derates
# write_timing_model sets the derates aside and leaves the uncertainty out of its checks, so these shape the
# session's slack figures only.
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers of the chip
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# Crossings between pclk and clk
# These act between registers only, so the arcs do not see them; the session's slack figures read the
# crossings as the functional mode does.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
