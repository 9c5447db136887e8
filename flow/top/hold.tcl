# Top setup and hold repair on the extracted wires of the routed top, one mode a round

set ::env(CORNERS) "slow fast"
source [file dirname [info script]]/../common/read_liberty.tcl
read_liberty -corner slow $::env(TILE_TREE_LIB_SLOW)
read_liberty -corner fast $::env(TILE_TREE_LIB_FAST)
read_db $::env(HOLD_INPUT)
set build $::env(TOP_BUILD)
set mode $::env(HOLD_MODE)
set reports $::env(TOP_REPORTS)
set block [ord::get_db_block]

# Time the top on the extracted parasitics of the round's input
# Each round's input is extracted on its own: the functional round reads the routed top's extraction, and the
# shift round the extraction after the functional round, so that the nets which that round laid again (its new
# cells' nets and those with router markers) are timed on their wires. The SPEF is read again after the SDC,
# since a load set after it is timed wrongly until then. OpenSTA cannot replace a port delay that has a
# reference pin, so each mode is repaired in a session of its own.
set spef $::env(HOLD_SPEF)
read_spef -corner slow ${spef}_SS.spef
read_spef -corner fast ${spef}_FF.spef
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(TOP_SDC_FLOW)
} else {
  read_sdc $::env(TOP_SDC_SHIFT)
}
read_spef -corner slow ${spef}_SS.spef
read_spef -corner fast ${spef}_FF.spef
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $layout_dont_use

# Estimate the nets that the round changes from their placement, and keep the extraction for the rest
# With no parasitics source set, the resizer warns EST-0027 and times the nets that it makes or changes on
# their pins alone, with no wire. So the shift round of run top-route-12 read setup +19.8 ps at SS after it
# had put an HB4xp67 on 22 loads of reset_first_n, and sign-off read -83.2 ps on the routed net; and
# repair_design sized the long single-sink nets on pin loads alone, leaving 38 pins over the slew limit.
# Setting the source to placement without estimating keeps every extracted net as read (a probe on the
# tile's extraction read the same slack before and after) and estimates only the nets that change.
est::set_parasitics_src placement

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "hold: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
report_slack "extracted"

# Nets with the input's router markers
# The detailed route leaves markers that its passes did not clear (run top-route-12: 180, 71 of them M6 shorts
# where a top wire ends inside a tile's L). Their nets are unrouted with the round's own changes, so that the
# round's route lays them again from new guides.
set marker_report [expr {$mode eq "func" ? "$reports/route_drc.rpt" : "$reports/hold_func_drc.rpt"}]
# A route that ends with no marker may leave no report; like the round's own count below, that reads as none.
set marker_nets [dict create]
set marker_lines {}
if {[file exists $marker_report]} {
  set channel [open $marker_report]
  set marker_lines [split [read $channel] "\n"]
  close $channel
} else {
  puts "hold: no router report $marker_report, so no marker nets"
}
foreach line $marker_lines {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name in {VDD VSS}} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "hold: marker net $name of $marker_report is not in the database"
    }
    dict set marker_nets [$net getName] 1
  }
}
puts "hold: [dict size $marker_nets] signal nets with router markers in $marker_report"

