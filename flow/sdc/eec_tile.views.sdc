# Tile constraints for the timing views

# Main clock, ideal at the port
# The clock and data ports have no driving cell, since write_timing_model would add its delay to every arc.
create_clock -name clk -period 888.8 [get_ports clk]

source flow/sdc/eec_tile.ports.sdc

# Scan enable left out of the arcs
# The top holds scan_en by case analysis in every mode, so its arcs would never be used. Leaving it
# free keeps the scan_in and scan_out arcs in the view for the top's shift mode.
set_false_path -from [get_ports scan_en]
