# Early static IR of the top grid

source [file dirname [info script]]/../common/read_liberty.tcl
set reports $::env(TOP_REPORTS)
set tag $::env(TOP_IR_TAG)
file mkdir $reports
read_db $::env(TOP_PDN_ODB)
source $platform_dir/setRC.tcl
set_thread_count 4

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the solver, so they take sign-off's 0.01 (0.4 ohm a square).
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# Spread the top's own cells
# Each fence's cells go on a raster over its rows, and the few unfenced cells over the channel between the
# tile rows, which puts each cell's current in its pocket, strip or channel. The positions are not kept.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
proc raster {insts x1 y1 x2 y2} {
  global site
  set count [llength $insts]
  if {$count == 0} {
    return
  }
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set rows [expr {max(1, ($y2 - $y1) / $row_height - 1)}]
  set per_row [expr {int(ceil(double($count) / $rows))}]
  set step [expr {max(1, ($x2 - $x1) / ($per_row + 1))}]
  set index 0
  foreach inst $insts {
    set row [expr {$index / $per_row}]
    set x [expr {$x1 + (($index % $per_row) + 1) * $step}]
    set y [expr {(($y1 + $row_height - 1) / $row_height + $row) * $row_height}]
    $inst setOrient [expr {($y / $row_height) % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {$x / $site_width * $site_width}] $y
    $inst setPlacementStatus PLACED
    incr index
  }
}
set fenced {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    set members [$group getInsts]
    raster $members [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach inst $members {
      dict set fenced [$inst getName] 1
    }
  }
}
set loose {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" && ![dict exists $fenced [$inst getName]]} {
    lappend loose $inst
  }
}
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bottoms [[$inst getBBox] yMin]
    dict set tops [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
set bottoms [lsort -integer -unique $bottoms]
set channel_low [dict get $tops [lindex $bottoms 0]]
set channel_high [lindex $bottoms end]
raster $loose 0 $channel_low [[$block getDieArea] xMax] $channel_high
puts "ir_early: [dict size $fenced] fenced and [llength $loose] other cells spread for the estimate"

# Estimate the top's own power without its clocks
# With no tree yet, each clock gate or mux would carry its whole net's switching power at one spot. So the
# clocks are left out here and every net, clock nets too, toggles in one cycle of five. The clock network's own
# power, the clock group of the estimate with the clocks, is shared out evenly over the registers, where a tree
# would spend it.
create_clock -name activity -period 888.8
set_power_activity -global -activity 0.2 -duty 0.5
report_power > $reports/ir_early_power_$tag.txt
set data_power ""
foreach line [split [exec cat $reports/ir_early_power_$tag.txt] \n] {
  regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> data_power
}
if {![string is double -strict $data_power]} {
  error "ir_early: no total power in $reports/ir_early_power_$tag.txt"
}
set clock_power ""
foreach line [split [exec cat $reports/top_power.txt] \n] {
  regexp {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> clock_power
}
if {![string is double -strict $clock_power]} {
  error "ir_early: no clock group in $reports/top_power.txt"
}
set top_power [expr {$data_power + $clock_power}]
set registers [all_registers -cells]
foreach register $registers {
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $register] getName] -power [expr {$clock_power / [llength $registers]}]
}
puts [format "ir_early: top cells %.2f mW, %.2f mW of it clock power spread over %d registers" \
  [expr {$top_power * 1000}] [expr {$clock_power * 1000}] [llength $registers]]

# Load each tile with the placed tile's estimate
set tile_power [string trim [exec cat $::env(TILE_POWER_FILE)]]
set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
    incr tiles
  }
}
puts [format "ir_early: %.2f mW on each of %d tiles" [expr {$tile_power * 1000}] $tiles]

# Solve each rail from the pads
set supply 0.63
set budget 2.08
set result [open $reports/ir_early_$tag.txt w]
puts $result [format "m7_pitch_um %s" $::env(TOP_M7_PITCH)]
puts $result [format "top_power_mw %.2f" [expr {$top_power * 1000}]]
puts $result [format "tile_power_mw %.2f" [expr {$tile_power * 1000}]]
puts $result [format "total_power_mw %.2f" [expr {($top_power + $tiles * $tile_power) * 1000}]]
puts $result [format "clock_power_spread_mw %.2f" [expr {$clock_power * 1000}]]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -voltage_file $reports/ir_early_${tag}_$net.csv
  set worst [dict create rail 0.0 tiles 0.0]
  set where [dict create rail "" tiles ""]
  set nodes 0
  set file [open $reports/ir_early_${tag}_$net.csv r]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      error "ir_early: unreadable line in $reports/ir_early_${tag}_$net.csv: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set inst [lindex $fields 0]
    foreach key [list rail {*}[expr {[string match u_tile* $inst] ? "tiles" : ""}]] {
      if {$drop > [dict get $worst $key]} {
        dict set worst $key $drop
        dict set where $key "$inst at ([lindex $fields 3], [lindex $fields 4])"
      }
    }
    incr nodes
  }
  close $file
  if {$nodes == 0} {
    error "ir_early: no nodes in $reports/ir_early_${tag}_$net.csv"
  }
  foreach key {rail tiles} {
    set drop [dict get $worst $key]
    set percent [expr {100.0 * $drop / $supply}]
    puts $result [format "%s_%s_drop_mv %.2f" $net $key [expr {$drop * 1000}]]
    puts $result [format "%s_%s_drop_pct %.3f" $net $key $percent]
    puts [format "ir_early: %s %s worst %.2f mV, %.3f%% of %.2f V against %.2f%%, %s" \
      $net [expr {$key eq "rail" ? "rail" : "at the tiles,"}] [expr {$drop * 1000}] $percent $supply $budget [dict get $where $key]]
  }
}
close $result