# Repair on the extracted wires
# In run top-route-4 the global route's estimate read hold at FF 37.8 ps better than extraction (-36.3 against
# -74.1 ps, on scan hops between the lane registers of u_dist01, whose leaf clock nets came out longer than
# estimated), so the last repair is made here, where only the new cells' own nets are estimated. The margin
# covers the extraction of those nets and flat timing's reading of the tiles. Sign-off of that run also read
# 265 pins over the slew limit, the worst 3.7 ns on the coefficient broadcast, which repair_design mends in the
# functional round. The flow's earlier stages time the functional mode alone, and sign-off read two kinds of
# miss in shift there: hold from the scan_in ports into the tiles' chains (-171.9 ps at SS), whose flops are
# clocked the tile's insertion delay after the pin that the port budget counts from, and setup from the phase
# counter to the far pockets' stagger gates (-55.2 ps at SS). The shift round repairs both. The hold buffers of
# ASAP7 (HB*xp67) are freed for the long hold delays that the shift round needs.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# The signal net of every cell's pins, so that the nets which a removed buffer joins are found below
proc signal_nets {inst} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before_nets [$inst getName] [signal_nets $inst]
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
# No incremental global route is open during the repairs. With the parasitics source set, every estimate
# of a changed net also updated the incremental route's changed nets, and the functional round of run
# top-route-13 stopped in its first setup repair with GRT-0703 (no routed segment reaches the pin position),
# also with the source set again after the incremental route was opened. The nets are routed globally once the
# changes are made and unrouted (below).
set tap_nets {}
if {$mode eq "func"} {
  # Find the delay chain in front of the root registers
  # The tree builder balances the registers on the root clock (the phase counter, its reset register and the
  # first reset register) against the latest sinks of that net, so a chain of delay buffers clocks them about
  # 70 ps after the mean arrival of the top's registers (run top-route-5 after global route). Three of them are
  # port registers, which must lie within 5% of the period of that mean, so the buffers nearest them are removed,
  # as many as the measured delay of one buffer makes up.
  set root_register [$block findInst {reset_first_n$_DFF_P_}]
  if {$root_register eq "NULL"} {
    error "hold: no first reset register"
  }
  set net [[$root_register findITerm CLK] getNet]
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || $input eq "" || ![[$inst getMaster] isCore]} {
      break
    }
    if {[string match "delaybuf_*" [$inst getName]]} {
      if {[llength [$net getITerms]] != 2} {
        break
      }
      lappend chain $inst
    } elseif {[llength $chain]} {
      break
    }
    set net [$input getNet]
  }
  if {[llength $chain] < 2} {
    error "hold: [llength $chain] delay buffers in front of the root registers"
  }

  # Collect the registers below the chain
  set below [[[lindex $chain 0] findITerm Y] getNet]
  set frontier [list $below]
  set root_pins {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend root_pins [get_pins [string map {\\ {}} [$inst getName]]/CLK]
      } else {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }

  # Measure the chain's step and the root registers' offset at SS
  proc root_arrival {pin} {
    worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk slow]} {
      error "hold: no clk arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $arrivals clk slow]]
  }
  set total 0.0
  foreach pin $root_pins {
    set total [expr {$total + [root_arrival $pin]}]
  }
  set root_mean [expr {$total / [llength $root_pins]}]
  set all_mean [mean_clock_arrival clk slow]
  set step [expr {[root_arrival [get_pins [[lindex $chain 0] getName]/A]] - \
    [root_arrival [get_pins [[lindex $chain 1] getName]/A]]}]
  set count [expr {min([llength $chain] - 1, max(0, round(($root_mean - $all_mean) / $step)))}]
  puts [format "hold: %d root registers at %.1f ps against a mean of %.1f ps, %d delay buffers of %.1f ps, %d removed" \
    [llength $root_pins] $root_mean $all_mean [llength $chain] $step $count]

  # Remove the buffers nearest the registers
  set tap_nets {}
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set upstream [[$inst findITerm A] getNet]
    set downstream [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$downstream getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $upstream
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $downstream
    set tap_nets [list [$upstream getName]]
  }
  if {$count > 0} {
    set total 0.0
    foreach pin $root_pins {
      set total [expr {$total + [root_arrival $pin]}]
    }
    puts [format "hold: root registers now at %.1f ps, on %s" [expr {$total / [llength $root_pins]}] $tap_nets]
  }

  # Find the port registers
  # These are the registers that an equalizer, reset or FEC port reaches through buffers and logic alone.
  set port_registers [dict create]
  foreach direction {input output} patterns {{eq_data* eq_valid rst_n} {fec_data* fec_valid scan_phase}} {
    set frontier {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend frontier [$bterm getNet]
        }
      }
    }
    set seen [dict create]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] != ($direction eq "input")} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          dict set port_registers [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
            continue
          }
          if {($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal])} {
            lappend frontier $next
          }
        }
      }
    }
  }

  # Balance the leaves that clock port registers
  # Port registers must lie within 5% of the period (44.4 ps) of the mean clock arrival at every corner. After
  # the route a few leaves of the tree come out late or early as a group (run top-route-4: a leaf of u_dist01
  # 232 ps late behind a chain of long-wire buffers). The driver of each leaf whose port registers lie within
  # 3 ps of the limit on average is resized by up to three steps, in its own threshold voltage, wherever that
  # brings the port registers nearer the mean at SS and FF. A change is judged on every port register against the
  # mean of all the top's registers, since a larger driver loads its parent and delays its sibling leaves (run
  # top-route-5: judged on its own leaf alone, sizing up nine leaves of u_dist01 took the port registers past
  # 44.4 ps from 2 to 19). Each judgement reads every register's clock arrival from one timing update: read pin
  # by pin, with a slack query each, one judgement took 34 s and the first leaf of run top-route-12 29 minutes.
  set port_pins {}
  set leaves [dict create]
  dict for {name inst} $port_registers {
    set pin [get_full_name [get_pins [string map {\\ {}} $name]/CLK]]
    lappend port_pins $pin
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $pin
  }
  proc clock_times {} {
    # Each register's offset in ps from the mean arrival of clk, as mean_clock_arrival takes it, by pin name: the
    # offset of larger size of SS and FF, since the long wires of a late branch weigh more at FF (run
    # top-route-14: a leaf 76 ps after the mean at FF after the route, judged here by SS alone). Also the SS mean.
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all clk]} {
      error "hold: no register arrival on clk"
    }
    set means {}
    foreach corner {slow fast} {
      set total 0.0
      dict for {pin corners} [dict get $all clk] {
        set total [expr {$total + [sta::time_sta_ui [dict get $corners $corner]]}]
      }
      lappend means [expr {$total / [dict size [dict get $all clk]]}]
    }
    lassign $means slow_mean fast_mean
    set offsets [dict create]
    dict for {pin corners} [dict get $all clk] {
      set slow [expr {[sta::time_sta_ui [dict get $corners slow]] - $slow_mean}]
      set fast [expr {[sta::time_sta_ui [dict get $corners fast]] - $fast_mean}]
      dict set offsets [get_full_name $pin] [expr {abs($fast) > abs($slow) ? $fast : $slow}]
    }
    return [list $slow_mean $offsets]
  }
  proc port_skew {pins} {
    lassign [clock_times] mean offsets
    set over 0
    set worst 0.0
    foreach pin $pins {
      if {![dict exists $offsets $pin]} {
        error "hold: no clk arrival at port register $pin"
      }
      set offset [expr {abs([dict get $offsets $pin])}]
      if {$offset > 40.0} {
        incr over
      }
      set worst [expr {max($worst, $offset)}]
    }
    return [list $over $worst $mean $offsets]
  }
  proc skew_better {trial best} {
    lassign $trial trial_over trial_worst
    lassign $best best_over best_worst
    return [expr {$trial_over < $best_over || ($trial_over == $best_over && $trial_worst < $best_worst - 0.5)}]
  }
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set skew [port_skew $port_pins]
  lassign $skew over worst mean offsets
  puts [format "hold: %d port registers on %d leaves, %d more than 40 ps from the mean at SS or FF (%.1f ps at SS), the worst %.1f ps" \
    [llength $port_pins] [dict size $leaves] $over $mean $worst]
  set ranked {}
  dict for {name pins} $leaves {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [dict get $offsets $pin]}]
    }
    lappend ranked [list [expr {$total / [llength $pins]}] $name]
  }
  # The leaf's own driver is tried first, then the buffer that drives its input net: on run top-route-14 two
  # leaves of the south lane came 50 ps late behind wire2680, whose net runs 149 um to 14 leaf drivers, so most
  # of their delay lay on that net, which no size of the leaf's own driver shortens.
  set resized 0
  set trials 0
  foreach entry [lsort -real -decreasing -index 0 [lmap entry $ranked {list [expr {abs([lindex $entry 0])}] {*}$entry}]] {
    lassign $entry distance offset name
    if {$distance < 41.5} {
      break
    }
    set inst [[[$block findNet $name] getFirstOutput] getInst]
    set drivers [list $inst]
    set input [[$inst findITerm A] getNet]
    set parent [$input getFirstOutput]
    if {$parent ne "NULL" && $parent ne "" && [regexp {^(clkbuf|wire)} [[$parent getInst] getName]]} {
      lappend drivers [$parent getInst]
    }
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF[^_]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
        puts "hold: leaf $name: [$inst getName] is a $master, not resized"
        continue
      }
      set index [lsearch -exact $sizes $size]
      if {$index < 0} {
        puts "hold: leaf $name: [$inst getName] is a $master, not resized"
        continue
      }
      set cell [get_cells [string map {\\ {}} [$inst getName]]]
      set best $master
      set candidates [expr {$offset > 0 ? [lrange $sizes $index+1 $index+3] : [lreverse [lrange $sizes $index-3 $index-1]]}]
      foreach candidate $candidates {
        replace_cell $cell ${candidate}_$flavour
        set trial [port_skew $port_pins]
        incr trials
        if {[skew_better $trial $skew]} {
          set best ${candidate}_$flavour
          set skew $trial
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        incr resized
        puts [format "hold: leaf %s %+.1f ps off, %s from %s to %s, now %d over 40 ps, the worst %.1f ps" \
          $name $offset [$inst getName] $master $best {*}[lrange $skew 0 1]]
      }
    }
  }
  lassign [port_skew $port_pins] over worst mean offsets
  puts [format "hold: %d clock drivers resized in %d trials, %d port registers more than 40 ps from the mean at SS or FF, the worst %.1f ps" \
    $resized $trials $over $worst]
}

