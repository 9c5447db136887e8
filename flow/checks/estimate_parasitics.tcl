# Netlist and estimated parasitics of an unrouted level

set ::env(CORNERS) slow
source flow/common/read_liberty.tcl
read_db $::env(ESTIMATE_DB)
source $platform_dir/setRC.tcl

# Write the netlist without taps and fill, as the finish step does
set physical_masters [concat $filler_cells $tap_cell]
write_verilog -remove_cells $physical_masters $::env(ESTIMATE_OUT).v

# Estimate the wires from placement
# The kit has one set of layer values, so the file serves both corners.
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
puts "flat-estimate: wrote $::env(ESTIMATE_OUT).v and $::env(ESTIMATE_OUT).spef from $::env(ESTIMATE_DB)"
