# Tile clock tree

# Load SS for setup and FF for hold
set ::env(CORNERS) "slow fast"
source flow/common/read_liberty.tcl
read_db $::env(TILE_BUILD)/4_place.odb
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count 6
set_dont_use $layout_dont_use
set reports $::env(TILE_BUILD)/reports

# Estimate clock wires on M5
# The platform's clock wire is about 51 ohm/um, while the tree is routed on M4 to M6, where M5 has 19.
set_wire_rc -clock -layer M5

# Build the tree from the clk pin through the stage gates
# Clock buffers stay LVT like the flops, so the tree's delay tracks theirs across corners.
# The clock-path slew limit and the smaller sink clusters hold clock pins under 60 ps at TT: with the
# defaults, 4 pins of u_select/winner reached 75.5 ps (run tile-route-1). 50 ps at SS is about 40 ps at TT.
set_max_transition 50 -clock_path [all_clocks]
set gates [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]
puts "cts: [llength $gates] clock gates, [llength [all_registers -edge_triggered]] registers"
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 40 -sink_clustering_size 16 -repair_clock_nets
set clock_buffers [get_cells -hierarchical -filter "ref_name =~ BUF*" clkbuf*]
puts "cts: [llength $clock_buffers] clock buffers"

# Legalize the tree
estimate_parasitics -placement
detailed_placement

# Re-read the constraints on the built tree
# The port budgets now count from the register nearest the mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "cts: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
report_slack "tree"

# Repair setup, then hold with a margin for flat timing at the top
# Hold inside the tile reads 4 to 6 ps worse in the top's flat timing than here, so 6 ps are kept in hand.
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 6 -max_buffer_percent 10

# Legalize and connect the new cells to the grid
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing, skew and insertion delay
estimate_parasitics -placement
report_slack "repaired"
foreach corner {slow fast} {
  puts [format "cts: %s mean insertion delay %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area

write_db $::env(TILE_BUILD)/5_cts.odb
puts "cts: wrote $::env(TILE_BUILD)/5_cts.odb"
