# ECO 1 on the routed top: the functional patch, scan, placement of the new cells and routing of the touched nets
#
# ECO_START is the routed top of the release, ECO_PATCH the patch that
# eco/cones.py wrote and ECO_CHAINS the release's scan chain report. Every
# object is found by query: the patch names registers, ports and tile pins,
# and the cells that drive the nets that it reuses.
source flow/scripts/settings.tcl

set ::clock_tree_built 1
load_stage $::env(ECO_START)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
file mkdir $out/reports
set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco1

# The kit's names in odb escape the brackets of escaped Verilog names
proc odb_name {name} { string map {\[ \\\[ \] \\\]} $name }

proc find_inst {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

# Fill goes, and comes back in the release's finish stage
remove_fillers
global_route -start_incremental

# New cells and registers
set handle [open $::env(ECO_PATCH)]
set patch [lsearch -all -inline -not -regexp [split [read $handle] \n] {^(#|$)}]
close $handle

set new_cells {}
set new_registers {}
set new_names {}
set touched {}
foreach line $patch {
  set words [split $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "eco: no cell $master for $name" }
      lappend new_cells $inst
      dict set new_names $name 1
    }
    register {
      lassign $words - name master clock
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} { error "eco: $name is a $master, not a DFFHQN" }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [odb_name $name]]
      lappend new_cells $inst
      dict set new_names [$inst getName] 1
      lappend new_registers [list $inst $clock]
    }
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [odb::dbNet_create $block "${prefix}_net_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
    dict set touched $net 1
  }
}

# The net that a patch reference names
proc patch_net {words} {
  switch [lindex $words 0] {
    port {
      set bterm [$::block findBTerm [lindex $words 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $words 1]" }
      set net [$bterm getNet]
    }
    pin {
      set inst [$::block findInst [lindex $words 1]]
      if {$inst eq "NULL"} { set inst [find_inst [lindex $words 1]] }
      set iterm [$inst findITerm [lindex $words 2]]
      if {$iterm eq "NULL"} { error "eco: no pin [lindex $words 1]/[lindex $words 2]" }
      set net [$iterm getNet]
    }
    default { error "eco: unread reference $words" }
  }
  if {$net eq "NULL"} { error "eco: $words drives no net" }
  dict set ::touched $net 1
  return $net
}

# Connections, and the data inputs of the changed registers. A changed
# register keeps the buffers and delay cells that repair put ahead of its
# data input: the new cone drives the first of them.
set changed_registers 0
set orphaned {}
foreach line $patch {
  set words [split $line]
  switch [lindex $words 0] {
    connect {
      set inst [$block findInst [lindex $words 1]]
      [$inst findITerm [lindex $words 2]] connect [patch_net [lrange $words 3 end]]
    }
    data {
      set register [find_inst [lindex $words 1]]
      set net [patch_net [lrange $words 2 end]]
      set load [$register findITerm D]
      if {![dict exists $new_names [$register getName]]} {
        incr changed_registers
        while {[set old [$load getNet]] ne "NULL" && [llength [$old getITerms]] == 2 && ![llength [$old getBTerms]]} {
          set driver [lindex [lmap iterm [$old getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
          if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
          set load [lindex [lmap iterm [[$driver getInst] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
        }
        dict set touched [$load getNet] 1
        dict set orphaned [$load getNet] 1
        $load disconnect
      }
      $load connect $net
    }
  }
}

# Dead logic: from the nets that lost a load, back through cells whose
# outputs then reach nothing
proc unused {inst} {
  set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  if {![llength $outputs]} { return 0 }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] { if {[$other isInputSignal]} { return 0 } }
  }
  return 1
}

set removed {}
set nets [dict keys $orphaned]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $new_names [$inst getName]] || ![unused $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input getNet] eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
        dict set touched [$input getNet] 1
        if {[$input isInputSignal]} { lappend next [$input getNet] }
      }
      lappend removed "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
    }
  }
  set nets [lsort -unique $next]
}
foreach net [dict keys $touched] {
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  dict unset touched $net
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells and [llength $new_registers] registers added, $changed_registers registers changed, [llength $removed] dead cells removed"

# A reused net that gains more than one load among the new cells takes them
# behind a buffer of the edit's own, so that the released net carries one
# added pin. Without it the sixteen ERASE_MASK next-state gates hung on
# registers.core_reset_reg's own output, whose only load had been a repair
# buffer, and on run 69's top the core reset's path to the erasure counters
# lost 122.7 ps (setup -50.1 ps after the ECO stage's first round).
set fanout_master [$db findMaster BUFx4_ASAP7_75t_L]
if {$fanout_master eq "NULL"} { error "eco: no BUFx4_ASAP7_75t_L" }
set fanout_buffers 0
set fanout_drivers {}
foreach net [dict keys $touched] {
  if {[string match "${prefix}_net_*" [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} { lappend new_loads $iterm }
  }
  if {[llength $new_loads] < 2} continue
  set name "${prefix}_fanout_$fanout_buffers"
  set buffer [odb::dbInst_create $block $fanout_master $name]
  set buffered [odb::dbNet_create $block "${prefix}_net_${name}_Y"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend new_cells $buffer
  dict set new_names $name 1
  dict set touched $buffered 1
  dict set fanout_drivers $buffer $net
  incr fanout_buffers
}
puts "eco: $fanout_buffers reused nets take their new loads behind a buffer of their own"

# First places: each new cell at the mean of the pins that it connects to,
# the new cells' own pins counted from the second pass on
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}

# Each new register stands with the register whose job it shares: a
# stream's mask copy with that stream's THRESHOLD copy, and an ERASE_MASK bit
# with THRESHOLD. It takes that register's place and fence, its clock net and
# scan enable, and enters its chain just ahead of it. Left to the nearest
# scan flip-flop, a first version put two new registers on reg_clk leaves and
# two on the transit stages' clock taps.
set anchor_rules {
  {^stream\[([0-9]+)\]\.mask_copy_reg$} {stream[\1].threshold_copy[0]_reg}
  {^erase_mask\[[0-9]+\]_reg$} {registers.threshold[0]_reg}
}
# A fence takes new cells only up to 90% of its area, so that the legalizer
# finds room for them
proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight]}
}
set room {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set area 0.0
  foreach box [$region getBoundaries] { set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}] }
  foreach member [$group getInsts] { set area [expr {$area - [cell_area $member] / 0.9}] }
  dict set room $group [expr {0.9 * $area}]
}
proc join_group {group inst} {
  if {$group eq "NULL" || ![dict exists $::room $group] || [dict get $::room $group] < [cell_area $inst]} { return 0 }
  $group addInst $inst
  dict set ::room $group [expr {[dict get $::room $group] - [cell_area $inst]}]
  return 1
}

