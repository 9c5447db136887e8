# Flat timing of the block

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set failures {}
file mkdir $reports

set start_time [clock seconds]

proc say {text} {
  global mode corner start_time
  puts [format "flat-sta: %s %s %s (%d s)" $mode $corner $text [expr {[clock seconds] - $start_time}]]
  flush stdout
}

proc fail {text} {
  global failures
  lappend failures $text
  say "FAIL $text"
}

proc stop {} {
  global failures
  say "FAIL stopped after [llength $failures] misses"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path missing"
    stop
  }
}

# Read the corner's Liberty
# The kit's ICG arcs carry a condition that stops every rising edge once ENA or SE is held at 1, and the stagger
# gates have ENA held at 1 in func and capture, so the session reads run-time copies without that condition.
set ::env(CORNERS) [dict get {SS slow FF fast} $corner]
source flow/common/platform.tcl
suppress_msg 1212
suppress_msg 1111
foreach vt $vt_list {
  foreach lib [liberty_files $::env(CORNERS) $vt] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $::env(FLAT_LIBERTY)/[file tail $lib]
    }
    need_file $lib
    if {[catch {read_liberty $lib} message]} {
      fail "$lib did not load: $message"
      stop
    }
  }
}

# Read and link both levels
need_file $::env(FLAT_TILE_NETLIST)
need_file $::env(FLAT_TOP_NETLIST)
if {[catch {
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
} message]} {
  fail "a netlist did not load: $message"
  stop
}
if {[catch {link_design eec_top} message] || ![string length [get_name [get_cells -quiet u_tile0]]]} {
  fail "eec_top did not link: $message"
  stop
}
set tiles [get_cells -filter "ref_name == eec_tile" *]
set tile_names [lsort [lmap tile $tiles {get_full_name $tile}]]
say "linked [llength [get_cells -hierarchical *]] instances, tiles $tile_names"
if {$tile_names ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} {
  fail "the tile instances are $tile_names, not u_tile0 to u_tile7"
}

# Count cell types that no Liberty cell backs
set references [dict create]
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical]} {
    dict incr references [get_property $inst ref_name]
  }
}
set unbacked [lmap reference [dict keys $references] {
  expr {[get_lib_cells -quiet */$reference] eq "" ? $reference : [continue]}
}]
say "[dict size $references] cell types, [llength $unbacked] without a Liberty cell"
if {[llength $unbacked]} {
  fail "cell types without a Liberty cell: [lrange $unbacked 0 4]"
}

# Read the parasitics of the top, then the tile's for each instance
proc read_parasitics {path args} {
  set start [clock seconds]
  if {[catch {read_spef {*}$args $path} message]} {
    fail "SPEF $path $args did not load: $message"
    stop
  }
  say "read $path $args in [expr {[clock seconds] - $start}] s"
}

set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef eq ""} {
  say "no SPEF given for the top, so its own nets carry no wire load"
} else {
  need_file $top_spef
  read_parasitics $top_spef
}
need_file $::env(FLAT_TILE_SPEF)
foreach tile $tile_names {
  read_parasitics $::env(FLAT_TILE_SPEF) -path $tile
}

# Read the nets across the tile boundary joined from both levels
# OpenSTA keeps one network a net, so a net between the levels would otherwise carry the top's part alone, and a
# tile's output buffer would drive it with no wire at all.
set boundary_spef $::env(FLAT_BOUNDARY_SPEF)
if {$top_spef ne ""} {
  need_file $boundary_spef
  read_parasitics $boundary_spef
}

# Constrain the mode with the built trees
# The top's SPEF is read again after the SDC, since a load set after it is timed wrongly until then.
set ::clock_tree_built 1
if {[catch {read_sdc flow/sdc/eec_top.$mode.sdc} message]} {
  fail "flow/sdc/eec_top.$mode.sdc did not load: $message"
  stop
}
if {$top_spef ne ""} {
  read_parasitics $top_spef
  read_parasitics $boundary_spef
}
set_propagated_clock [all_clocks]
say "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Count drivers without parasitics
report_parasitic_annotation > $reports/annotation.txt
set file [open $reports/annotation.txt]
set annotation [read $file]
close $file
set counted 0
foreach {- count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
  incr counted
}
if {$counted != 2} {
  fail "report_parasitic_annotation gave no count"
}

