# Top shift repair on the built tree, before the route

# Load SS for setup and FF for hold, the tiles by their view at each corner
# OpenSTA cannot replace a port delay that has a reference pin, so the shift mode is repaired in a session of
# its own, after the functional repair of the tree stage.
set ::env(CORNERS) "slow fast"
source [file dirname [info script]]/../common/read_liberty.tcl
read_liberty -corner slow $::env(TILE_TREE_LIB_SLOW)
read_liberty -corner fast $::env(TILE_TREE_LIB_FAST)
read_db $::env(TOP_BUILD)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_SHIFT)
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $layout_dont_use
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "cts_shift: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
estimate_parasitics -placement
report_slack "tree"

# Repair the shift mode on the placed wires
# Sign-off of run top-route-5 read hold from the scan_in ports into the tiles' chain heads at -171.9 ps at SS,
# since those flops are clocked the tile's insertion delay after the pin that the port budget counts from, and
# setup from the phase counter into the top's gate at -34.5 ps. Repaired only after the route, these misses
# took hundreds of new nets into an incremental route of the routed top, which the global router did not finish
# in that run. Here the detailed route takes them in its first pass. The hold buffers of ASAP7 (HB*xp67) are
# freed for the long delays, and the margins match the functional repair of the tree stage.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $::env(TOP_CTS_HOLD_MARGIN) -max_buffer_percent 15
source [file dirname [info script]]/channels.tcl
puts "cts_shift: [clear_central_channel] repeaters moved out of the central channels"
set_dont_use $layout_dont_use

# Legalize and connect the new cells to the grid
detailed_placement
set tiles [lmap inst [get_cells u_tile*] {get_full_name $inst}]
if {[catch {check_placement -verbose -report_file $reports/cts_shift_place_check.json}]} {
  exec python3 [file dirname [info script]]/placement_findings.py $reports/cts_shift_place_check.json {*}$tiles >@ stdout
}
global_connect

# Report the repaired shift mode
estimate_parasitics -placement
report_slack "repaired"
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/cts_shift_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/cts_shift_hold.txt
report_design_area

write_db $::env(TOP_BUILD)/5_0_shift.odb
puts "cts_shift: wrote $::env(TOP_BUILD)/5_0_shift.odb"
