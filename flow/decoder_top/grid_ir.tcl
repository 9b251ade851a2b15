# decoder_top drop at the grid stage, with the tiles' power alone
#
# Each tile draws the power of its own sign-off run's workload, spread by
# the analysis over the tile's supply pins. The top's own cells are not yet
# placed; they draw about a seventh of the total, and their share is judged
# after placement (report_top_ir) and by sign-off.

set corner TT
define_corners $corner
foreach lib [concat [kit_libs $corner] [level_libs $corner]] { read_liberty -corner $corner $lib }
source $level_dir/finish.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw / 1000.0}] }
}
file mkdir $out/reports
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $out/reports/grid_ir_$net.csv
}
