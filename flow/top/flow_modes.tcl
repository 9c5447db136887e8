# Test pins for the flow's functional timing

# Free the test pins and hold the APB clock mux on pclk
# With test_mode and scan_en at 0 every stagger gate's enable is tied to 1, and OpenSTA then passes no
# edge through the gate, so the tiles' pins would go untimed here. Freeing scan_en also times the scan
# paths, so that hold repair sees them. Case analysis on the mux's own select pins keeps pclk alone on
# the APB registers, as in the functional mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins u_apb_clock_mux/u_select_ao22/A2]
set_case_analysis 0 [get_pins u_apb_clock_mux/u_select_ao22/B2]

# Leave the scan paths' setup to the shift mode
# With scan_en free, a chain head from a port timed on clk into an APB register fell under the crossing's
# 888.8 ps bound from an input delay that ends past it. Shift gives every scan path a whole phase period, and
# sign-off times it there, so the flow keeps only their hold.
set_false_path -setup -to [get_pins */SI]
