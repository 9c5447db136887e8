# eec_top constraints, scan capture

# Clock
# Capture pulses come at the functional rate, and the APB domain follows clk_top through its clock mux.
create_clock -name clk -period 888.8 [get_ports clk]

# Test pins
# test_mode and scan_en change only while clk is stopped, so capture holds them at 1 and 0.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# APB control held by the tester
# The tester keeps psel and penable low and presetn high in both test modes.
set_case_analysis 0 [get_ports psel]
set_case_analysis 0 [get_ports penable]
set_case_analysis 1 [get_ports presetn]

# pclk held
# The mux passes clk_top in the test modes while pclk may keep running, so pclk is held to start no path.
set_case_analysis 0 [get_ports pclk]

source flow/sdc/eec_top.common.sdc

# Equalizer, FEC, reset and phase flag on clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {eq_valid eq_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {eq_valid eq_data[*] rst_n}]
set_output_delay {*}$outside -max 490 [get_ports {fec_valid fec_data[*] scan_phase}]
set_output_delay {*}$outside -min 0 [get_ports {fec_valid fec_data[*] scan_phase}]

# Scan ports on clk
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 490 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# The chains move data only in shift, where the phase clocks time the tester's drive and strobe (interface
# description, Top ports). Setup from and to these ports is false here, and hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Chain inputs of the top's flops
# Capture holds scan_en at 0, so scan_en_int holds SE low on every scan flop of the top and each samples D. Paths
# between registers into SI therefore never load data here, and shift times them on the phase clocks. The chain
# heads from scan_in keep their hold check above. The capture-enable check reads the value that this mode's case
# analysis gives the SE pin of every flop that the path covers, and fails on any that is not 0.
set_false_path -from [all_registers] -to [get_pins */SI]

# APB address and data on clk
# With psel low these reach only the held request registers, which run on clk_top here, so the tester
# drives them like the equalizer lanes.
set_input_delay {*}$outside -max 400 [get_ports {pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pwrite paddr[*] pwdata[*]}]

# APB outputs on the test budget
set_output_delay {*}$outside -max 0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {prdata[*] pready pslverr}]
# The outputs carry no function in the test modes and are strobed 2.0 ns after the clk edge, which is more
# than a period, so this bound takes the place of the single-cycle check.
set_max_delay 2000 -to [get_ports {prdata[*] pready pslverr}]
