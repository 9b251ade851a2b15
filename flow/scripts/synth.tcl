# Synthesis to the kit's cells at the slow corner
yosys -import
source flow/scripts/settings.tcl

set slow_libs [kit_libs SS [lindex $vt_flavors 0]]
set liberty_args {}
foreach lib $slow_libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }

# Read
foreach lib $slow_libs { read_liberty -lib $lib }
read_slang -D SYNTHESIS --top $top {*}$rtl_files
hierarchy -check -top $top

# Generic synthesis
# Adders are left to the final mapping. At placement the kit's full-adder
# cells left the add-compare-select loop 55 to 200 ps slower, and skipping
# the generic ABC pass (-noabc) 60 to 90 ps slower with 13% more area.
synth -top $top -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers take the names of the wires they drive, so that flip-flops keep
# the RTL's names through the flow
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flip-flops
dfflibmap -liberty [lindex $slow_libs end] {*}$dont_use_args
opt
setundef -zero

# Logic, mapped against the clock period
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.9"
close $handle
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_period_ps \
  -script "+strash;dch;map,-D,$synth_period_ps,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge

# Constants
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
opt_clean -purge

# Checks and reports
tee -o $out/synth_check.txt check -assert -mapped
tee -q -o $out/synth_stat.json stat -json {*}$liberty_args

set handle [open $out/synth_stat.json]
set text [read $handle]
set statistics [json::json2dict [string range $text [string first "\{" $text] end]]
close $handle
set cells [dict get $statistics modules \\$top num_cells_by_type]
set areas {}
foreach lib $slow_libs {
  set handle [open "|gzip -dcf $lib"]
  set name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} continue
    if {$name ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
      dict set areas $name $area
      set name ""
    }
  }
  close $handle
}

set groups [dict create logic {0 0} flop {0 0} clock_gate {0 0} buffer {0 0} tie {0 0}]
dict for {type count} $cells {
  if {[string match {$*} $type]} { error "unmapped cell $type" }
  set area [expr {$count * [dict get $areas $type]}]
  switch -glob $type {
    DFF* - SDF* { set group flop }
    ICG* { set group clock_gate }
    BUF* - HB* { set group buffer }
    TIE* { set group tie }
    default { set group logic }
  }
  lassign [dict get $groups $group] number total
  dict set groups $group [list [expr {$number + $count}] [expr {$total + $area}]]
}

set handle [open $out/synth_stat.txt w]
puts $handle [format "%-12s %8s %12s" group cells area_um2]
set all_cells 0
set all_area 0
dict for {group values} $groups {
  lassign $values number total
  puts $handle [format "%-12s %8d %12.2f" $group $number $total]
  incr all_cells $number
  set all_area [expr {$all_area + $total}]
}
puts $handle [format "%-12s %8d %12.2f" total $all_cells $all_area]
lassign [dict get $groups buffer] buffers buffer_area
lassign [dict get $groups tie] ties tie_area
puts $handle [format "%-12s %8d %12.2f" "without buffers and ties" [expr {$all_cells - $buffers - $ties}] [expr {$all_area - $buffer_area - $tie_area}]]
puts $handle ""
puts $handle "cells by type"
foreach type [lsort [dict keys $cells]] {
  puts $handle [format "  %-28s %6d" $type [dict get $cells $type]]
}
close $handle
puts [exec cat $out/synth_stat.txt]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
