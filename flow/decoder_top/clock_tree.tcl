# decoder_top clock structure: the clk trunk from the north edge to the columns, a tree per column tap
#
# clk enters at the centre of the north edge and drops down the channel
# between columns 3 and 4 to the middle of the spine. From there a balanced
# binary trunk runs west and east, halving at each level. Its last level
# feeds each column's two tiles directly and one tap buffer in the spine at
# the column's centre, which drives every clk register of the top that lies
# nearest to it through a tree of its own. The tiles hang on the trunk
# because their own insertion delay is longer than a tap's tree. Every tap
# is balanced to one target, since sign-off holds each port register within
# 50 ps of the mean arrival. reg_clk gets an ordinary tree at the register
# port.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Column centres and the middle of the spine, from the tiles
set column_x {}
set spine_bottom 0
set spine_top [$die yMax]
for {set column 0} {$column < $tile_columns} {incr column} {
  set north [[$block findInst [format $tile_instance $column]] getBBox]
  set south [[$block findInst [format $tile_instance [expr {$column + $tile_columns}]]] getBBox]
  lappend column_x [expr {([$north xMin] + [$north xMax]) / 2.0 / $dbu}]
  set spine_top [expr {min($spine_top, [$north yMin])}]
  set spine_bottom [expr {max($spine_bottom, [$south yMax])}]
}
set spine_y [expr {($spine_top + $spine_bottom) / 2.0 / $dbu}]
set north_y [expr {double([$die yMax]) / $dbu - 2.0}]

# Buffers at the tiles' scan pins
# A tile's timing views are written at a 60 ps input transition and into a
# short net. The top's scan nets run from the north edge to every tile:
# they reached the tiles' scan_in and scan_en pins at up to 248 ps, and the
# tiles' scan_out pins drove the long nets themselves, so that the top's
# view differed from flat timing by up to 38.8 ps on its scan ports (run
# 35). A buffer beside each scan pin gives the tile a short net on its side;
# scan_en's is large, since that pin carries 49.4 fF.
# Those short nets are kept from repair, which would otherwise lengthen
# them or take the buffers out again. The buffers themselves stay free:
# with them marked too, the ECO stage's slew repair stopped at buffering
# a net that one of them loads (RSZ-3006).
proc pin_buffer {name cell iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "clock_tree: no cell $cell" }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "clock_tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [$iterm getNet]
  set short [odb::dbNet_create $block ${name}_net]
  odb::dbITerm_disconnect $iterm
  odb::dbITerm_connect $iterm $short
  if {[$iterm isInputSignal]} {
    odb::dbITerm_connect [$inst findITerm A] $net
    odb::dbITerm_connect [$inst findITerm Y] $short
  } else {
    odb::dbITerm_connect [$inst findITerm A] $short
    odb::dbITerm_connect [$inst findITerm Y] $net
  }
  $short setDoNotTouch 1
  return $inst
}
set pin_buffers 0
for {set stream 0} {$stream < 2 * $tile_columns} {incr stream} {
  set tile [$block findInst [format $tile_instance $stream]]
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_* $pin] || [$iterm getNet] eq "NULL"} continue
    set cell [expr {$pin eq "scan_en" ? $tile_scan_enable_buffer :
      [$iterm isInputSignal] ? $tile_scan_input_buffer : $tile_scan_output_buffer}]
    pin_buffer scan_pin_[string map {\\ {} [ _ ] _ . _} [$tile getName]_$pin] $cell $iterm
    incr pin_buffers
  }
}
puts "clock_tree: $pin_buffers buffers at the tiles' scan pins"
if {$pin_buffers != 5 * 2 * $tile_columns} { error "clock_tree: expected five scan pins a tile" }

# Sinks of clk: tiles by column, registers by nearest tap
set clock_net [[$block findBTerm clk] getNet]
set taps {}
set tiles {}
for {set column 0} {$column < $tile_columns} {incr column} {
  dict set taps $column {}
  dict set tiles $column {}
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "clock_tree: [[$iterm getInst] getName] has no pin shape" }
  set x [expr {double($x) / $dbu}]
  set nearest 0
  for {set column 1} {$column < $tile_columns} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} { set nearest $column }
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend tiles $nearest $iterm
  } else {
    dict lappend taps $nearest $iterm
  }
}

# Trunk buffers
# Each buffer is placed at its point and drives a net of its own, named
# apart from the buffer, since a netlist cannot give both one name. The
# branches are built top down, so a driver always exists before its loads,
# and the legalization after the tree moves each onto the nearest free site.
proc trunk_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  odb::dbITerm_connect [$inst findITerm A] $input
  set output [odb::dbNet_create $block ${name}_out]
  odb::dbITerm_connect [$inst findITerm Y] $output
  return $output
}

