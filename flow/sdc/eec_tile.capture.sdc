# Tile constraints, scan capture

# Main clock, capture pulses at speed
create_clock -name clk -period 888.8 [get_ports clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# Scan enable held low
# scan_en falls only while clk is stopped, so capture holds it at 0. The tile has no test_mode port,
# so its capture timing equals the functional one.
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/eec_tile.ports.sdc
source flow/sdc/eec_tile.drive.sdc
