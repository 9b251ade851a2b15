# decoder_top transit repeaters: one buffer a bus bit in each north-row channel that the bus crosses
#
# Left to the resizer, the repeaters of the transit bus were put over the
# tiles and legalized into channels up to 40 um away, which left 31 pins
# over the slew limit and tx_out_* 76 ps short at global route. We place
# them ourselves. Channel c lies between north columns c and c + 1, and the
# bus runs from the east pins through stage A and stage B to the west pins.
# Each segment gets a buffer in every channel that it crosses, at the height
# of its bit's pins, and the buffers of a channel share a fence that other
# cells may enter.

proc channel_box {column} {
  global block dbu tile_instance tile_halo
  set west [[$block findInst [format $tile_instance $column]] getBBox]
  set east [[$block findInst [format $tile_instance [expr {$column + 1}]]] getBBox]
  list [expr {double([$west xMax]) / $dbu + $tile_halo}] [expr {double([$west yMin]) / $dbu}] \
    [expr {double([$east xMin]) / $dbu - $tile_halo}] [expr {double([$west yMax]) / $dbu}]
}

# A buffer between the net and every load, port included, at a point in
# dbu. It stays unplaced, like the netlist's cells, until global placement.
proc repeat_loads {net name point} {
  global block transit_repeater_cell
  set master [[ord::get_db] findMaster $transit_repeater_cell]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  set port_name ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    $bterm disconnect
    $bterm connect $output
    set port_name [$net getName]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  # The port's net keeps the port's name. A netlist names a net after its
  # port, so the net left behind under that name would be joined to the
  # port again: the written netlist had 257 loops through the west
  # segment's repeaters and two drivers on each tx_out bit.
  if {$port_name ne ""} {
    $net rename ${name}_in
    $output rename $port_name
  }
  lassign $point x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  return $buffer
}

# Channels of each segment, the one nearest its loads first
set channels {east {} middle {} west {}}
for {set column 0} {$column < $tile_columns - 1} {incr column} {
  if {$column > $transit_channel_a} { dict lappend channels east $column }
  if {$column > $transit_channel_b && $column < $transit_channel_a} { dict lappend channels middle $column }
  if {$column < $transit_channel_b} { dict lappend channels west $column }
}
set repeaters {}

foreach bterm [$block getBTerms] {
  if {![regexp {^tx_in_(.*)$} [$bterm getName] -> bit]} continue
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nets of the three segments: the pin's, stage A's output, the tx_out pin's
  set east [$bterm getNet]
  set stage_a {}
  foreach iterm [$east getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set stage_a [$iterm getInst] }
  }
  if {$stage_a eq ""} { error "transit: tx_in_$bit drives no stage A register" }
  # Stage A's scan flop has only QN, and the inverter after it sits in
  # stage A's fence. The middle segment starts at that inverter's output:
  # begun at QN, it ran to channel 3's repeater and back to the inverter,
  # and crossed tile 4 three times (GRT overflow of 34,440 on M6 there).
  set middle [[$stage_a findITerm QN] getNet]
  while {1} {
    set loads [lmap iterm [$middle getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[$inst getGroup] ne [$stage_a getGroup] || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} break
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set middle [$iterm getNet] } }
  }
  set west [[$block findBTerm tx_out_$bit] getNet]

  foreach segment {east middle west} net [list $east $middle $west] {
    foreach column [dict get $channels $segment] {
      lassign [channel_box $column] x0 y0 x1 y1
      set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
      set name [regsub -all {[][]} "transit_repeater_${column}_$bit" _]
      dict lappend repeaters $column [repeat_loads $net $name [list $x $y]]
    }
  }
}

dict for {column members} $repeaters {
  lassign [channel_box $column] x0 y0 x1 y1
  set region [odb::dbRegion_create $block transit_channel_$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region transit_channel_$column]
  foreach inst $members { $group addInst $inst }
  puts [format "region transit_channel_%d %4d repeaters in %6.1f %6.1f %6.1f %6.1f" $column [llength $members] $x0 $y0 $x1 $y1]
}
