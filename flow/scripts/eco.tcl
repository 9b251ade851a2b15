# Timing and electrical ECO on the routed database
#
# ECO_INPUT names the database and SPEF of a round: the routed database in
# the first, the last round's result in the next.
source flow/scripts/settings.tcl
source flow/scripts/scan.tcl

set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "7_route"}]
set ::clock_tree_built 1
# Parasitics extracted from the routed wires in a session of their own, read
# ahead of the SDC
# ECO_MARKERS: the round's routed database with the router's markers, from
# the session before, whose nets are routed again here (below). Its wires
# are extracted after that route, and the input's SPEF no longer fits them.
set marker_round [info exists ::env(ECO_MARKERS)]
if {$marker_round} {
  load_stage $out/8_eco_markers.odb
} else {
  load_stage $out/$eco_input.odb $out/$eco_input.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $out/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_split_cell BUFx4f_ASAP7_75t_$primary

# Worst slack of one check at one corner, in ps
proc worst_slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# Slack and design rule summary into the log, the number of misses returned
# and the design rule misses kept in rule_misses
proc eco_summary {label} {
  set misses 0
  set ::rule_misses 0
  foreach corner {SS FF} {
    set setup [worst_slack $corner max]
    set hold [worst_slack $corner min]
    if {$setup < 0} { incr misses }
    if {$hold < 0} { incr misses }

    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set count [dict create slew 0 capacitance 0 fanout 0]
    set kind ""
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
      if {[string match *VIOLATED* $line]} {
        if {$kind eq ""} { error "eco: design rule line outside a section: $line" }
        dict incr count $kind
        incr misses
        incr ::rule_misses
      }
    }
    puts [format "eco: %-6s %s  setup %8.1f ps  hold %8.1f ps  slew %d  capacitance %d  fanout %d" \
      $label $corner $setup $hold [dict get $count slew] [dict get $count capacitance] [dict get $count fanout]]
  }
  return $misses
}

# Nets with a load pin over the slew limit at either corner, with those pins
proc slew_misses {} {
  set misses {}
  foreach corner {SS FF} {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set iterm [$::block findITerm $name]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
      dict lappend misses [$iterm getNet] $iterm
    }
  }
  return $misses
}

proc timing_pin {iterm} { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Each net as its pins, with the master, place and orientation of their cells
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Detailed routing, with the settings of the route stage
set route_args {}
if {[info exists route_end_iteration]} { lappend route_args -droute_end_iter $route_end_iteration }

# Nets that the router names lose their wires, and the router runs once more
proc route_again {names route_args} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    puts "eco: $name loses its wires"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $::out/reports/eco_drc.rpt -verbose 1 {*}$route_args
}

# The router can also end its iterations on a marker that it doesn't clear.
# In run 73 one M2 spacing marker stayed through all 64: a repair net ran
# down the last M3 track beside a tile, where an M2 jog can't keep its
# spacing to the tile's obstruction, and routed again it took the same track.
# So for each marker against a tile, the marker's layer and the one above
# are blocked in a strip of two upper-layer pitches along that tile edge, the
# nets that the markers name are routed again, and the strips are removed.
# Removing a blockage can't add a marker.
proc edge_strip {inst layer_name box} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set upper [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set width [expr {2 * [$upper getPitch]}]
  lassign $box x0 y0 x1 y1
  set edge [$inst getBBox]
  if {$x1 <= [$edge xMin]} {
    set rect [list [expr {[$edge xMin] - $width}] [$edge yMin] [$edge xMin] [$edge yMax]]
  } elseif {$x0 >= [$edge xMax]} {
    set rect [list [$edge xMax] [$edge yMin] [expr {[$edge xMax] + $width}] [$edge yMax]]
  } elseif {$y1 <= [$edge yMin]} {
    set rect [list [$edge xMin] [expr {[$edge yMin] - $width}] [$edge xMax] [$edge yMin]]
  } elseif {$y0 >= [$edge yMax]} {
    set rect [list [$edge xMin] [$edge yMax] [$edge xMax] [expr {[$edge yMax] + $width}]]
  } else {
    return {}
  }
  puts "eco: $layer_name and [$upper getName] blocked along [$inst getName] at $rect"
  list [odb::dbObstruction_create $block $layer {*}$rect] [odb::dbObstruction_create $block $upper {*}$rect]
}

# Save, extract and summarize the round
proc finish_round {} {
  save_stage 8_eco
  # Parasitics of the new wires, after the database is saved since extraction
  # rewrites the wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/8_eco.spef
  read_spef -corner SS $::out/8_eco.spef
  read_spef -corner FF $::out/8_eco.spef
  # The next round starts from here if anything is left
  if {[eco_summary after]} { puts "eco: misses remain after this round" }
  report_stage 8_eco
}

