# Tile constraints, functional mode

# Main clock, 1.125 GHz
create_clock -name clk -period 888.8 [get_ports clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# Scan enable held low
# scan_en changes only while clk is stopped, so the functional mode holds it at 0.
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/eec_tile.ports.sdc
source flow/sdc/eec_tile.drive.sdc
