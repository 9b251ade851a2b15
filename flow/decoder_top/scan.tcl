# decoder_top scan: the top's own chains, core flops on chains 32 to 34 and reg_clk flops on chain 35
#
# The tiles' chains are wired to scan_in and scan_out in the RTL. Here every
# DFFHQN becomes the SDFH scan flop of the same drive, except the
# synchronizers, which must stay plain. Both cells have only QN, so each
# stage inverts and the function is unchanged.

# First stages by their RTL name, second stages as the flops that they feed
proc synchronizer_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match *synchronizer.first_stage* [$inst getName]]} continue
    lappend flops $inst
    lappend flops {*}[registers_after [list [[$inst findITerm QN] getNet]] 3]
  }
  return [unique_by_name $flops]
}

proc scan_replace_top {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set excluded [lmap inst [synchronizer_flops] { $inst getName }]
  if {[llength $excluded] < 4} { error "scan: found only the synchronizer flops $excluded" }
  puts "scan: synchronizer flops left plain: [lsort $excluded]"

  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    if {$name in $excluded} continue
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    dict set nets SE $enable
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    incr count
  }
  puts "scan: replaced $count flip-flops"
  if {!$count} { error "scan: no DFFHQN flip-flop found" }
}

# One chain from scan_in[chain] through the flops to scan_out[chain]. The
# RTL ties the top's own scan outputs low, and the tie cell is removed.
proc stitch_chain {chain flops handle} {
  set block [ord::get_db_block]
  set port [$block findBTerm "$::scan_in_port\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::scan_in_port\[$chain\]"]
    $port connect $net
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    puts $handle "$chain $position [$inst getName]"
    incr position
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
  }

  set port [$block findBTerm "$::scan_out_port\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan: $::scan_out_port\[$chain\] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $net
  puts "scan: chain $chain has [llength $flops] flip-flops"
}

# The spine is long and low, so the order runs in vertical bands from west to
# east, up one band and down the next, and the core chains cut it in thirds.
proc scan_stitch_top {band file} {
  set block [ord::get_db_block]
  set host_clock [[$block findBTerm reg_clk] getNet]
  set core {}
  set host {}
  foreach inst [$block getInsts] {
    if {![string match $::scan_flop_prefix* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list [expr {int($x / $band)}] $y [$inst getName] $inst]
    if {[[$inst findITerm CLK] getNet] eq $host_clock} {
      lappend host $entry
    } else {
      lappend core $entry
    }
  }

  set handle [open $file w]
  puts $handle "# chain position flip-flop"
  set ordered [serpentine $core]
  set total [llength $ordered]
  set chains [llength $::scan_core_chains]
  foreach chain $::scan_core_chains index [lsearch -all $::scan_core_chains *] {
    set first [expr {$index * $total / $chains}]
    set last [expr {($index + 1) * $total / $chains - 1}]
    stitch_chain $chain [lrange $ordered $first $last] $handle
  }
  stitch_chain $::scan_host_chain [serpentine $host] $handle
  close $handle
}

proc serpentine {entries} {
  set ordered {}
  set direction -increasing
  foreach band [lsort -integer -unique [lmap entry $entries { lindex $entry 0 }]] {
    set members [lsearch -all -inline -index 0 -integer $entries $band]
    foreach entry [lsort -real -index 1 $direction [lsort -index 2 $members]] {
      lappend ordered [lindex $entry 3]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}
