# Tile detailed route

source flow/common/read_liberty.tcl
read_db $::env(TILE_BUILD)/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The route alone runs on more threads than the other stages (TILE_ROUTE_THREADS, pinned in tile.mk),
# since it is most of the tile's flow time; its result repeats at that count.
set_thread_count $::env(TILE_ROUTE_THREADS)
set reports $::env(TILE_BUILD)/reports

# Route on the global guides
# The bound of 24 iterations: on run tile-route-2 the markers fell to 2 by the 21st iteration and the
# remaining 42 iterations left those 2 for 86 minutes; the hold ECO routes again whatever is left.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 24 -verbose 1

# Repair antennas and route the diodes
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[repair_antennas]} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 24 -verbose 1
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
