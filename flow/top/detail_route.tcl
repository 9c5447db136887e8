# Top detailed route

source [file dirname [info script]]/../common/read_liberty.tcl
read_db $::env(TOP_BUILD)/5_1_grt.odb
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set reports $::env(TOP_REPORTS)

# Give each off-track M5 pin of a tile a track of its own
# The mirrored tiles' origins put their M5 pins a quarter pitch (12 nm) off the top's M5 tracks, and the router
# then found no access point on some of them (DRT-0073 on blk_data[0] and blk_data[100]). A one-track pattern
# through each such pin lets the router reach it from the pin's own line.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $m5]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set pin_tracks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {"M5" in $layers && ($x - $track_origin) % $track_step != 0 && $x ni $pin_tracks} {
      lappend pin_tracks $x
    }
  }
}
foreach x $pin_tracks {
  $grid addGridPatternX $x 1 $track_step
}
puts "detail_route: [llength $pin_tracks] M5 tracks added through off-track tile pins"

# Route on the global guides, within the signal layers set above
# The router writes nothing before it ends, so it stops after its pass TOP_DRT_END_ITER, counted from 0 (see
# the top's make rules); the markers left are counted below and stand in the route report.
set end_iter $::env(TOP_DRT_END_ITER)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $end_iter -verbose 1

# Repair antennas and route the diodes
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[repair_antennas]} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $end_iter -verbose 1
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