set entry [trunk_buffer clock_entry $clock_trunk_cell $centre_x $north_y $clock_net]
set root [trunk_buffer clock_root $clock_trunk_cell $centre_x $spine_y $entry]
set trunk_nets [list $entry $root]

# Level by level, each branch drives the centres of its two halves
set branches [list [list $root 0 $tile_columns]]
set level 0
while {[llength $branches]} {
  incr level
  set next {}
  foreach branch $branches {
    lassign $branch net first last
    set half [expr {($first + $last) / 2}]
    foreach {from to side} [list $first $half west $half $last east] {
      set x [expr {([lindex $column_x $from] + [lindex $column_x [expr {$to - 1}]]) / 2}]
      if {$to - $from == 1} {
        set tap [trunk_buffer clock_tap_$from $clock_tap_cell $x $spine_y $net]
        dict set tap_nets $from $tap
        dict set column_nets $from $net
      } else {
        set output [trunk_buffer clock_trunk_${level}_${from} $clock_trunk_cell $x $spine_y $net]
        lappend trunk_nets $output
        lappend next [list $output $from $to]
      }
    }
  }
  set branches $next
}

# Sinks onto the trunk's last level and the taps
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    odb::dbITerm_disconnect $iterm
    odb::dbITerm_connect $iterm $net
  }
}

# Registers outside the spine, in the channels between the rows' tiles,
# get a tap of their own at their centre, on the trunk net of the column
# west of them. Hung on the spine's taps, the transit stages' registers
# were clocked up to 70 ps apart, later the further north they sat, and
# one of them 53 ps after the mean (run 33).
proc inside_spine {iterm} {
  lassign [location $iterm] x y
  expr {$y >= $::spine_low && $y <= $::spine_high}
}
proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
proc centre {iterms} {
  set xs [lmap iterm $iterms { lindex [location $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [location $iterm] 1 }]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
set spine_low [expr {$spine_bottom / double($dbu)}]
set spine_high [expr {$spine_top / double($dbu)}]
set channels {}
for {set column 0} {$column < $tile_columns} {incr column} {
  set spine {}
  foreach iterm [dict get $taps $column] {
    if {[inside_spine $iterm]} { lappend spine $iterm; continue }
    lassign [location $iterm] x y
    set west 0
    for {set other 0} {$other < $tile_columns} {incr other} {
      if {[lindex $column_x $other] < $x} { set west $other }
    }
    dict lappend channels [expr {$y > $spine_high ? "n" : "s"}]$west $iterm
  }
  dict set taps $column $spine
}

for {set column 0} {$column < $tile_columns} {incr column} {
  # Each tile's clock pin has a buffer of its own beside it. Hung on the
  # trunk's last level with the other tile of its column and the tap, the
  # pins saw 160.7 ps of transition at placement, against the 60 ps at which
  # the tiles' views are written; with the buffer, 58.0 ps (run 39).
  foreach iterm [dict get $tiles $column] {
    lassign [location $iterm] x y
    set driven [trunk_buffer clock_tile_[string map {\\ {} [ _ ] _ . _} [[$iterm getInst] getName]] $clock_tile_cell $x $y [dict get $column_nets $column]]
    $driven setSigType CLOCK
    move_sinks [list $iterm] $driven
  }
  move_sinks [dict get $taps $column] [dict get $tap_nets $column]
  puts [format "clock column %d at %.1f um: %d tiles, %d registers" $column [lindex $column_x $column] \
    [llength [dict get $tiles $column]] [llength [dict get $taps $column]]]
}
dict for {channel iterms} $channels {
  lassign [centre $iterms] x y
  set tap [trunk_buffer clock_tap_$channel $clock_tap_cell $x $y [dict get $column_nets [string range $channel 1 end]]]
  dict set tap_nets $channel $tap
  move_sinks $iterms $tap
  puts [format "clock channel %s at %.1f, %.1f um: %d registers" $channel $x $y [llength $iterms]]
}

# The trunk keeps double spacing, as the tree builder gives its own roots. At
# double width too, its wires met the cells' and the tiles' narrow pins and vias in
# shapes that are not rectangles, and about 90 "Rect Only" markers on M4 and M5
# stayed after ten passes of detailed routing.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net [dict values $tap_nets] { $net setSigType CLOCK }

# reg_clk registers outside the spine hang on a buffer of their own at
# their centre, fed from the port's net. On the register port's tree, nine
# of them at the north edge shared leaves with the spine's registers 80 um
# away and saw 104 ps of clock slew at TT (run 33).
set host_net [[$block findBTerm reg_clk] getNet]
set outside {}
foreach iterm [$host_net getITerms] {
  if {[$iterm isInputSignal] && ![inside_spine $iterm]} { lappend outside $iterm }
}
if {[llength $outside]} {
  lassign [centre $outside] x y
  set host_tap [trunk_buffer reg_clock_tap $clock_tap_cell $x $y $host_net]
  $host_tap setSigType CLOCK
  move_sinks $outside $host_tap
  puts [format "reg_clk outside the spine at %.1f, %.1f um: %d registers" $x $y [llength $outside]]
}

# Trees below the taps, and at the register port
set tree_nets [concat [lmap net [dict values $tap_nets] { $net getName }] [$host_net getName]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

# A channel's registers lie in an exclusive fence that fills the channel.
# The tap, its tree's buffers and its delay buffers join that fence, since
# outside it legalization moved them to the spine or the north strip, 35 um
# from the registers, and the tree then ran up and down the channel.
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    lappend buffers $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend buffers {*}[tree_buffers [$output getNet]] }
    }
  }
  return $buffers
}
proc channel_group {tap} {
  set groups {}
  foreach inst [tree_buffers [[ord::get_db_block] findNet clock_tap_${tap}_out]] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { dict incr groups [[$load getInst] getGroup] }
      }
    }
  }
  set best NULL
  set most 0
  dict for {group count} $groups { if {$count > $most} { set best $group; set most $count } }
  return $best
}
set channel_groups {}
dict for {channel net} $tap_nets {
  if {[string is integer $channel]} continue
  set group [channel_group $channel]
  if {$group eq "NULL"} continue
  dict set channel_groups $channel $group
  set tap [$block findInst clock_tap_$channel]
  set members [concat [list $tap] [tree_buffers $net]]
  foreach inst $members { $group addInst $inst }
  puts "clock channel $channel: [llength $members] clock buffers join fence [$group getName]"
}