set placed {}
set anchors {}
foreach entry $new_registers {
  lassign $entry inst clock
  set name [string map {\\ {}} [$inst getName]]
  set anchor ""
  foreach {pattern replacement} $anchor_rules {
    if {[regsub $pattern $name $replacement anchor]} break
    set anchor ""
  }
  if {$anchor eq ""} { error "eco: no rule places the new register $name" }
  set anchor [find_inst $anchor]
  $inst setLocation {*}[$anchor getLocation]
  $inst setOrient [$anchor getOrient]
  $inst setPlacementStatus PLACED
  join_group [$anchor getGroup] $inst
  dict set placed $inst 1
  dict set anchors $inst $anchor
}

# A fan-out buffer stands at the pin that drives its input, so that the
# released net gains only a pin and no wire. Placed at the mean of its new
# loads, the core reset's buffer stood 68 um away and its wire slowed
# registers.core_reset_reg/QN from 71.5 to 124.2 ps (run 70).
dict for {inst net} $fanout_drivers {
  set driver {}
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver ne ""} {
    lassign [pin_location $driver] x y
  } elseif {[llength [$net getBTerms]]} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    error "eco: no driver of [$net getName] for [$inst getName]"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set placed $inst 1
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $anchors $inst] || [dict exists $fanout_drivers $inst]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      foreach other [$net getITerms] {
        if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        set neighbour [$other getInst]
        if {[dict exists $new_names [$neighbour getName]] && ![dict exists $placed $neighbour]} continue
        lassign [pin_location $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} { error "eco: [$inst getName] connects to nothing placed" }
}

