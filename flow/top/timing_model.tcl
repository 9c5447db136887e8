# Top timing view at one corner

# Load the corner's Liberty alone, with the tile's view of the same corner
# With several corners in one session the fast view takes the slow clock-to-output.
set corner_name [dict get {SS slow TT typical FF fast} $::env(VIEW_CORNER)]
set ::env(CORNERS) $corner_name
source [file dirname [info script]]/../common/read_liberty.tcl
read_liberty $::env(VIEW_TILE_LIB)
read_db $::env(VIEW_DB)
puts "views: $::env(VIEW_DB) with $::env(VIEW_SPEF) and $::env(VIEW_TILE_LIB) at $corner_name"

# Check that the tiles take the corner's view
# A tile without a Liberty cell would be timed as a black box and drop every arc through it.
set tile_lib eec_tile_$::env(VIEW_CORNER)
if {[get_libs -quiet $tile_lib] eq ""} {
  error "views: $::env(VIEW_TILE_LIB) holds no library $tile_lib"
}
set tiles [get_cells -quiet -filter "ref_name == eec_tile" *]
if {[llength $tiles] != 8 || [get_lib_cells -quiet $tile_lib/eec_tile] eq ""} {
  error "views: [llength $tiles] tiles with a cell of $tile_lib, not 8"
}
puts "views: [llength $tiles] tiles timed by $tile_lib"

# Time the routed top with its own tree
read_sdc [file dirname [info script]]/../sdc/eec_top.views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
puts [format "views: setup WNS %.1f ps, hold WNS %.1f ps between registers" [worst_slack -max] [worst_slack -min]]

# Write the view
write_timing_model -library_name eec_top_$::env(VIEW_CORNER) -cell_name eec_top $::env(VIEW_LIB).tmp

# Name the mode in the view's comment
set channel [open $::env(VIEW_LIB).tmp]
set text [read $channel]
close $channel
set mode "eec_top at $::env(VIEW_CORNER), functional mode: test_mode and scan_en at 0, without arcs"
if {![regsub {\n  comment +: "";} $text "\n  comment : \"$mode\";" text]} {
  error "views: no library comment in $::env(VIEW_LIB).tmp"
}
set channel [open $::env(VIEW_LIB).tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $::env(VIEW_LIB).tmp $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