# Balance by hand
# The tree builder balances each tap's registers on their own, and taps
# with more registers get deeper trees. Delay buffers in front of each
# tap's tree, and in front of the tiles of the columns nearest the trunk's
# root, bring every column's registers and tile registers to within half a
# buffer of the latest of them, judged at SS on placement parasitics.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc tile_insertion {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "clock_tree: no max_clock_tree_path in $liberty"
  }
  return $delay
}
set insertion [expr {1.05 * [tile_insertion [dict get $tile_libs SS]]}]

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend sinks $iterm
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$output getNet]] }
    }
  }
  return $sinks
}

proc timing_pin {iterm} { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc late_arrival {iterm} { get_property [timing_pin $iterm] arrival_max_rise }

proc column_tile_pins {column} {
  set block [ord::get_db_block]
  lmap stream [list $column [expr {$column + $::tile_columns}]] {
    [$block findInst [format $::tile_instance $stream]] findITerm clk
  }
}

# Latest tile register of a column, and median register of a tap
proc tile_latency {column} {
  tcl::mathfunc::max {*}[lmap pin [column_tile_pins $column] { expr {[late_arrival $pin] + $::insertion} }]
}

proc tap_latency {tap} {
  set registers [lsort -real [lmap iterm [clock_sinks [[ord::get_db_block] findNet clock_tap_${tap}_out]] { late_arrival $iterm }]]
  lindex $registers [expr {[llength $registers] / 2}]
}

# Inserts one delay buffer in front of the given loads of a net, at a
# point in um. The buffer's and net's names get a number appended.
proc delay_loads {name net loads point} {
  set pins [lmap iterm $loads { timing_pin $iterm }]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::clock_delay_cell -net [$net getName] \
    -load_pins $pins -location $point -buffer_name $name -net_name ${name}_out]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  return $buffer
}

set balanced_taps [dict keys $tap_nets]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set tiles {}
  for {set column 0} {$column < $tile_columns} {incr column} { lappend tiles [tile_latency $column] }
  set registers [lmap tap $balanced_taps { tap_latency $tap }]
  if {!$round} { set target [tcl::mathfunc::max {*}$tiles {*}$registers] }
  puts [format "clock balance round %d: target %.1f ps, tiles %s, registers %s" $round $target \
    [join [lmap latency $tiles { format %.0f $latency }] " "] \
    [join [lmap tap $balanced_taps latency $registers { format "%s %.0f" $tap $latency }] ", "]]

  set inserted 0
  for {set column 0} {$column < $tile_columns} {incr column} {
    if {[lindex $tiles $column] < $target - $clock_balance_step / 2} {
      foreach pin [column_tile_pins $column] {
        delay_loads clock_delay_tile_[[$pin getInst] getName] [$pin getNet] [list $pin] [location $pin]
      }
      incr inserted
    }
  }
  foreach tap $balanced_taps latency $registers {
    if {$latency < $target - $clock_balance_step / 2} {
      set input [[[ord::get_db_block] findInst clock_tap_$tap] findITerm A]
      set buffer [delay_loads clock_delay_$tap [$input getNet] [list $input] [location $input]]
      if {[dict exists $channel_groups $tap]} { [dict get $channel_groups $tap] addInst $buffer }
      incr inserted
    }
  }
  if {!$inserted} break
  estimate_parasitics -placement
}
