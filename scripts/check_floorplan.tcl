# Holds a placed or routed database to its level's floorplan and scan targets
#
#   LEVEL=decoder_tile openroad -exit -no_init scripts/check_floorplan.tcl
#
# DB (default build/LEVEL/4_place.odb) and EXPECT (default
# flow/LEVEL/expect.tcl) may be given in the environment. STAGE=floorplan
# holds build/LEVEL/2_floorplan.odb to the items that the floorplan fixes.

set level $::env(LEVEL)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/$level"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ni {floorplan place}} { error "check_floorplan: STAGE is floorplan or place, not $stage" }
set default_database [dict get {floorplan 2_floorplan.odb place 4_place.odb} $stage]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/$default_database"}]
set expect_file [expr {[info exists ::env(EXPECT)] ? $::env(EXPECT) : "flow/$level/expect.tcl"}]
source flow/$level/config.tcl
source $expect_file

set failures 0
proc verdict {ok name detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# Items that only a placed database has
proc placed_item {name} {
  if {$::stage eq "place"} { return 1 }
  puts [format "%-4s %-28s %s" -- $name "not judged at the floorplan"]
  return 0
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
if {[placed_item placed]} {
  verdict [expr {$unplaced == 0}] placed "$unplaced unplaced instances"
}
if {[placed_item utilization]} {
  set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
  lassign $expect_utilization low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.3f, expected %.2f to %.2f" $utilization $low $high]
}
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

proc overlaps {bounds box} {
  lassign $bounds x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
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

# Tiles of a level that places them
if {[info exists expect_tile_master]} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $expect_tile_master} { lappend tiles $inst }
  }
  set missing {}
  set loose {}
  for {set stream 0} {$stream < $expect_tile_count} {incr stream} {
    set inst [$block findInst [format $tile_instance $stream]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $expect_tile_master} {
      lappend missing $stream
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend loose "$stream [$inst getPlacementStatus]"
    }
  }
  verdict [expr {[llength $tiles] == $expect_tile_count && ![llength $missing] && ![llength $loose]}] tiles \
    "[llength $tiles] of $expect_tile_master, expected $expect_tile_count fixed; missing {$missing}, not fixed {$loose}"
  if {[llength $missing]} {
    verdict 0 "tile rows" "not judged with tiles missing"
  } else {
    # Rows and orientation: stream s in column s mod tile_columns, north row first
    set north_y {}
    set south_y {}
    set column_x {}
    set misplaced {}
    for {set stream 0} {$stream < $expect_tile_count} {incr stream} {
      set inst [$block findInst [format $tile_instance $stream]]
      set box [$inst getBBox]
      set row [expr {$stream < $tile_columns ? "north" : "south"}]
      set column [expr {$stream % $tile_columns}]
      lappend ${row}_y [$box yMin]
      lappend column_x [list $column [$box xMin] $stream]
      set orient [$inst getOrient]
      if {$orient ne [dict get $expect_tile_orientation $row]} { lappend misplaced "stream $stream $orient" }
    }
    set north_y [lsort -unique -integer $north_y]
    set south_y [lsort -unique -integer $south_y]
    if {[llength $north_y] != 1 || [llength $south_y] != 1 || $north_y <= $south_y} {
      lappend misplaced "row bottoms north {$north_y} south {$south_y}"
    }
    set previous ""
    for {set column 0} {$column < $tile_columns} {incr column} {
      set entries [lsearch -all -inline -integer -index 0 $column_x $column]
      set xs [lsort -unique -integer [lmap entry $entries { lindex $entry 1 }]]
      if {[llength $xs] != 1} {
        lappend misplaced "column $column at x {$xs} for streams {[lmap entry $entries { lindex $entry 2 }]}"
      }
      if {$previous ne "" && [lindex $xs 0] <= $previous} { lappend misplaced "column $column not east of column [expr {$column - 1}]" }
      set previous [lindex $xs end]
    }
    verdict [expr {![llength $misplaced]}] "tile rows" \
      "two rows of $tile_columns, north [dict get $expect_tile_orientation north] and south [dict get $expect_tile_orientation south]; off target {[lrange $misplaced 0 5]}"

    # Channels, spine and margins in um
    set tile [[$block findInst [format $tile_instance 0]] getMaster]
    set height [$tile getHeight]
    set width [$tile getWidth]
    set channels {}
    foreach row {north south} first [list 0 $tile_columns] {
      for {set column 1} {$column < $tile_columns} {incr column} {
        set west [[[$block findInst [format $tile_instance [expr {$first + $column - 1}]]] getBBox] xMax]
        set east [[[$block findInst [format $tile_instance [expr {$first + $column}]]] getBBox] xMin]
        lappend channels [expr {double($east - $west) / $dbu}]
      }
    }
    set narrow [lindex [lsort -real $channels] 0]
    set wide [lindex [lsort -real $channels] end]
    verdict [expr {$narrow >= $channel_width - 1e-6 && $wide <= $expect_channel_max + 1e-6}] channels \
      [format "%.3f to %.3f um, expected %.1f to %.1f" $narrow $wide $channel_width $expect_channel_max]
    set spine [expr {double($north_y - ($south_y + $height)) / $dbu}]
    verdict [expr {$spine >= $expect_spine_min - 1e-6}] spine [format "%.3f um between the rows, at least %.1f" $spine $expect_spine_min]
    set west_margin [expr {double([lindex [lsort -integer -index 1 $column_x] 0 1] - [$die xMin]) / $dbu}]
    set east_margin [expr {double([$die xMax] - [lindex [lsort -integer -index 1 $column_x] end 1] - $width) / $dbu}]
    set south_margin [expr {double($south_y - [$die yMin]) / $dbu}]
    set north_margin [expr {double([$die yMax] - $north_y - $height) / $dbu}]
    set margin_x [expr {[info exists edge_margin_x] ? $edge_margin_x : $edge_margin}]
    set ok [expr {min($west_margin, $east_margin) >= $margin_x - 1e-6 && min($south_margin, $north_margin) >= $edge_margin - 1e-6}]
    verdict $ok "tile margins" [format "west %.3f east %.3f um, at least %.1f; south %.3f north %.3f um, at least %.1f" \
      $west_margin $east_margin $margin_x $south_margin $north_margin $edge_margin]

    # Tile pins on the level's tracks, rows in phase with the level's row pairs
    set off_track {}
    set off_row {}
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst $tiles {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
          lassign $shape layer box
          set grid [$block findTrackGrid $layer]
          if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            lassign [$grid getGridPatternX 0] origin count step
          } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign [$grid getGridPatternY 0] origin count step
          }
          if {($centre - $origin) % $step} { lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
      }
      if {([[$inst getBBox] yMin] - [$core yMin]) % (2 * $row_height)} { lappend off_row [$inst getName] }
    }
    verdict [expr {![llength $off_track]}] "tile pins on tracks" "[llength $off_track] off the level's tracks [lrange $off_track 0 3]"
    verdict [expr {![llength $off_row]}] "tile row phase" "[llength $off_row] tiles off a row pair [lrange $off_row 0 3]"

    # Keep-outs: no row and no placed cell in a tile's halo
    set halo [expr {round($expect_tile_halo * $dbu)}]
    set intruders {}
    foreach inst $tiles {
      set box [$inst getBBox]
      set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      foreach row [$block getRows] {
        if {[overlaps $keep_out [$row getBBox]]} { lappend intruders "[$row getName] at [$inst getName]" }
      }
      foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        if {[overlaps $keep_out [$other getBBox]]} { lappend intruders "[$other getName] at [$inst getName]" }
      }
    }
    verdict [expr {![llength $intruders]}] "tile keep-outs" \
      [format "%d rows or cells within %.1f um of a tile %s" [llength $intruders] $expect_tile_halo [lrange $intruders 0 3]]
  }

  # The tiles stop below the layer that carries the transit bus over them
  set tile_layers {}
  set master [[ord::get_db] findMaster $expect_tile_master]
  foreach obstruction [$master getObstructions] { lappend tile_layers [$obstruction getTechLayer] }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] { lappend tile_layers [$shape getTechLayer] }
    }
  }
  set tile_top 0
  foreach layer $tile_layers {
    if {[$layer getType] eq "ROUTING"} { set tile_top [expr {max($tile_top, [$layer getRoutingLevel])}] }
  }
  set transit_level [[[ord::get_db_tech] findLayer $pin_layer_transit] getRoutingLevel]
  verdict [expr {$tile_top > 0 && $tile_top < $transit_level}] "tile layers" \
    "tile reaches routing level $tile_top, transit on $pin_layer_transit (level $transit_level)"
}

