# eec_top constraints, scan shift

# Main clock
# clk runs free into the phase counter and the nine stagger gates.
create_clock -name clk -period 888.8 [get_ports clk]

# Tile phase clocks
# Tile k's gate in its pocket opens only while the counter is at phase k, so the tile sees one clk pulse in
# eight, k periods after phase 0. Edges 2k+1, 2k+2 and 2k+17 of clk give that pulse and its 7110.4 ps period.
# Each clock sits on the gate's own output, so its latency runs through the gate's clock arc and never the counter.
for {set tile 0} {$tile < 8} {incr tile} {
  set pair [expr {$tile / 2 * 2}]
  set gate u_dist$pair[expr {$pair + 1}]/u_stagger_gate_[expr {$tile % 2 ? "odd" : "even"}]/u_icg/GCLK
  set edges [list [expr {2 * $tile + 1}] [expr {2 * $tile + 2}] [expr {2 * $tile + 17}]]
  create_generated_clock -name scan_clk_tile$tile -source [get_ports clk] -edges $edges [get_pins $gate]
}

# Top phase clock
# The top's gate opens at phase 0 with tile 0's, so the top's chains and, through the APB clock mux, the APB
# registers shift on the same pulse as tile 0.
create_generated_clock -name scan_clk_top -source [get_ports clk] -edges {1 2 17} [get_pins u_top_clock_gate/u_icg/GCLK]

# Test pins
# test_mode and scan_en change only while clk is stopped, so shift holds both at 1.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# APB control held by the tester
# The tester keeps psel and penable low and presetn high in both test modes.
set_case_analysis 0 [get_ports psel]
set_case_analysis 0 [get_ports penable]
set_case_analysis 1 [get_ports presetn]

# pclk held
# The mux passes clk_top in the test modes while pclk may keep running, so pclk is held to start no path.
set_case_analysis 0 [get_ports pclk]

source flow/sdc/eec_top.common.sdc

# Tile chains on their phase clocks
# The tester drives and strobes tile k's chains on pulses 8i+k+1 of a load and keeps 2.0 ns on each side.
for {set tile 0} {$tile < 8} {incr tile} {
  set bits [expr {16 * $tile + 15}]:[expr {16 * $tile}]
  set outside [at_mean_arrival scan_clk_tile$tile]
  set_input_delay {*}$outside -max 2000 [get_ports scan_in\[$bits\]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in\[$bits\]]
  set_output_delay {*}$outside -max 2000 [get_ports scan_out\[$bits\]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out\[$bits\]]
}

# Top chains on the top phase clock
set outside [at_mean_arrival scan_clk_top]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[140:128]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[140:128]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[140:128]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[140:128]}]

# Reset and phase flag on clk
# Their registers, the first reset register and the phase counter, run on the free-running clk.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 490 [get_ports scan_phase]
set_output_delay {*}$outside -min 0 [get_ports scan_phase]

# Equalizer and FEC on the top phase clock
# The pocket input registers and the output registers behind these ports shift on scan_clk_top, so their budgets
# count from that clock's arrival and not from the phase counter's.
set outside [at_mean_arrival scan_clk_top]
set_input_delay {*}$outside -max 400 [get_ports {eq_valid eq_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {eq_valid eq_data[*]}]
set_output_delay {*}$outside -max 490 [get_ports {fec_valid fec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fec_valid fec_data[*]}]

# APB address and data on the top phase clock
# With psel low these reach only the held request registers, which shift on scan_clk_top through the APB clock
# mux, so the tester drives them like the equalizer lanes.
set_input_delay {*}$outside -max 400 [get_ports {pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pwrite paddr[*] pwdata[*]}]

# APB outputs on the test budget
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {prdata[*] pready pslverr}]
# The outputs carry no function in the test modes and are strobed 2.0 ns after the clk edge, which is more
# than a clk period, so this bound takes the place of the single-cycle check.
set_max_delay 2000 -to [get_ports {prdata[*] pready pslverr}]
