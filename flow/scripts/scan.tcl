# Scan insertion by database edits
#
# scan_replace swaps every DFFHQN flip-flop for the SDFH scan flop of the same
# drive and ties its SE to the scan enable port. Both cells have only QN, so
# the function is unchanged. scan_stitch runs once the cells have locations:
# it orders the flops along a serpentine through bands of rows, cuts the order
# into chains of nearly equal length, and wires scan_in[i] to the first SI,
# each QN to the next SI, and the last QN to scan_out[i] in place of the
# RTL's tie-low. Every stage inverts, so a pattern comes out of a chain
# inverted once per flop. The order is written to scan_chains.txt.

proc scan_replace {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    dict set nets SE $enable
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    incr count
  }
  puts "scan: replaced $count flip-flops"
  if {!$count} { error "scan: no DFFHQN flip-flop found" }
}

proc scan_stitch {chains band file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match $::scan_flop_prefix* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list [expr {int($y / $band)}] $x [$inst getName] $inst]
  }

  # Serpentine through bands of rows
  set ordered {}
  set direction -increasing
  foreach row [lsort -integer -unique [lmap flop $flops { lindex $flop 0 }]] {
    set members [lsearch -all -inline -index 0 -integer $flops $row]
    lappend ordered {*}[lsort -integer -index 1 $direction [lsort -index 2 $members]]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }

  set total [llength $ordered]
  set handle [open $file w]
  puts $handle "# chain position flip-flop"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set net [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
    set position 0
    foreach flop [lrange $ordered $first $last] {
      set inst [lindex $flop 3]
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

    # The last QN drives the scan output in place of its tie cell
    set port [$block findBTerm "$::scan_out_port\[$chain\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {![string match TIE* [[$inst getMaster] getName]]} {
        error "scan: $::scan_out_port\[$chain\] is driven by [$inst getName], not by a tie cell"
      }
      odb::dbInst_destroy $inst
    }
    $port connect $net
    odb::dbNet_destroy $tied
    puts "scan: chain $chain has [expr {$last - $first + 1}] flip-flops"
  }
  close $handle
}

# Scan enable tree
#
# Left to repair_design, the scan enable became a chain of buffers, each
# driving the next and twenty-odd flops over boxes up to 60 um, and its
# extracted slew broke the limit at the far end. We plan it instead: the
# loads are split by recursive bisection into compact groups of at most
# max_loads, each group gets a buffer at its centre, and the buffers are
# grouped the same way until the port drives at most max_loads of them.
# cells names the buffer of each level, leaves first.

proc split_loads {loads max_loads} {
  if {[llength $loads] <= $max_loads} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [split_loads [lrange $sorted $half end] $max_loads]
}

proc scan_enable_tree {cells max_loads} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $::scan_enable_port] getNet]
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $max_loads} break

    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "scan: no master $cell for the scan enable tree" }
    set groups [split_loads $loads $max_loads]
    set index 0
    foreach group $groups {
      set name scan_enable_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_out]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      set count [llength $group]
      $buffer setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
        [expr {$sum_y / $count - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "scan: scan enable tree level $level has $index $cell buffers"
    incr level
  }
}