# Supply pins
if {[placed_item "supply pins"]} {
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

# Scan chains, traced from scan_in[i] through buffers to scan_out[i], and
# across a hardened block from its scan_in[k] to its scan_out[k]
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
      } elseif {[[$inst getMaster] isBlock] && [regexp "^${::scan_in_port}\\\[(\\d+)\\\]$" $pin -> bit]} {
        lappend found [list block $inst $bit]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
        }
      }
    }
  }
  return $found
}

if {[placed_item "scan chains"]} {
  set chains 0
  set longest 0
  set broken {}
  set through_blocks 0
  foreach bterm [$block getBTerms] {
    if {![regexp "^${scan_in_port}\\\[(\\d+)\\\]$" [$bterm getName] -> chain]} continue
    incr chains
    set net [$bterm getNet]
    set length 0
    set crossed {}
    set end ""
    while {$net ne "NULL" && $length <= 100000} {
      set found [scan_loads $net]
      set loads [lsearch -all -inline -index 0 $found flop]
      set blocks [lsearch -all -inline -index 0 $found block]
      set ports [lsearch -all -inline -index 0 $found port]
      if {[llength $loads] + [llength $blocks] > 1} {
        set end "branch"
        break
      } elseif {[llength $loads]} {
        incr length
        set net [[[lindex $loads 0 1] findITerm QN] getNet]
      } elseif {[llength $blocks]} {
        lassign [lindex $blocks 0] kind inst bit
        lappend crossed [$inst getName]
        set net [[$inst findITerm "$scan_out_port\[$bit\]"] getNet]
      } else {
        set end [lindex $ports 0 1]
        break
      }
    }
    if {$end ne "$scan_out_port\[$chain\]"} { lappend broken "chain $chain ends at '$end' after $length flops" }
    if {[llength $crossed]} { incr through_blocks }
    set longest [expr {max($longest, $length)}]
    puts "     chain $chain: $length flip-flops[expr {[llength $crossed] ? " and [join $crossed {, }]" : ""}] to $end"
  }
  verdict [expr {$chains == $expect_chains && ![llength $broken]}] "scan chains" "$chains chains, expected $expect_chains $broken"
  if {[info exists expect_tile_chains]} {
    verdict [expr {$through_blocks == $expect_tile_chains}] "scan through tiles" "$through_blocks chains, expected $expect_tile_chains"
  }
  verdict [expr {$longest > 0 && $longest <= $expect_chain_max}] "scan chain length" "longest $longest, at most $expect_chain_max"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
