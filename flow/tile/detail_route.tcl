# Tile detailed route

source flow/common/read_liberty.tcl
read_db $::env(TILE_BUILD)/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count 6
set reports $::env(TILE_BUILD)/reports

# Route on the global guides
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Repair antennas and route the diodes
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[repair_antennas]} {
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
set antenna_nets [check_antennas -report_file $reports/antenna.txt]
puts "detail_route: $antenna_nets nets break the antenna rules"

# Count the router's markers
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "detail_route: $markers DRC markers after the last iteration"

write_db $::env(TILE_BUILD)/5_2_route.odb
puts "detail_route: wrote $::env(TILE_BUILD)/5_2_route.odb"
