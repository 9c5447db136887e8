# Tile constraints, scan shift

# Shift clock, one main-clock pulse in eight
# The tile's gate in the pocket passes one 444.4 ps high phase of clk every 7110.4 ps.
create_clock -name clk -period 7110.4 -waveform {0 444.4} [get_ports clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# Scan enable held high
# scan_en rises only while clk is stopped, so shift holds it at 1.
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/eec_tile.ports.sdc
source flow/sdc/eec_tile.drive.sdc