# Leave out drivers that load nothing and tie cells
report_parasitic_annotation -report_unannotated > $reports/unannotated.txt
set file [open $reports/unannotated.txt]
set listed [lmap line [split [read $file] \n] {
  expr {[regexp {^\s+(\S+)$} $line -> name] ? $name : [continue]}
}]
close $file
set unannotated {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set cell ""
  } else {
    lappend unannotated $name
    continue
  }
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] && ![string match TIE* $cell]} {
    lappend unannotated $name
  }
}
say "[llength $listed] drivers without full parasitics, [llength $unannotated] of them with loads,\
  limit $::env(FLAT_UNANNOTATED_LIMIT)"
if {[llength $unannotated] > $::env(FLAT_UNANNOTATED_LIMIT)} {
  fail "[llength $unannotated] drivers with loads have no full parasitics, for example [lrange $unannotated 0 2]"
}
set unannotated [llength $unannotated]

# Count unclocked registers, unconstrained endpoints and loops
set setup_report [sta::with_output_to_variable check_setup -verbose -no_clock -unconstrained_endpoints -loops \
  -generated_clocks]
set file [open $reports/check_setup.txt w]
puts $file $setup_report
close $file
set warnings [regexp -all -line {^Warning: } $setup_report]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_report -> unconstrained
say "check_setup: $unconstrained unconstrained endpoints, $warnings warnings"
if {$unconstrained > 0 || $warnings > 0} {
  foreach line [lrange [split [string trim $setup_report] \n] 0 3] {
    say "  $line"
  }
  fail "check_setup gave $warnings warnings and $unconstrained unconstrained endpoints (see $reports/check_setup.txt)"
}

# Report slack of the whole block
set figures [dict create unannotated $unannotated unconstrained $unconstrained]
foreach {side name} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set figures ${name}_wns $worst
  dict set figures ${name}_tns $total
  say [format "%s WNS %.1f ps TNS %.1f ps" $name $worst $total]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps" $name $worst]
  }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold.txt

# Report the worst hold paths across the tile boundary
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

proc owner {pin} {
  set name [get_full_name $pin]
  return [expr {[regexp {^(u_tile\d)/} $name -> tile] ? $tile : "top"}]
}

# Report one path by its ends
# The ends are kept as pins, since every search frees the path ends of the one before, and a path from a port is
# reported by its endpoint alone.
proc report_path {start end file} {
  set from [expr {[string first / [get_full_name $start]] < 0 ? {} : [list -from $start]}]
  report_checks -path_delay min {*}$from -to $end -format full_clock_expanded \
    -fields {input_pin slew capacitance} -digits 1 > $file
}

set reported {}
foreach {way through} [list top_to_tile [list -through $tile_inputs] tile_to_top [list -through $tile_outputs] \
    tile_to_tile [list -through $tile_outputs -through $tile_inputs]] {
  # Take the worst over the path groups, which come one clock after another
  set path ""
  foreach candidate [find_timing_paths -path_delay min {*}$through -group_path_count 1 -endpoint_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    dict set figures hold_$way none
    say "hold $way: no path"
    if {$way ne "tile_to_tile"} {
      fail "no hold path $way"
    }
    continue
  }
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  dict set figures hold_$way $slack
  say [format "hold %s %.1f ps from %s (%s) to %s (%s)" $way $slack [get_full_name $start] \
    [get_name [get_property $path startpoint_clock]] [get_full_name $end] [get_name [get_property $path endpoint_clock]]]
  lappend reported $way $start $end
}

# Sort the worst hold paths by where they start and end
set inside_tile ""
set inside_top ""
set worst [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1] {
  set from [owner [get_property $path startpoint]]
  set to [owner [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {$from eq $to && $from ne "top"} {
    set way inside_tile
  } elseif {$from eq "top" && $to eq "top"} {
    set way inside_top
  } else {
    continue
  }
  if {![dict exists $worst $way] || $slack < [lindex [dict get $worst $way] 0]} {
    dict set worst $way [list $slack [get_property $path startpoint] [get_property $path endpoint]]
  }
}
dict for {way found} $worst {
  lassign $found slack start end
  set $way $slack
  say [format "hold %s %.1f ps from %s to %s" $way $slack [get_full_name $start] [get_full_name $end]]
  lappend reported $way $start $end
}
dict set figures hold_inside_tile [expr {$inside_tile eq "" ? "none" : $inside_tile}]
dict set figures hold_inside_top [expr {$inside_top eq "" ? "none" : $inside_top}]

# Write the figures for the summary
dict set figures failures [llength $failures]
set file [open $reports/figures.txt w]
dict for {key value} $figures {
  puts $file "$key $value"
}
close $file

# Report the paths named above
foreach {way start end} $reported {
  report_path $start $end $reports/hold_$way.txt
}

if {[llength $failures]} {
  say "FAIL [llength $failures] misses"
  exit 1
}
say "PASS"
