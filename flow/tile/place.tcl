# Tile repair and detailed placement

# Load SS for setup and FF for hold
set ::env(CORNERS) "slow fast"
source flow/common/read_liberty.tcl
read_db $::env(TILE_BUILD)/4_2_scan.odb
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count 6
set_dont_use $layout_dont_use
set reports $::env(TILE_BUILD)/reports

# Buffer every data port
# The top then sees one small pin load, and each port path starts or ends at a cell beside the pin.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# Repair slew, capacitance and fanout
# The slew margin keeps the scan_en tree under the FF limit: without it, 11 scan-enable pins of the DFE
# thresholds reached 340 ps against 320 after routing (run tile-route-1).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement

# Repair setup at SS on legal positions
# Legalization alone cost about 6 ps of slack, so setup is repaired after it and legalized again.
# The margin keeps room for the skew that the tree adds between the stage gates, about 25 ps on ASAP7.
# LVT is the slowest flavour that synthesis maps to, so every Vt swap here goes to SLVT.
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -repair_tns 100

# Legalize and connect the new cells to the grid
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing with ideal clocks at SS and FF
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "place: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/place_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area

# Report the selector's window stages
# Each path is summarized by its ends, slack and the number of cells between the registers.
proc summarize_paths {label from_cells to_cells} {
  set ends [find_timing_paths -corner slow -path_delay max -from $from_cells -to $to_cells -group_path_count 3 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set pins [lreverse [[$end path] pins]]
    set first 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[get_property [lindex $pins $index] is_register_clock]} {
        set first $index
      }
    }
    set cells {}
    foreach pin [lrange $pins $first end] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        set inst $pin
      }
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    set start [get_full_name [lindex $cells 0]]
    set finish [get_full_name [[$end vertex] pin]]
    puts [format "place: %s slack %.1f ps, %d logic levels, %s -> %s" $label [sta::time_sta_ui [$end slack]] \
      [expr {[llength $cells] - 2}] $start $finish]
  }
}

# Find each stage's registers from its clock gate
proc stage_registers {stage} {
  set gate [get_cells "g_stage_gate\\\[$stage\\\].u_gate/u_icg"]
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set registers [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
  if {[llength $registers] == 0} {
    error "place: no registers behind stage gate $stage"
  }
  return $registers
}

set t10 [stage_registers 10]
set t11 [stage_registers 11]
set t12 [stage_registers 12]
puts "place: window registers T10 [llength $t10], T11 [llength $t11], T12 [llength $t12]"
summarize_paths "worst" [all_registers] [all_registers]
summarize_paths "into T10" [all_registers] $t10
summarize_paths "T10 to T11" $t10 $t11
summarize_paths "T11 to T12" $t11 $t12
report_checks -corner slow -path_delay max -to $t10 -group_path_count 3 -digits 1 > $reports/place_select_t10.txt
report_checks -corner slow -path_delay max -from $t10 -to $t11 -group_path_count 3 -digits 1 > $reports/place_select_t11.txt

write_db $::env(TILE_BUILD)/4_place.odb
puts "place: wrote $::env(TILE_BUILD)/4_place.odb"
