# Top power grid

source [file dirname [info script]]/../common/platform.tcl
read_db $::env(TOP_FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay out the bump array
# Pads sit on a 50 um pitch centred on the die, VDD where column plus row is even.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set bump_x0 [expr {round(($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0 * 1000) / 1000.0}]
set bump_y0 [expr {round(($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0 * 1000) / 1000.0}]
puts "pdn: $bump_columns x $bump_rows bumps from ($bump_x0, $bump_y0) um"

# Stitch the rows
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Run M7 straps over the rows and the tiles
set m7_width $::env(TOP_M7_WIDTH)
set m7_pitch $::env(TOP_M7_PITCH)
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
puts "pdn: M7 straps $m7_width um wide every $m7_pitch um"

# Run M8 pairs across the die
# M8 allows 2 um at most, so pairs of that width repeat every 6 um, and M8 carries nothing else.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -extend_to_boundary

# Run six M9 straps under every bump column, three of each net
# M9 allows 2 um at most, and a strap with an edge of 1 um or more needs 1 um to its neighbour, so each net's
# share of the pad is three straps of 1.6 um, and the six stand 1 um apart, centred on the column: 14.6 um
# inside the 16 um pad footprint. Each pad lands on the three straps of its own net. One stripe definition
# gives all six, since pdngen dropped every other strap of six separate definitions on one layer.
set m9_width 1.6
set m9_gap 1.0
set m9_count 3
set m9_step [expr {$m9_width + $m9_gap}]
set m9_span [expr {2 * $m9_count * $m9_width + (2 * $m9_count - 1) * $m9_gap}]
proc m9_strap_left {x net index} {
  global m9_step m9_span m9_count
  set slot [expr {$net eq "VDD" ? $index : $m9_count + $index}]
  return [expr {$x - $m9_span / 2.0 + $slot * $m9_step}]
}
# The offset gives the centre line of the first VDD strap.
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_gap -pitch $bump_pitch \
  -offset [expr {[m9_strap_left $bump_x0 VDD 0] + $m9_width / 2.0}] \
  -nets [concat [lrepeat $m9_count VDD] [lrepeat $m9_count VSS]] -extend_to_boundary
puts [format "pdn: M9 groups of %d straps %.1f um wide, %.1f um apart, every %.1f um" $m9_count $m9_width $m9_gap \
  $bump_pitch]

# Connect the layers
# The cut pitches keep the V6 and V8 arrays on the deck's spacing, which pdngen's own arrays break: run
# top-route-5 read 75,308 V6 spacings in the pockets' stacks from M2 to M7.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 straps from M7
# The cut pitch keeps the V6 arrays 45 nm apart, against the 34 nm of pdngen's own arrays.
define_pdn_grid -name tiles -macro -cells eec_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen -dont_add_pins

# Add a pin for each pad on the strap of its own net
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [odb::dbBTerm_create $net $name]
  $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $term setIoType INOUT
  $term setSpecial
}
set m9 [[ord::get_db_tech] findLayer M9]
set pads 0
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    for {set index 0} {$index < $m9_count} {incr index} {
      set x1 [m9_strap_left $x $name $index]
      odb::dbBox_create $pin $m9 [expr {round($x1 * $dbu)}] [expr {round(($y - $pad_size / 2.0) * $dbu)}] \
        [expr {round(($x1 + $m9_width) * $dbu)}] [expr {round(($y + $pad_size / 2.0) * $dbu)}]
    }
    $pin setPlacementStatus FIRM
    incr pads
  }
}
puts "pdn: $pads pads"

# Check both nets
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning
}
write_db $::env(TOP_PDN_ODB)
puts "pdn: wrote $::env(TOP_PDN_ODB)"
