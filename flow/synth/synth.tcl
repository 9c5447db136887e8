# Synthesis with yosys

source [file dirname [info script]]/../common/platform.tcl
yosys -import

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]
puts "synth: $top into $netlist"

# Read the cells as black boxes
# Logic is mapped to LVT alone, so that SLVT enters only where repair at placement needs it.
set liberty_args {}
foreach vt $vt_list {
  foreach lib [liberty_files slow $vt] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
    if {$vt eq [lindex $vt_list 0]} {
      lappend liberty_args -liberty $lib
    }
  }
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Elaborate the RTL
set slang_args [list --top $top --keep-hierarchy --ignore-assertions --threads 6]
foreach parameter [split [string trim $::env(SYNTH_PARAMS)]] {
  if {$parameter ne ""} {
    lappend slang_args -G $parameter
  }
}
foreach module [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]] {
  if {$module ne ""} {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
hierarchy -check -top $top

# Keep the flops of signals marked keep
# opt_merge joins equal flops unless the flop cell itself carries the attribute, and the front end puts it on the signal.
yosys proc
setattr -set keep 1 a:keep {%ci1:+$dff[Q]}

# Coarse synthesis, then fix the hierarchy
# Every unit keeps its own module, so ABC maps smaller problems and cells carry their unit's name.
synth -top $top -run :fine
if {$::env(SYNTH_FLATTEN)} {
  flatten
} else {
  keep_hierarchy
}
synth -top $top -run coarse:fine
synth -top $top -run fine: -noabc
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to DFFHQN, which has a scan twin
# No adder map is used, since FAx1 and HAxp5 chains were too slow for 8x8 products at this period.
dfflibmap -liberty [lindex [liberty_files slow [lindex $vt_list 0]] end] {*}$dont_use_args
opt

# Map logic for delay
setundef -zero
set constraints $reports/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(SYNTH_PERIOD)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# Report and check
tee -o $reports/synth_check.txt check
tee -o $reports/synth_yosys_stat.txt stat -top $top {*}$liberty_args
tee -q -o $reports/synth_stat.json stat -json -top $top {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
puts "synth: wrote $netlist"
