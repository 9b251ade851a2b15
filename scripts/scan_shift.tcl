# Scan shift simulation of a level's routed netlist, every chain against its chain report
#
#   LEVEL=decoder_tile tclsh scripts/scan_shift.tcl
#
# OUT (build/LEVEL), NETLIST (OUT/final.v), SCAN_CHAINS (OUT/scan_chains.txt)
# and CHECK_OUT (build/checks/LEVEL) may be set in the environment. The top
# also reads the tile's netlist and chain report from TILE_VIEWS
# (build/decoder_tile), or from TILE_NETLIST and TILE_SCAN_CHAINS.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL scan shift: $message"
  exit 1
}

proc read_file {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

set level [setting LEVEL ""]
if {$level eq ""} { fail "LEVEL is not set" }
set out [setting OUT build/$level]
set check_out [setting CHECK_OUT build/checks/$level]
set netlist [setting NETLIST $out/final.v]
set chain_report [setting SCAN_CHAINS $out/scan_chains.txt]
source flow/$level/config.tcl

# Inputs and tools
set netlists [list $netlist]
set reports [list $chain_report]
if {$level eq "decoder_top"} {
  set tile_views [setting TILE_VIEWS build/decoder_tile]
  set tile_netlist [setting TILE_NETLIST $tile_views/final.v]
  set tile_report [setting TILE_SCAN_CHAINS $tile_views/scan_chains.txt]
  lappend netlists $tile_netlist
  lappend reports $tile_report
}
foreach file [concat $netlists $reports] {
  if {![file exists $file]} { fail "$file does not exist" }
}
foreach tool {verilator make} {
  if {[auto_execok $tool] eq ""} { fail "$tool is not on PATH" }
}
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set, so the kit's cell models cannot be found" }
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set model_files {}
foreach group {AO INVBUF OA SIMPLE} {
  set file [lindex [glob -nocomplain $model_dir/asap7sc7p5t_${group}_RVT_TT_*.v] 0]
  if {$file eq ""} { fail "the kit's $group cell models are missing from $model_dir" }
  lappend model_files $file
}
lappend model_files [file normalize scripts/scan_shift/sequential_cells.v]

# Chain report: "chain position flip-flop", positions counted from scan_in
proc read_chains {file} {
  set chains [dict create]
  foreach line [split [read_file $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} [string trim $line] -> chain position name]} {
      fail "$file: cannot read the line '$line'"
    }
    set expected [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    if {$position != $expected} { fail "$file: chain $chain has position $position where $expected was expected" }
    dict lappend chains $chain [string map {\\ {}} $name]
  }
  if {![dict size $chains]} { fail "$file holds no chain" }
  return $chains
}

# Ports of a module, in declaration order
proc module_ports {text module} {
  set start [string first "module $module " $text]
  if {$start < 0} { set start [string first "module $module\(" $text] }
  if {$start < 0} { fail "no module $module in the netlist" }
  set ports {}
  foreach line [split [string range $text $start [string first endmodule $text $start]] \n] {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      lappend ports [list $name $direction $width]
    } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\\?\S+\s*\()} $line] && [llength $ports]} {
      break
    }
  }
  return $ports
}

file mkdir $check_out
set texts [lmap file $netlists { read_file $file }]
set ports [module_ports [lindex $texts 0] $level]
set scan_width 0
foreach port $ports {
  if {[lindex $port 0] eq $scan_in_port} { set scan_width [lindex $port 2] }
}
if {!$scan_width} { fail "$level has no $scan_in_port port" }

# Every chain with its flip-flops as hierarchical names below the instance.
# In the top, the flip-flops of the first tile alone are probed: every tile is
# the same netlist, and a probe into each of the sixteen makes Verilator take
# many minutes longer. The chains of every tile are still shifted and checked
# at scan_out.
set chains [dict create]
set unprobed {}
dict for {chain flops} [read_chains $chain_report] {
  dict set chains $chain [lmap flop $flops { list $flop "\\$flop " }]
}
if {$level eq "decoder_top"} {
  set tile_chains [read_chains $tile_report]
  set tile_count [regexp -all -line "^\\s*$tile_master\\s" [lindex $texts 0]]
  if {!$tile_count} { fail "the top netlist holds no $tile_master" }
  for {set tile 0} {$tile < $tile_count} {incr tile} {
    set instance [string map {\\ {}} [format $tile_instance $tile]]
    dict for {tile_chain flops} $tile_chains {
      set chain [expr {$tile * [dict size $tile_chains] + $tile_chain}]
      if {[dict exists $chains $chain]} { fail "chain $chain is in both the top's and the tile's report" }
      dict set chains $chain [lmap flop $flops { list "$instance/$flop" "\\$instance .\\$flop " }]
      if {$tile > 0} { lappend unprobed $chain }
    }
  }
}
set missing {}
for {set chain 0} {$chain < $scan_width} {incr chain} {
  if {![dict exists $chains $chain]} { lappend missing $chain }
}
foreach chain $missing { puts "FAIL chain $chain: not in the chain report" }
if {[llength $missing]} { fail "[llength $missing] of $scan_width chains have no report" }
if {[dict size $chains] != $scan_width} { fail "the reports hold [dict size $chains] chains for $scan_width scan inputs" }

