# Tile constraints for placement and repair

# Main clock, 1.125 GHz
create_clock -name clk -period 888.8 [get_ports clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

source flow/sdc/eec_tile.ports.sdc
source flow/sdc/eec_tile.drive.sdc

# Scan enable left free of case analysis
# scan_en changes only while clk is stopped and every sign-off mode holds it by case analysis, so its own
# paths are not timed here. Without case analysis the shift paths through SI still get hold repair.
set_false_path -from [get_ports scan_en]
