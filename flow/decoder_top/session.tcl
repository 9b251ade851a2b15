# decoder_top session helpers: libraries, the tile views and netlist tracing

proc read_top_lefs {} {
  read_kit_lefs
  if {![file exists $::tile_lef]} { error "decoder_top: no tile abstract at $::tile_lef" }
  read_lef $::tile_lef
}

# The SDC drives the inputs with the kit's RVT buffer, which the LVT-only
# flow would not load otherwise. It has no LEF here, so no tool can place it.
proc level_libs {corner} {
  set view [dict get $::tile_libs $corner]
  if {![file exists $view]} { error "decoder_top: no tile timing view at $view" }
  list $view [lsearch -inline -glob [kit_libs $corner RVT] *INVBUF*]
}

source $level_dir/report.tcl
proc report_stage {stage} { report_top_stage $stage }

# Netlist tracing through the top's logic, stopping at flops and tiles

# Instances once each, in the order of their names. An odb handle's text
# holds its address, so a sort of handles orders them differently in each
# session, and a fence's member order then changes the placement.
proc unique_by_name {insts} {
  set named {}
  foreach inst $insts { dict set named [$inst getName] $inst }
  lmap name [lsort [dict keys $named]] { dict get $named $name }
}

proc port_nets {pattern} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getNet
  }
}

# Flip-flops whose data input lies within depth logic levels of the nets
proc registers_after {nets depth} {
  set found {}
  set seen {}
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return [unique_by_name $found]
}

# Flip-flops whose output reaches the nets within depth logic levels
proc registers_before {nets depth} {
  set found {}
  set seen {}
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return [unique_by_name $found]
}

# Combinational cells whose every load lies in the group or in these cells,
# found backwards from the group's data inputs: the logic that serves the
# group alone
proc exclusive_fanin {registers} {
  set inside {}
  foreach inst $registers { dict set inside $inst 1 }
  set frontier $registers
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set candidate [$driver getInst]
          set master [$candidate getMaster]
          if {[dict exists $inside $candidate] || [$master isSequential] || [$master isBlock]} continue
          set served 1
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} { set served 0 }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} { set served 0 }
            }
          }
          if {!$served} continue
          dict set inside $candidate 1
          lappend next $candidate
        }
      }
    }
    set frontier $next
  }
  dict keys $inside
}

# Buffers, inverters and delay cells that repair put between a port and a
# group's registers join that group and move to their register, so the
# legalizer spreads them through the fence. Left where repair put them, the
# hold buffers of the inputs filled the fence's west edge to 80%. A chain is
# followed from each register's data input back to the port, and from its
# output on to the port, through nets with a single load.
proc join_fences {names} {
  set block [ord::get_db_block]
  set joined 0
  foreach name $names {
    set group [$block findGroup $name]
    if {$group eq "NULL"} { error "join_fences: no group $name" }
    foreach register [$group getInsts] {
      if {![[$register getMaster] isSequential]} continue
      foreach iterm [$register getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set mterm [[$iterm getMTerm] getName]
        if {$mterm eq "D"} {
          incr joined [join_chain $group $register $net backward]
        } elseif {[$iterm isOutputSignal]} {
          incr joined [join_chain $group $register $net forward]
        }
      }
    }
  }
  puts "join_fences: $joined buffers joined [join $names {, }]"
}