# Slew and capacitance
# Run in both rounds: sign-off of top-route-12 without its shift round read 16 pins over the slew limit (the
# worst 541 ps against 320, on u_adapt's vote registers and the long-wire buffers before them), on nets that
# the functional round laid again. The shift round reads them on the extraction after that round.

# Size up the drivers of the nets whose extracted slew misses
# repair_design estimates a violating net again from its placement before it mends it, and in the shift round of
# run top-route-13 it passed 42 nets unchanged, of which sign-off read six over the limit. Each driver of such a
# net is sized here, on the extraction, to the smallest cell of its kind with 1.2 times the slew's ratio to the
# limit more drive, or to the largest. Clock tree cells are left to the tree stages.
proc cell_drive {name} {
  if {![regexp {x(p?)(\d+)(?:p(\d+))?f?_ASAP7} $name -> fraction whole decimals]} {
    return 0
  }
  if {$fraction ne ""} {
    return "0.$whole"
  }
  return [expr {$decimals eq "" ? $whole : "$whole.$decimals"}]
}
set slew_report $reports/hold_${mode}_slew.txt
report_check_types -max_slew -violators -digits 3 > $slew_report
set channel [open $slew_report]
set slew_lines [split [read $channel] "\n"]
close $channel
set ratios [dict create]
foreach line $slew_lines {
  if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name limit slew slack]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1 || [get_property $pin is_clock]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [get_full_name [get_cells -of_objects $driver]]
    set ratio [expr {$slew / $limit}]
    if {![dict exists $ratios $inst] || [dict get $ratios $inst] < $ratio} {
      dict set ratios $inst $ratio
    }
  }
}
set sized 0
dict for {inst ratio} $ratios {
  set master [get_property [get_cells $inst] ref_name]
  if {![regexp {^(.+?)x(?:p?\d+)(?:p\d+)?f?(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
    continue
  }
  set target [expr {[cell_drive $master] * 1.2 * $ratio}]
  set choice ""
  set largest ""
  foreach cell [lsort -unique [lmap candidate [get_lib_cells -quiet */${base}x*${suffix}] {get_name $candidate}]] {
    if {[get_property [lindex [get_lib_cells */$cell] 0] dont_use]} {
      continue
    }
    set drive [cell_drive $cell]
    if {$drive >= $target && ($choice eq "" || $drive < [cell_drive $choice])} {
      set choice $cell
    }
    if {$largest eq "" || $drive > [cell_drive $largest]} {
      set largest $cell
    }
  }
  if {$choice eq ""} {
    set choice $largest
  }
  if {$choice ne "" && $choice ne $master} {
    replace_cell $inst $choice
    incr sized
  }
}
puts "hold: [dict size $ratios] drivers of nets over the slew limit on the extraction, $sized sized up"

# Repair the rest on estimated wires
# Setup repair removes no buffer. Removing one joins two routed nets into one that the round estimates from its
# pins and routes again: in the functional round of run top-route-16 it removed 93 buffers, among them the long-wire
# buffer wire2597 between wire2598 and u_dist23/blk_data[20], whose joined net the route then laid 189 um long
# (90 um before), and the round's extraction read -64.1 ps of setup at SS there (111.7 ps on that wire, 338 ps of
# slew), where the round's estimate had read +5.2 ps for the worst path.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 8 -max_buffer_percent 15
report_slack "$mode round"

# A cell's kind without its threshold voltage
# ASAP7's LVT, RVT and SLVT cells of one kind share their outline and pins, so a cell swapped between them keeps
# its place and its wires, as the skew stage's swaps do.
proc cell_kind {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} kind
  return $kind
}

# Legalize only the new and resized cells
# Every other routed cell is locked while they are legalized, so that no routed neighbour moves; a cell swapped in
# threshold voltage alone is locked too.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [cell_kind [lindex [dict get $before $name] 1]] eq [cell_kind [[$inst getMaster] getName]] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set tiles [lmap inst [get_cells u_tile*] {get_full_name $inst}]
if {[catch {check_placement -verbose -report_file $reports/hold_${mode}_place_check.json}]} {
  exec python3 [file dirname [info script]]/placement_findings.py $reports/hold_${mode}_place_check.json {*}$tiles >@ stdout
}
global_connect

# Unroute every net of a new, resized, moved or reconnected cell, and every net of a removed one
# A removed buffer joins its output's loads to its input's net, whose wires then reach only its old pins: the
# functional round of run top-route-13 stopped in its detailed route on two such nets (DRT-0206, a pin not
# visited) when only new, resized and moved cells' nets were unrouted. A cell swapped in threshold voltage alone
# keeps its wires: the functional round of run top-route-17 unrouted the nets of its 245 swapped cells, and the
# route laid those of wire2548 and wire2547 (eq_data[182] into u_dist23/blk_data[42]) again with 6 fF more each,
# so that the path read -40.7 ps of setup at SS on the round's extraction, against -10.0 ps before the round.
set touched [dict create]
set new_cells 0
set changed_cells 0
set swapped_cells 0
set rewired_cells 0
set removed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set previous [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  lassign $previous old_location old_master
  if {$previous eq {}} {
    incr new_cells
  } elseif {$old_location ne [$inst getLocation] || [cell_kind $old_master] ne [cell_kind [[$inst getMaster] getName]]} {
    incr changed_cells
  } else {
    if {$old_master ne [[$inst getMaster] getName]} {
      incr swapped_cells
    }
    # An unchanged cell: only the nets of its pins that were connected again
    set old_nets [dict get $before_nets $name]
    set new_nets [signal_nets $inst]
    if {$old_nets eq $new_nets} {
      continue
    }
    incr rewired_cells
    foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
      set old [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
      set new [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
      if {$old eq $new} {
        continue
      }
      foreach net_name [list $old $new] {
        if {$net_name ne "" && [set net [$block findNet $net_name]] ne "NULL"} {
          dict set touched $net_name $net
        }
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name nets} $before_nets {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  incr removed_cells
  foreach net_name [dict values $nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
}
puts "hold: $swapped_cells cells swapped in threshold voltage alone, their wires kept"
puts "hold: $rewired_cells cells reconnected and $removed_cells removed"
foreach name $tap_nets {
  dict set touched $name [$block findNet $name]
}

# Nets of pins that a former attempt of this round found without an access point
# They are unrouted from the start, in a fresh session (see the route below).
set access_file $reports/hold_${mode}_access_nets.txt
set access_nets 0
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "hold: net $name of $access_file is not in the database"
    }
    dict set touched $name $net
    incr access_nets
  }
  close $channel
}
puts "hold: $access_nets nets unrouted for pins that a former attempt found without an access point"
set rerouted 0
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $touched $name]} {
    dict set touched $name $net
    incr rerouted
  }
}
puts "hold: $rerouted more nets unrouted for their router markers"
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "hold: $new_cells new cells, $changed_cells resized or moved, $unrouted nets unrouted"

# Route the changes, and the markers that the route stage left
# The router can stop with DRT-1231 on a pin without an access point whose net the round never touched (run
# top-route-12, shift round: the SE pin of a pocket register, after its first pass), although the pin access
# of the round's input alone finds an access point on every pin. Unrouting that net and routing again in the
# same session left 13,425 markers after the first pass and 1,800 after twenty (run top-route-12, shift
# round, second try). So the pin's net is written to the access file and the session stops; the make stage
# then runs the round again from its input, with that net unrouted from the start, up to three times.
# The global router routes only the nets without wires (a probe on the tile's routed database: a full global
# route took 3 s and skipped every routed net), with the global route stage's capacity reduction.
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/hold_${mode}_congestion.rpt -allow_congestion -verbose
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/hold_${mode}_drc.rpt -droute_end_iter $::env(TOP_DRT_END_ITER) \
  -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error "hold: detailed route stopped: $message"
  }
  set channel [open $access_file a]
  foreach {-> name} $pins {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      error "hold: no net at $name, whose pin has no access point"
    }
    puts $channel [$net getName]
    puts "hold: stopped at $name without an access point, [$net getName] written to $access_file"
  }
  close $channel
  error "hold: detailed route stopped on a pin without an access point (DRT-1231); run the round again"
}
set markers 0
if {[file exists $reports/hold_${mode}_drc.rpt]} {
  set channel [open $reports/hold_${mode}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "hold: $markers DRC markers after the last iteration"

write_db $::env(HOLD_OUTPUT)
puts "hold: wrote $::env(HOLD_OUTPUT)"
