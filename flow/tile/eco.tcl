# Tile hold ECO on the routed database

set ::env(CORNERS) "slow fast"
source flow/common/read_liberty.tcl
read_db $::env(TILE_BUILD)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count 6
set_dont_use $layout_dont_use
set reports $::env(TILE_BUILD)/reports
set block [ord::get_db_block]

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Time the routed tile on fresh guides
# The detailed router keeps every net that still has its wires, so new guides change nothing already routed.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $::env(TILE_LAYER_ADJUSTMENT)
global_route -allow_congestion
estimate_parasitics -global_routing
report_slack "routed"

# Repair hold with a margin for flat timing at the top
# Legalization and routing took 3 to 6 ps of the margin back at the tree and global-route stages, and flat
# timing at the top reads hold inside the tile 4 to 6 ps worse, hence 10 ps here.
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 2

# Legalize only the new buffers
# Every routed cell is locked while the buffers are legalized, so that no routed neighbour moves: an earlier
# round that let them move displaced 720 cells and left 2,340 markers after the router's first pass.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Unroute every net of a new or moved cell
set touched [dict create]
set new_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} {
    incr new_cells
  } elseif {[dict get $locations $name] ne [$inst getLocation]} {
    incr moved_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# The nets of the routed tile's last markers are routed again too
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  close $channel
}
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $new_cells new cells, $moved_cells moved, $unrouted nets unrouted"

# Route the touched nets again, and any markers that the routed tile still had
set route_markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set route_markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
if {$unrouted > 0 || $route_markers > 0} {
  global_route -allow_congestion
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
}
set markers 0
if {[file exists $reports/eco_drc.rpt] && ($unrouted > 0 || $route_markers > 0)} {
  set channel [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "eco: $markers DRC markers after the last iteration"

# Report on the new guides
estimate_parasitics -global_routing
report_slack "repaired"

write_db $::env(TILE_BUILD)/5_3_eco.odb
puts "eco: wrote $::env(TILE_BUILD)/5_3_eco.odb"
