# Tile global route

# Load SS for setup and FF for hold, on the built tree
set ::env(CORNERS) "slow fast"
source flow/common/read_liberty.tcl
read_db $::env(TILE_BUILD)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count 6
set_dont_use $layout_dont_use
set reports $::env(TILE_BUILD)/reports

# Route with the platform's capacity reduction
# Congestion is judged from the report, so the router is allowed to finish with overflow and the stage stops after it.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $::env(TILE_LAYER_ADJUSTMENT)
set congestion $reports/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Stop on any overflowed edge
proc count_overflow {report} {
  if {![file exists $report] || [file size $report] == 0} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return [expr {max($count, 1)}]
}
set overflow [count_overflow $congestion]
if {$overflow > 0} {
  error "global_route: $overflow overflowed regions in $congestion"
}
puts "global_route: no overflow"

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "global_route: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Time the routed guides
estimate_parasitics -global_routing
report_slack "routed"

# Repair on the routed wires and route the changes
# The hold margin stays as in the tree stage, for flat timing at the top.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 6 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
set overflow [count_overflow $congestion]
if {$overflow > 0} {
  error "global_route: $overflow overflowed regions after repair in $congestion"
}

# Report timing and wires
estimate_parasitics -global_routing
report_slack "repaired"
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/grt_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_design_area

write_db $::env(TILE_BUILD)/5_1_grt.odb
puts "global_route: wrote $::env(TILE_BUILD)/5_1_grt.odb"
