yosys -import

set top $::env(SYNTH_TOP)
set build $::env(BUILD)
set period_ps $::env(SYNTH_PERIOD_PS)
set lib_files $::env(SYNTH_LIB_FILES)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set flop_lib $::env(SYNTH_FLOP_LIB)

# cells that no pass may pick
# DFFHQx4 and the other flops without an SDFH twin would block the scan swap
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
  DFFHQNx2* DFFHQNx3*
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $lib_files {
  lappend liberty_args -liberty $lib
}

# cells and macros as black boxes
foreach lib [concat $lib_files $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
set slang_args [list -D SYNTHESIS --top $top -G LANES=$::env(LANES) --ignore-assertions]
foreach dir $::env(SYNTH_INCLUDE_DIRS) {
  lappend slang_args -I $dir
}
foreach lib $macro_libs {
  lappend slang_args --blackboxed-module [file rootname [file tail $lib]]
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis
# synth's own ABC pass and the kit's full-adder map are left out, so that the one timed mapping below sees the
# Booth multipliers and carry-lookahead adders whole
synth -top $top -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# flip-flops named after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flip-flops, DFFHQNx1 only
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# combinational logic
# ABC's default script for timed mapping, less its SAT sweeps, retiming and buffering: the sweeps took minutes
# on the multipliers and left more cells, and fanout buffering is left to placement
setundef -zero
set constraint_file $build/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraint "set_load $::env(SYNTH_LOAD)"
close $constraint
set abc_script "+strash;dc2;strash;&get,-n;&dch,-f;&nf,{D};&put;upsize,{D};dnsize,{D};stime,-p"
abc -script $abc_script -D $period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# buffers that ABC still leaves are replaced by wires
set buffer_types [lsearch -all -inline -not [tee -q -s result.string select -list =t:BUF* %M] */*]
if {[llength $buffer_types]} {
  set buffer_map $build/buffer_map.v
  set map [open $buffer_map w]
  foreach type $buffer_types {
    puts $map "module $type (input A, output Y);\n  assign Y = A;\nendmodule"
  }
  close $map
  techmap -map $buffer_map
}

# clean netlist
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
opt_clean -purge
check -assert -mapped

# reports
tee -o $build/synth_check.txt check
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
set stat_text [tee -q -o $build/synth_stat.txt -s result.string stat {*}$stat_args]
regexp {Chip area for (?:top )?module '\\?[^']*': *([0-9.]+)} $stat_text -> area

proc count {args} {
  llength [tee -q -s result.string select -list {*}$args]
}
set cells [count t:*]
set summary [open $build/synth_cells.txt w]
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - [count t:BUF* t:HB* t:TIE* %u]}]"
puts $summary "flip_flops [count t:DFF*]"
puts $summary "clock_gates [count t:ICG*]"
puts $summary "macros [count t:fake*]"
foreach vt {L R SL} {
  puts $summary "share_$vt [format %.3f [expr {double([count t:*_ASAP7_75t_$vt]) / $cells}]]"
}
puts $summary "area_um2 $area"
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