proc join_chain {group register net direction} {
  lassign [$register getLocation] x y
  set chain {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || [llength $drivers] != 1} { return 0 }
    set inst [[expr {$direction eq "backward" ? [lindex $drivers 0] : [lindex $loads 0]}] getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
    if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne $group} { return 0 }
    lappend chain $inst
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {$direction eq "backward" && [$iterm isInputSignal]} { set next [$iterm getNet] }
      if {$direction eq "forward" && [$iterm isOutputSignal]} { set next [$iterm getNet] }
    }
    set net $next
  }

  # Only a chain that ends at a port joins. A chain that ends at a net with
  # several loads carries the register's wire on through the spine.
  if {$net eq "NULL"} { return 0 }
  set joined 0
  foreach inst $chain {
    if {[$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    $inst setLocation $x $y
    incr joined
  }
  return $joined
}

# Cells that repair put over a tile, where the tile leaves no site, move
# sideways to the nearest channel of the tile's row at their own height, and
# join that channel's fence if it has one. Left to the legalizer, a slew
# buffer of the transit bus over a north-row tile went 31 um north to the
# die's edge, since the channels' fences keep other cells out, and its bit
# missed setup by 11.9 ps over the detour. A cell within edge_depth of a
# tile's edge serves a pin there and stays for the legalizer, which puts it
# in the spine beside the pin: a first version moved those too, up to
# 40 um along the spine's edge into a channel.
proc join_channels {{edge_depth 2.0}} {
  set block [ord::get_db_block]
  set inset [expr {round($edge_depth * [$block getDbUnitsPerMicron])}]
  set tile_halo [expr {round($::tile_halo * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set tiles [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getBBox }]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] { lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  set moved 0
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    set over 0
    set row {}
    foreach box $tiles {
      if {$cy >= [$box yMin] + $inset && $cy <= [$box yMax] - $inset} {
        lappend row [list [expr {[$box xMin] - $tile_halo}] [expr {[$box xMax] + $tile_halo}]]
        if {$cx >= [$box xMin] + $inset && $cx <= [$box xMax] - $inset} { set over 1 }
      }
    }
    if {!$over} continue

    # Gaps of the row between its tiles and at its ends, the nearest first
    set edge [$core xMin]
    set best {}
    foreach span [lsort -integer -index 0 $row] {
      lassign $span west east
      if {$west > $edge} { lappend best [list $edge $west] }
      set edge [expr {max($edge, $east)}]
    }
    if {[$core xMax] > $edge} { lappend best [list $edge [$core xMax]] }
    set gap {}
    set distance {}
    foreach candidate $best {
      lassign $candidate west east
      set d [expr {$cx < $west ? $west - $cx : ($cx > $east ? $cx - $east : 0)}]
      if {$distance eq "" || $d < $distance} { set distance $d; set gap $candidate }
    }
    if {$gap eq ""} { error "join_channels: no channel beside [$inst getName]" }
    lassign $gap west east
    set x [expr {($west + $east) / 2 - [$master getWidth] / 2}]
    $inst setLocation $x $y
    incr moved
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $cy >= $y0 && $cy <= $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_channels: $moved cells moved off the tiles, $joined of them into a channel's fence"
}

# The transit bus in its pins' track order
# Left to the placer, the transit stages' registers and the repeaters drew
# together toward the middle of their channels, up to 40 um from their
# bit's pins, and the bus crossed the north row's tiles on the diagonal:
# global route then spent half an hour removing the overflow over tile 4.
# Each repeater and stage register goes to the row of its bit's pins, at
# its channel's centre, and the legalizer moves it only off its neighbours.
proc transit_bit {inst} {
  if {[regexp {^transit_repeater_[0-9]+_(.*)$} [$inst getName] -> bit]} { return $bit }
  if {![[$inst getMaster] isSequential]} { return "" }
  set net [[$inst findITerm D] getNet]
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[regexp {^transit_repeater_[0-9]+_(.*)$} [$driver getName] -> bit]} { return $bit }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet]; break }
    }
    set net $next
  }
  return ""
}

proc place_transit {} {
  set block [ord::get_db_block]
  set heights {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^tx_in_(.*)$} [$bterm getName] -> bit]} continue
    set box [$bterm getBBox]
    dict set heights [regsub -all {[][]} $bit _] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set row_base [[$row getBBox] yMin]
  set orients {}
  foreach row [$block getRows] { dict set orients [[$row getBBox] yMin] [$row getOrient] }

  set placed 0
  set missed 0
  foreach group [$block getGroups] {
    if {![regexp {^transit_} [$group getName]]} continue
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set rows {}
    foreach inst [$group getInsts] {
      set bit [transit_bit $inst]
      if {$bit eq ""} {
        if {[[$inst getMaster] isSequential] || [regexp {^transit_repeater_} [$inst getName]]} { incr missed }
        continue
      }
      set y [dict get $heights $bit]
      set index [expr {int(floor(double($y - $row_base) / $row_height))}]
      dict lappend rows $index $inst
    }
    dict for {index members} $rows {
      set width 0
      foreach inst $members { incr width [[$inst getMaster] getWidth] }
      set x [expr {$centre - $width / 2}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      set y [expr {$row_base + $index * $row_height}]
      foreach inst $members {
        if {[dict exists $orients $y]} { $inst setOrient [dict get $orients $y] }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        incr placed
      }
    }
  }
  puts "place_transit: $placed transit registers and repeaters in their bits' rows, $missed without a bit"
  if {$missed} { error "place_transit: $missed transit registers or repeaters have no bit" }
}

# Buffers and inverters that repair put on a net inside a fence, driven from
# the fence and loading only its cells, join the fence where repair put
# them. Left out, the legalizer moved them outside the exclusive fence: at
# global route the counters lost 46 ps between repair and the routed
# estimate, over fan-out buffers pushed to the counter fence's edges.
proc join_groups {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      set input "NULL"
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      }
      if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
      set group ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set group [[$iterm getInst] getGroup] }
      }
      if {$group eq "" || $group eq "NULL" || [[$group getRegion] getRegionType] ne "EXCLUSIVE"} continue
      set inside 1
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] ne $group} { set inside 0; break }
      }
      if {!$inside} continue
      $group addInst $inst
      incr joined
      set changed 1
    }
  }
  puts "join_groups: $joined buffers inside their fence joined it"
}
