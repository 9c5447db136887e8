# Tile hold repair on the extracted wires

set ::env(CORNERS) "slow fast"
source flow/common/read_liberty.tcl
read_db $::env(TILE_BUILD)/5_4_extract.odb
set build $::env(TILE_BUILD)
set reports $build/reports
set block [ord::get_db_block]

# Time the filled tile on its own extracted parasitics
# The SPEF is read again after the SDC, since a load set after it is timed wrongly until then.
read_spef -corner slow $build/5_4_extract_SS.spef
read_spef -corner fast $build/5_4_extract_FF.spef
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
read_spef -corner slow $build/5_4_extract_SS.spef
read_spef -corner fast $build/5_4_extract_FF.spef
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count 6
set_dont_use $layout_dont_use

# Estimate the nets that the round changes from their placement, and keep the extraction for the rest
# With no parasitics source set, the resizer times the nets that it makes or changes on their pins alone.
est::set_parasitics_src placement

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "hold: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
report_slack "extracted"

# Repair setup, then hold with a margin for flat timing at the top
# The guides' estimate of the first round read hold about 5 ps better than extraction, so this round repairs
# on the extracted wires, which leave only the changed cells' own nets estimated. Setup is repaired here too:
# run tile-route-4 read +15.2 ps on the routed guides and -8.2 ps on extraction, on a select path whose launch
# clock came 70 ps after its capture clock. The repair keeps every connection, so no routed net loses a pin
# that its wires reach.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 6 -max_buffer_percent 1
report_slack "repaired"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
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
set moved 0
foreach inst $locked {
  if {[lindex [dict get $before [$inst getName]] 0] ne [$inst getLocation]} {
    incr moved
  }
}
puts "hold: [llength [$block getInsts]] cells, $moved routed cells moved"

# Unroute every net of a new or resized cell
set touched [dict create]
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr resized_cells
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
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "hold: $new_cells new cells, $resized_cells resized or moved, $unrouted nets unrouted"

# Route the new nets
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $::env(TILE_LAYER_ADJUSTMENT)
global_route -allow_congestion
detailed_route -output_drc $reports/hold_drc.rpt -droute_end_iter 20 -verbose 1
set markers 0
if {[file exists $reports/hold_drc.rpt]} {
  set channel [open $reports/hold_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "hold: $markers DRC markers after the last iteration"

write_db $build/5_5_hold.odb
puts "hold: wrote $build/5_5_hold.odb"
