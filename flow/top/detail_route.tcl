# Top detailed route

source [file dirname [info script]]/../common/read_liberty.tcl
read_db $::env(TOP_BUILD)/5_1_grt.odb
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set reports $::env(TOP_REPORTS)
lassign [split $::env(TOP_SIGNAL_LAYERS) -] bottom_layer top_layer

# Route on the global guides, signals no higher than M7
# The router stops after 30 iterations, since it writes nothing before it ends, and the tile's route spent its
# last 40 of 64 iterations on 2 markers.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -droute_end_iter 30 -verbose 1

# Repair antennas and route the diodes
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[repair_antennas]} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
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

write_db $::env(TOP_BUILD)/5_2_route.odb
puts "detail_route: wrote $::env(TOP_BUILD)/5_2_route.odb"
