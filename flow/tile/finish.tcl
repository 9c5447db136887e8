# Tile fill, final database and parasitics

set ::env(CORNERS) "slow fast"
source flow/common/read_liberty.tcl
read_db $::env(FINISH_INPUT)
set_thread_count 6
set build $::env(TILE_BUILD)
set stem $::env(FINISH_STEM)
set reports $build/reports

# Fill every free site and connect it
# Each Vt flavour needs fill of its own implant beside it, so the fillers of every flavour in use are offered.
set fillers {}
foreach vt $vt_list {
  foreach filler $filler_cells {
    lappend fillers [regsub {_[A-Z]+$} $filler _[dict get $vt_suffix $vt]]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database, DEF and netlist before extraction
# extract_parasitics drops the router's patches from the block, so nothing is written after it.
write_db $build/$stem.odb
write_def $build/$stem.def
set physical_masters [concat $fillers $tap_cell]
write_verilog -remove_cells $physical_masters $build/$stem.v
puts "finish: wrote $stem.odb, $stem.def and $stem.v"

# Count the logic cells by Vt flavour
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical_masters} {
    continue
  }
  regexp {_([A-Z]+)$} [$master getName] -> flavour
  dict incr counts $flavour
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "finish: %d cells, %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells $area \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# Extract once and write a SPEF for each corner
# The kit has one set of extraction rules, so the three files differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach tag {SS TT FF} {
  write_spef $build/${stem}_$tag.spef
}
puts "finish: wrote the SPEF of $stem for SS, TT and FF"

# Time the extracted tile at SS and FF
# The SPEF is read again after the SDC, since a load set after it is timed wrongly until then.
read_spef -corner slow $build/${stem}_SS.spef
read_spef -corner fast $build/${stem}_FF.spef
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
read_spef -corner slow $build/${stem}_SS.spef
read_spef -corner fast $build/${stem}_FF.spef
foreach corner {slow fast} {
  puts [format "finish: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/${stem}_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/${stem}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stem}_electrical.txt
report_clock_skew -setup -digits 1 > $reports/${stem}_skew.txt
report_clock_skew -hold -digits 1 >> $reports/${stem}_skew.txt
report_design_area
puts "finish: done"
