# Scan enable of the top's scan flops in capture

source [file dirname [info script]]/../common/read_liberty.tcl
read_liberty $::env(TILE_LIB_SLOW)
read_db $::env(CAPTURE_DB)
read_sdc $::env(CAPTURE_SDC)
puts "capture-enable: $::env(CAPTURE_DB) with $::env(CAPTURE_SDC)"

# Check SE beside every SI pin that the false path names
# The capture mode's false path into SI holds only where case analysis gives the flop's SE pin a 0, so that
# the scan mux selects D at every capture pulse.
set si_pins [get_pins */SI]
if {[llength $si_pins] == 0} {
  puts "capture-enable: FAIL no pin matches */SI"
  exit 1
}
set values [dict create]
set wrong {}
foreach pin $si_pins {
  set inst [get_full_name [get_cells -of_objects $pin]]
  set enable [get_pins $inst/SE]
  if {[llength $enable] != 1} {
    lappend wrong "$inst (no SE pin)"
    continue
  }
  set value [sta::pin_sim_logic_value $enable]
  dict incr values $value
  if {$value ne "0"} {
    lappend wrong "$inst (SE $value)"
  }
}
dict for {value count} $values {
  puts "capture-enable: $count scan flops with SE at $value"
}
if {[llength $wrong]} {
  puts "capture-enable: FAIL [llength $wrong] of [llength $si_pins] scan flops can load SI, for example [lrange $wrong 0 4]"
  exit 1
}
puts "capture-enable: PASS SE is 0 at all [llength $si_pins] scan flops that the false path into SI covers"
