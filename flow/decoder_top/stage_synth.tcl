# decoder_top synthesis: the top's own logic, with the tile as a black box
yosys -import
source flow/scripts/settings.tcl

# The reset synchronizers need the kit's one flop with an asynchronous reset
set dont_use_cells [lsearch -all -inline -not -glob $dont_use_cells DFFASRHQN*]

set slow_libs [kit_libs SS]
set liberty_args {}
foreach lib $slow_libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }

# Read
foreach lib $slow_libs { read_liberty -lib $lib }
read_slang -D SYNTHESIS --top $top --blackboxed-module $tile_master {*}$rtl_files
hierarchy -check -top $top

# Generic synthesis
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flip-flops keep the names of the registers that they hold
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty [lindex [kit_libs SS [lindex $vt_flavors 0]] end] {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.9"
close $handle
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_period_ps \
  -script "+strash;dch;map,-D,$synth_period_ps,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
opt_clean -purge

# The tile is hardened with its default parameters, which its abstract and
# timing views carry, so the netlist instantiates it without any
tee -q -o $out/tile_cells.il dump t:$tile_master
set handle [open $out/tile_cells.il]
set tile_parameters {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
  lappend tile_parameters $name
}
close $handle
foreach name [lsort -unique $tile_parameters] { setparam -unset $name t:$tile_master }

# Checks and reports
tee -o $out/synth_check.txt check -assert -mapped
select -assert-count 16 t:$tile_master
tee -o $out/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
