# Tile power grid

source flow/common/read_liberty.tcl
read_db $::env(TILE_BUILD)/2_floorplan.odb
set_thread_count 6

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps become the tile's supply pins, so the top joins them from M7 anywhere along the tile.
# The straps sit every 2.7 um: at 5.4 um the routed tile dropped 0.38% at 24.6 mW (run tile-route-1), mostly
# along the M1 and M2 rails between M5 straps, against 0.32%.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check both nets
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TILE_BUILD)/3_pdn.odb
puts "pdn: wrote $::env(TILE_BUILD)/3_pdn.odb"
