# Top placement

source [file dirname [info script]]/../common/read_liberty.tcl
set reports $::env(TOP_REPORTS)
file mkdir $reports

# Read the tile's slow view with the grid
read_liberty $::env(TILE_LIB_SLOW)
puts "place: tile timing from $::env(TILE_LIB_SLOW)"
read_db $::env(TOP_BUILD)/4_2_scan.odb
read_sdc $::env(TOP_SDC_FUNC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# Free the test pins and hold the APB clock mux on pclk
# With test_mode and scan_en at 0 every stagger gate's enable is tied to 1, and OpenSTA then passes no
# edge through the gate, so the tiles' pins would go untimed here. Case analysis on the mux's own select
# pins keeps pclk alone on the APB registers, as in the functional mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set mux [get_cells -of_objects [get_pins -of_objects [get_nets pclk] -filter "direction == input"]]
set_case_analysis 1 [get_pins [get_full_name $mux]/A2]
set_case_analysis 0 [get_pins [get_full_name $mux]/B2]
puts "place: APB clock mux [get_full_name $mux] held on pclk"

# Drop the fences before repair
# Repair buffers join no fence and could not enter a pocket, so the fences end with global placement.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
# Long nets get repeaters at 200 um whatever their estimate: the coefficient broadcast from eec_adapt to the four
# pockets was left on one BUFx2 here, and its routed wires then gave up to 5.1 ns of slew in run top-route-3.
repair_design -max_wire_length 200
puts "place: design repaired"

# Move repeaters out of the central channels
# Only M7 is open over a tile, so a cell in the channel between the two middle columns reaches its driver and
# loads around the tile bodies alone, which have no horizontal track. In run top-route-8, 141 repeaters of the
# broadcast from the west pockets stood there, and moving them to the lanes between and beyond the rows cut
# the global route's overflow after two iterations from 32,839 to 5,837.
source [file dirname [info script]]/channels.tcl
puts "place: [clear_central_channel] repeaters moved out of the central channels"

# Legalize, repair setup at SS on legal positions, and legalize again
# The margin keeps room for the skew that the tree adds later.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -repair_tns 100
puts "place: [clear_central_channel] repeaters moved out of the central channels after setup repair"
detailed_placement
optimize_mirroring

# Fix the stagger gates for the clock tree
set gates [list [$block findInst u_top_clock_gate/u_icg]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend gates [$iterm getInst]
      }
    }
  }
}
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
puts "place: [llength $gates] stagger gates fixed"

# Check the placement
# check_placement judges a block's padding over its whole bounding box, so it reports each tile for the
# pocket cells in its notch. That finding alone is let through, and check_top_floorplan holds every cell
# off the tiles' L outlines.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getName]
  }
}
if {[catch {check_placement -verbose -report_file $reports/place_check.json}]} {
  exec python3 [file dirname [info script]]/placement_findings.py $reports/place_check.json {*}$tiles >@ stdout
}
puts "place: legal"

# Report timing at SS with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_worst_slack -min -digits 1 >> $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
puts "place: [string map {\n ", "} [string trim [exec cat $reports/place_slack.txt]]]"

write_db $::env(TOP_PLACE_ODB)
puts "place: wrote $::env(TOP_PLACE_ODB)"
