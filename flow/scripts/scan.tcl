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
