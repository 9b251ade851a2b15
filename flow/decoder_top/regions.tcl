# decoder_top placement regions: fences for the spine's registers, found by their place in the data flow
#
# Each fence holds one group of registers with the gates on their pins and
# is sized from the group's area. The logic between groups and the
# repeaters on the long spine wires stay outside.

set assigned {}
set dbu [$block getDbUnitsPerMicron]

proc tile_pins {stream pattern} {
  set tile [[ord::get_db_block] findInst [format $::tile_instance $stream]]
  lmap iterm [$tile getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set iterm
  }
}

proc named_registers {pattern} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set inst
  }
}

# Registers with the gate that feeds each of them alone, and the inverters
# and buffers that only they drive. The gate in front of an output port
# register, for example, zeroes idle words, so it belongs at the port.
proc with_neighbours {registers} {
  set members $registers
  foreach register $registers {
    foreach iterm [$register getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $register || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        if {[$iterm isInputSignal] || [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} { lappend members $inst }
      }
    }
  }
  return [unique_by_name $members]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

# A fence around the group, of the given box. Each cell joins one region, so
# a cell that two queries find stays with the first.
proc fence {name x0 y0 x1 y1 members} {
  global assigned dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $members {
    if {[dict exists $assigned $inst]} continue
    dict set assigned $inst $name
    $group addInst $inst
    incr count
  }
  set fill [expr {[cell_area $members] / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "region %-18s %4d cells in %6.1f %6.1f %6.1f %6.1f, %3.0f%% full" $name $count $x0 $y0 $x1 $y1 [expr {100 * $fill}]]
  if {!$count} { error "regions: $name holds no cell" }
}

# The free side of a group's box at the region density, in whole rows or sites
proc span {members across grid {density ""}} {
  if {$density eq ""} { set density $::region_density }
  set length [expr {[cell_area $members] / $density / $across}]
  expr {ceil($length / $grid) * $grid}
}

set middle_bottom [expr {$spine_bottom + $column_band}]
set middle_top [expr {$spine_top - $column_band}]
set centre [expr {$die_width / 2}]

# Each stream's copy of THRESHOLD, for its erasure compare
set threshold_copies {}
foreach inst [named_registers *threshold_copy*] {
  if {![regexp {stream\\?\[([0-9]+)\\?\]} [$inst getName] -> stream]} { error "regions: [$inst getName] names no stream" }
  dict lappend threshold_copies $stream $inst
}

# Column registers beside each tile's pins
# The input registers sit under the span of the tile's input pins and the
# output registers, with the erasure compare and the THRESHOLD copy, under
# its outputs, in bands against the tile's halo.
for {set stream 0} {$stream < 2 * $tile_columns} {incr stream} {
  set outputs [registers_after [lmap pin [tile_pins $stream out_*] { $pin getNet }] 6]
  foreach {side pins registers} [list \
      in [tile_pins $stream in_symbols*] [registers_before [lmap pin [tile_pins $stream in_symbols*] { $pin getNet }] 2] \
      out [tile_pins $stream out_*] [concat $outputs [dict get $threshold_copies $stream]]] {
    set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
    set x0 [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
    set members [with_neighbours $registers]
    set height [expr {max([span $members [expr {$x1 - $x0}] 0.27], 4 * 0.27)}]
    if {$stream < $tile_columns} {
      set y1 [expr {$spine_top - $tile_halo}]
      set y0 [expr {$y1 - $height}]
    } else {
      set y0 [expr {$spine_bottom + $tile_halo}]
      set y1 [expr {$y0 + $height}]
    }
    fence column_${side}_$stream $x0 $y0 $x1 $y1 $members
  }
}

# Port registers at the ends of the spine
# Repair later adds a port buffer and a hold buffer or two to each input, and
# join_fences puts them in this fence, so it is filled thinly.
set members [with_neighbours [registers_after [port_nets in_*] 2]]
set x1 [expr {$core_x + [span $members [expr {$middle_top - $middle_bottom}] 0.216 $port_density]}]
fence input_port $core_x $middle_bottom $x1 $middle_top $members

set members [with_neighbours [registers_before [port_nets out_*] 2]]
set x1 [expr {$die_width - $core_x}]
set x0 [expr {$x1 - [span $members [expr {$middle_top - $middle_bottom}] 0.216 $port_density]}]
fence output_port $x0 $middle_bottom $x1 $middle_top $members

# Erasure counters in the east half, midway between the register port and
# the output port, because they close a cycle with each: the served request
# from the one and the erasure flags from the other. The fence holds their
# adders too. With the registers alone in it, the adders were packed against
# its sides at twice its density.
set members [exclusive_fanin [with_neighbours [named_registers counters.*]]]
set width [span $members [expr {$middle_top - $middle_bottom}] 0.216 $counter_density]
set x [expr {$die_width * $counter_position}]
fence erasure_counters [expr {$x - $width / 2}] $middle_bottom [expr {$x + $width / 2}] $middle_top $members

# Register port at the centre, under its north-edge pins, with the core's
# reset synchronizer. Left free, that went to the rst_n pin on the north
# edge, 80 um from the nearest clock leaf.
set members [with_neighbours [concat [named_registers registers.*] [registers_before [port_nets csr_*] 2] \
  [named_registers core_reset_synchronizer.*]]]
set width [span $members $register_port_band 0.216]
fence register_port [expr {$centre - $width / 2}] [expr {$middle_top - $register_port_band}] \
  [expr {$centre + $width / 2}] $middle_top $members

# Transit stages in the north row's channels near two thirds and one third
# of the width. The bus then runs on M6 over the north row, which the tiles
# leave free, from the east pins through both stages to the west pins, in
# the pins' track order, and stays out of the spine.
foreach {name channel registers} [list \
    transit_a $transit_channel_a [registers_after [port_nets tx_in_*] 1] \
    transit_b $transit_channel_b [registers_before [port_nets tx_out_*] 1]] {
  set west [[$block findInst [format $tile_instance $channel]] getBBox]
  set east [[$block findInst [format $tile_instance [expr {$channel + 1}]]] getBBox]
  fence $name [expr {double([$west xMax]) / $dbu + $tile_halo}] [expr {double([$west yMin]) / $dbu}] \
    [expr {double([$east xMin]) / $dbu - $tile_halo}] [expr {double([$west yMax]) / $dbu}] [with_neighbours $registers]
}