# Cell models. The kit ships RVT models only, so the other flavors are
# renamed copies, kept in the work folder.
set masters {}
foreach text $texts {
  foreach {match master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s} $text] {
    lappend masters $master
  }
}
set masters [lsort -unique $masters]
set flavors [lsort -unique [lmap master $masters { lindex [split $master _] end }]]
file mkdir $check_out/cells
set cell_files {}
set modeled {}
foreach file $model_files {
  set text [read_file $file]
  foreach flavor $flavors {
    if {$flavor eq "R"} {
      lappend cell_files $file
      continue
    }
    set copy $check_out/cells/[file rootname [file tail $file]]_$flavor.v
    write_file $copy [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavor]
    lappend cell_files $copy
  }
  foreach {match name} [regexp -all -inline -line {^module\s+(\w+)_ASAP7_75t_R\M} $text] {
    lappend modeled $name
  }
}

# Taps, fill and decap have no function and no model
set stubs ""
foreach master $masters {
  if {[regsub {_ASAP7_75t_(SL|L|R)$} $master {}] in $modeled} continue
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { fail "no model for the cell $master" }
  append stubs "module $master ();\nendmodule\n"
}
write_file $check_out/cells/physical_cells.v $stubs
lappend cell_files $check_out/cells/physical_cells.v

# Chain table for the bench
set host_chains [expr {[info exists scan_host_chain] ? [list $scan_host_chain] : {}}]
set longest 0
dict for {chain flops} $chains { set longest [expr {max($longest, [llength $flops])}] }
set cycles [expr {2 * $longest + 64}]

set svh "localparam int CHAINS = $scan_width;\n"
append svh "localparam int CYCLES = $cycles;\n"
append svh "localparam int LONGEST = $longest;\n"
append svh "localparam int HOST_CHAINS = [llength $host_chains];\n\n"
foreach {function value} {chain_length length chain_inverts inverts chain_on_host_clock host chain_probed probed} {
  append svh "function automatic int ${function}(input int chain);\n  case (chain)\n"
  for {set chain 0} {$chain < $scan_width} {incr chain} {
    set length [llength [dict get $chains $chain]]
    # Each SDFH passes its bit on from QN, so an odd chain inverts
    set entry [dict create length $length inverts [expr {$length % 2}] host [expr {$chain in $host_chains}] \
      probed [expr {$chain ni $unprobed}]]
    append svh "    $chain: return [dict get $entry $value];\n"
  }
  append svh "    default: return 0;\n  endcase\nendfunction\n\n"
}

write_file $check_out/scan_chains.svh $svh

set svh "$level dut (\n"
set connections {}
foreach port $ports {
  lassign $port name direction width
  if {$direction eq "output"} {
    set net [expr {$name eq $scan_out_port ? $scan_out_port : ""}]
  } elseif {$name in {clk reg_clk}} {
    set net $name
  } elseif {$name eq $scan_enable_port} {
    set net "1'b1"
  } elseif {$name eq $scan_in_port} {
    set net $scan_in_port
  } elseif {[string match *_n $name]} {
    set net "{$width{1'b1}}"
  } else {
    set net "{$width{1'b0}}"
  }
  lappend connections "  .$name\($net\)"
}
append svh [join $connections ",\n"] "\n);\n\n"

dict for {chain flops} $chains {
  if {$chain in $unprobed} continue
  set position 0
  foreach flop $flops {
    append svh "assign flop_outputs\[$chain\]\[$position\] = dut.[lindex $flop 1].QN;\n"
    incr position
  }
}
write_file $check_out/scan_instance.svh $svh

# Compile and run
set bench [file normalize scripts/scan_shift/scan_shift_tb.sv]
set compile [list verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module scan_shift_tb --Mdir $check_out/obj -I$check_out $bench {*}$netlists {*}$cell_files]
puts "scan shift: $level, [dict size $chains] chains, longest $longest flip-flops, $cycles edges"
if {[catch {exec {*}$compile > $check_out/compile.log 2>@1}]} {
  puts [exec tail -20 $check_out/compile.log]
  fail "verilator failed, see $check_out/compile.log"
}
catch {exec $check_out/obj/Vscan_shift_tb > $check_out/simulation.log 2>@1}
set log [read_file $check_out/simulation.log]
set passed [regexp -all -line {^PASS chain } $log]
set failed [regexp -all -line {^FAIL chain } $log]
foreach line [split $log \n] {
  if {![regexp {^(PASS|FAIL) chain |^scan shift:} $line]} continue
  if {[regexp {chain (\d+):.*first at position (\d+)} $line -> chain position]} {
    append line ", [lindex [dict get $chains $chain] $position 0]"
  }
  puts $line
}
if {$passed + $failed != $scan_width} {
  puts [exec tail -20 $check_out/simulation.log]
  fail "the simulation reported [expr {$passed + $failed}] of $scan_width chains, see $check_out/simulation.log"
}
if {$failed} { fail "$failed of $scan_width chains failed" }
puts "PASS scan shift: $level, all $scan_width chains"