# A new cell inside a fence joins it, and one over a tile moves to a channel
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] { lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set joined 0
foreach inst $new_cells {
  if {[$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  foreach region $regions {
    lassign $region group x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr joined [join_group $group $inst]
      break
    }
  }
}
puts "eco: $joined new cells joined a fence"
join_channels

# The port that a clock net comes from, through the tree's buffers and inverters
proc clock_source {net} {
  while {![llength [$net getBTerms]]} {
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $drivers] != 1} { return "" }
    set inst [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
    set net [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; $iterm getNet }] 0]
    if {$net eq ""} { return "" }
  }
  [lindex [$net getBTerms] 0] getName
}

set handle [open $::env(ECO_CHAINS)]
set chain_lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^(#|$)}]
close $handle
set chains {}
foreach line $chain_lines {
  lassign [split $line] chain position name
  dict lappend chains $chain $name
}

foreach entry $new_registers {
  lassign $entry inst clock
  set neighbour [dict get $anchors $inst]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ne $clock} { error "eco: [$inst getName] takes a clock net of $source, not of $clock" }
  set scan_net [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach pin {CLK SE SI} { dict set touched [[$inst findITerm $pin] getNet] 1 }
  dict set touched [[$inst findITerm QN] getNet] 1

  set found 0
  dict for {chain names} $chains {
    set position [lsearch -exact $names [$neighbour getName]]
    if {$position < 0} continue
    if {($clock eq "clk") != ($chain in $scan_core_chains)} { error "eco: [$inst getName] of $clock would enter chain $chain" }
    dict set chains $chain [linsert $names $position [$inst getName]]
    set found 1
  }
  if {!$found} { error "eco: [$neighbour getName] is on no chain of the chain report" }
}
set handle [open $out/scan_chains.txt w]
puts $handle "# chain position flip-flop"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $handle "$chain $position $name"
    incr position
  }
}
close $handle

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement {*}$detail_place_args
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
check_supply_pins

# The release's ECO hook (join_groups) puts a buffer whose driver and loads
# all lie in one fence into that fence. The repair round after this stage
# locks every cell placed here, so a cell that the hook then pulled into a
# fence it stands outside would fail the round's placement check. Such
# cells, start cells that the sweep left so and new ones alike, go into a
# group of their own without a region, which keeps the hook off them.
proc hold_out_of_fences {name} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] { dict set groups $inst [$inst getGroup] }
  join_groups
  set held [odb::dbGroup_create $block $name]
  set count 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq [dict get $groups $inst]} continue
    $group removeInst $inst
    $held addInst $inst
    incr count
  }
  puts "eco: $count cells held out of the fences that the ECO hook would give them"
}
hold_out_of_fences ${prefix}_held

# Wires of the touched nets
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route"
set handle [open $out/reports/eco_changes.txt w]
foreach inst $new_cells { puts $handle "added [$inst getName] [[$inst getMaster] getName]" }
foreach entry $removed { puts $handle "removed $entry" }
foreach net [dict keys $touched] { puts $handle "routed [$net getName]" }
close $handle

# The removed cells as the sign-off configuration's [frozen] exceptions;
# make eco1-signoff passes the file to the sign-off run, and make eco1-record
# copies it into signoff/ when a build is recorded
set handle [open $out/frozen.toml w]
puts $handle "# Cells that ECO 1 removes from the routed top, written by eco/edit.tcl and"
puts $handle "# copied into signoff/ by make eco1-record"
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach entry [lsort $removed] { puts $handle "  \"[lindex $entry 0]\"," }
puts $handle "\]"
puts $handle "reason = \"the released logic of the changed registers' inputs (erasure compares and read data bits 15:0), dead once the patch drives those inputs\""
close $handle

global_route -end_incremental -verbose -congestion_report_file $out/reports/congestion_edit.rpt
set route_args {}
if {[info exists route_end_iteration]} { lappend route_args -droute_end_iter $route_end_iteration }
detailed_route -output_drc $out/reports/edit_drc.rpt -verbose 1 {*}$route_args
set markers [drt::detailed_route_num_drvs]
if {$markers} { error "eco: detailed routing left $markers markers, listed in $out/reports/edit_drc.rpt" }
save_stage 7_route
