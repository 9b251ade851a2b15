# Holds a placed or routed database to its level's floorplan and scan targets
#
#   LEVEL=decoder_tile openroad -exit -no_init scripts/check_floorplan.tcl
#
# DB (default build/LEVEL/4_place.odb) and EXPECT (default
# flow/LEVEL/expect.tcl) may be given in the environment.

set level $::env(LEVEL)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/$level"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/4_place.odb"}]
set expect_file [expr {[info exists ::env(EXPECT)] ? $::env(EXPECT) : "flow/$level/expect.tcl"}]
source flow/$level/config.tcl
source $expect_file

set failures 0
proc verdict {ok name detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

if {![file exists $database]} {
  verdict 0 database "$database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]

# Placement and utilization
set unplaced 0
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
verdict [expr {$unplaced == 0}] placed "$unplaced unplaced instances"
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
lassign $expect_utilization low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.3f, expected %.2f to %.2f" $utilization $low $high]
set share [expr {$cells ? double($slvt) / $cells : 0}]
verdict [expr {$share <= $expect_slvt_max}] slvt_share \
  [format "%d of %d cells (%.1f%%), at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $expect_slvt_max}]]

# Signal pins
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  return $boxes
}

proc edge_of {box} {
  global die dbu
  set edges {}
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  return $edges
}

set middle [expr {[$die xMin] + [$die dx] / 2.0}]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set group ""
  foreach entry $expect_pins {
    if {[string match [lindex $entry 0] $name]} { set group $entry; break }
  }
  if {$group eq ""} {
    lappend misplaced "$name (no group)"
    continue
  }
  lassign $group pattern edge side layer
  set boxes [pin_box $bterm]
  if {![llength $boxes]} {
    lappend misplaced "$name (no shape)"
    continue
  }
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set found_side [expr {abs($x - $middle) <= 1.0 * $dbu ? "middle" : ($x < $middle ? "west" : "east")}]
    set found_layer [[$box getTechLayer] getName]
    if {$edge ni [edge_of $box] || $found_side ne $side || $found_layer ne $layer} {
      lappend misplaced "$name ([edge_of $box] $found_side $found_layer)"
    }
  }
}
verdict [expr {![llength $misplaced]}] pins "$signal_pins signal pins, [llength $misplaced] off target [lrange $misplaced 0 5]"

foreach bus $expect_bus_order {
  set positions {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      set box [lindex [pin_box $bterm] 0]
      lappend positions [list $index [expr {[$box xMin] + [$box xMax]}]]
    }
  }
  set sorted [lsort -integer -index 0 $positions]
  set ordered [expr {[llength $sorted] > 1}]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    if {[lindex $sorted $i 1] <= [lindex $sorted [expr {$i - 1}] 1]} { set ordered 0 }
  }
  verdict $ordered "order $bus" "[llength $sorted] bits west to east"
}

# Supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach box [pin_box $bterm] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq [list $expect_supply_pin_layer]}] "supply pins $net_name" "on {$layers}, expected $expect_supply_pin_layer"
}

# Routing layers
set top_layer [lindex [split $signal_layers -] end]
verdict [expr {$top_layer eq $expect_top_signal_layer}] "signal layers" "flow routes $signal_layers, top expected $expect_top_signal_layer"
set tech [ord::get_db_tech]
set limit [[$tech findLayer $expect_top_signal_layer] getRoutingLevel]
set above 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { incr above; break }
  }
}
verdict [expr {$above == 0}] "wires above $expect_top_signal_layer" "$above of $routed routed nets"

# Scan chains, traced from scan_in[i] through buffers to scan_out[i]
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
        }
      }
    }
  }
  return $found
}

set chains 0
set longest 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp "^${scan_in_port}\\\[(\\d+)\\\]$" [$bterm getName] -> chain]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= 100000} {
    set found [scan_loads $net]
    set loads [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $loads] == 1} {
      incr length
      set net [[[lindex $loads 0 1] findITerm QN] getNet]
    } else {
      set end [lindex $ports 0 1]
      if {[llength $loads] > 1} { set end "branch" }
      break
    }
  }
  if {$end ne "$scan_out_port\[$chain\]"} { lappend broken "chain $chain ends at '$end' after $length flops" }
  set longest [expr {max($longest, $length)}]
  puts "     chain $chain: $length flip-flops to $end"
}
verdict [expr {$chains == $expect_chains && ![llength $broken]}] "scan chains" "$chains chains, expected $expect_chains $broken"
verdict [expr {$longest > 0 && $longest <= $expect_chain_max}] "scan chain length" "longest $longest, at most $expect_chain_max"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