if {$marker_round} {
  set markers 0
  set names {}
  set strips {}
  set tiles {}
  set report [open $out/reports/eco_drc_markers.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set tiles {}
      foreach source [split [string trim $sources]] {
        set name [string range $source [expr {[string first : $source] + 1}] end]
        if {[string match net:* $source]} {
          if {[$block findNet $name] eq "NULL"} { set name [string map {\\ {}} $name] }
          if {[$block findNet $name] ne "NULL"} { lappend names $name }
        } elseif {[string match inst:* $source]} {
          set inst [$block findInst $name]
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { lappend tiles $inst }
        }
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer_name]} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] { lappend box [expr {round($value * $dbu)}] }
      foreach inst $tiles { lappend strips {*}[edge_strip $inst $layer_name $box] }
    }
  }
  close $report
  puts "eco: $markers markers after detailed routing, on [llength [lsort -unique $names]] nets"
  if {![llength $names]} { error "eco: the $markers markers in $out/reports/eco_drc_markers.rpt name no net of the design" }
  route_again $names $route_args
  set markers [drt::detailed_route_num_drvs]
  foreach strip $strips { odb::dbObstruction_destroy $strip }
  if {$markers} { error "eco: detailed routing left $markers markers, listed in $out/reports/eco_drc.rpt" }
  finish_round
  exit
}

set misses [eco_summary before]
if {!$misses} {
  file copy -force $out/$eco_input.odb $out/8_eco.odb
  # A copy keeps its source's date, and make would run the stage again
  file mtime $out/8_eco.odb [clock seconds]
  report_stage 8_eco
  puts "eco: nothing to fix, $out/8_eco.odb is a copy of $eco_input.odb"
  exit
}

# Starting point of the changes
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set signatures_before [net_signatures]

global_route -start_incremental

# Slew, capacitance and fanout, with the level's margin of the repair at global route
if {$rule_misses} {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin

  # repair_design judges the nets on its own estimate, which can pass a net
  # that the extracted wires leave over the limit. Each such net gives the
  # half of its loads that holds most of the misses to a buffer of its own.
  set split 0
  foreach {net pins} [slew_misses] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} continue
    set best {}
    set best_count -1
    foreach group [split_loads $loads [expr {([llength $loads] + 1) / 2}]] {
      set count [llength [lmap load $group { if {[lindex $load 0] ni $pins} continue; set load }]]
      if {$count > $best_count} { set best $group; set best_count $count }
    }
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $best { lindex $load 1 }]]] / [llength $best] / $dbu}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $best { lindex $load 2 }]]] / [llength $best] / $dbu}]
    insert_buffer -buffer_cell $slew_split_cell -net [$net getName] \
      -load_pins [lmap load $best { timing_pin [lindex $load 0] }] -location [list $x $y] \
      -buffer_name eco_slew_$split -net_name eco_slew_net_$split
    incr split
  }
  puts "eco: $split nets split for slew on the extracted wires"
}

# Setup, then hold
if {[worst_slack SS max] < 0 || [worst_slack FF max] < 0} {
  repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
}
if {[worst_slack SS min] < 0 || [worst_slack FF min] < 0} {
  repair_hold

  # repair_timing can leave a few hold endpoints (RSZ-0064). Each one left
  # gets the kit's smallest delay cell ahead of its pin.
  set delay_cell HB1xp67_ASAP7_75t_$primary
  set added 0
  foreach corner {SS FF} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_property $path endpoint] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      incr added
    }
  }
  puts "eco: $added delay cells added on hold endpoints that repair_timing left"
}

# Legalize only the new and resized cells
set locked {}
set added_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added_cells
    continue
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized_cells
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# A level's hook puts the new cells into the placement groups they serve
run_hook eco
detailed_placement {*}$detail_place_args
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
check_supply_pins

# Wires of the nets whose pins changed or moved
set signatures_after [net_signatures]
set changed 0
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set removed_cells [expr {[dict size $masters] + $added_cells - [llength [$block getInsts]]}]
puts "eco: $added_cells cells added, $resized_cells resized, $removed_cells removed, $changed nets to route again"
if {!$changed} {
  file copy -force $out/$eco_input.odb $out/8_eco.odb
  file mtime $out/8_eco.odb [clock seconds]
  puts "eco: the repairs changed nothing, $out/8_eco.odb is a copy of $eco_input.odb"
  exit
}

global_route -end_incremental -verbose -congestion_report_file $out/reports/congestion_eco.rpt

# Detailed routing, with the settings of the route stage
# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the ECO did not touch. Those nets are found by the pins and nets
# that its messages name.
utl::teeStringBegin
set status [catch {detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1 {*}$route_args} message]
set route_log [utl::teeStringEnd]
if {$status} {
  if {$message ne "DRT-1231"} { error $message }
  set names {}
  foreach line [lsearch -all -inline [split $route_log \n] *DRT-1231*] {
    foreach token [split $line] {
      set token [string trim $token ".,:;()'\""]
      set iterm [$block findITerm $token]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
      if {[$block findNet $token] ne "NULL"} { lappend names $token }
    }
  }
  if {![llength $names]} { error "eco: DRT-1231 names no pin or net of the design" }
  route_again $names $route_args
}

# A marker left after the router's last iteration is answered in a session
# of its own (ECO_MARKERS, above): in run 76 a second route in the same
# session took no notice of blockages added after the first
if {[drt::detailed_route_num_drvs]} {
  write_db $out/8_eco_markers.odb
  file copy -force $out/reports/eco_drc.rpt $out/reports/eco_drc_markers.rpt
  puts "eco: router markers remain, [drt::detailed_route_num_drvs] in $out/reports/eco_drc_markers.rpt"
  exit
}

finish_round
