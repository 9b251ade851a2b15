# Clock arrival at the register pairs across each tile boundary, in the flat session (sta)

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Registers
# ASAP7 names the clock pin of every flip-flop CLK. Arrivals are midway
# between early and late, because the derates are symmetric.
set registers {}
set tile_registers {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  dict set registers $name 1
  set owner [lindex [split $name /] 0]
  if {$owner in $tiles} { dict lappend tile_registers $owner $name }
}

proc clock_arrival {register} {
  set pin [sta::find_pin $register/CLK]
  if {$pin eq "NULL" || $pin eq ""} { error "clock pairs: $register has no CLK pin" }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock pairs: no clock arrival at $register"
  }
  return [expr {($early + $late) / 2}]
}

proc register_names {cells} {
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::registers $name]} { lappend names $name }
  }
  return $names
}

proc range_text {values} {
  if {![llength $values]} { return [format "%8s %8s" - -] }
  return [format "%8.1f %8.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Pairs at each tile
# An input pairs the top's column register that drives the tile pin with the
# tile registers behind it, and an output pairs the tile's output register
# with the top's column registers that it feeds. Skew is capture less launch.
set rows {}
set missing {}
set largest {0 "" ""}
foreach tile $tiles {
  set cell [get_cells $tile]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach side {input output} pins [list $inputs $outputs] {
    set launch {}
    set capture {}
    set skew {}
    set pairs 0
    foreach pin $pins {
      if {[get_name $pin] eq "clk"} continue
      set from [register_names [get_fanin -to $pin -flat -startpoints_only -only_cells]]
      set to [register_names [get_fanout -from $pin -flat -endpoints_only -only_cells]]
      foreach start $from {
        set start_time [clock_arrival $start]
        lappend launch $start_time
        foreach end $to {
          set end_time [clock_arrival $end]
          lappend capture $end_time
          set difference [expr {$end_time - $start_time}]
          lappend skew $difference
          if {abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $start $end] }
          incr pairs
        }
      }
    }
    if {!$pairs} { lappend missing "$tile $side" }
    lappend rows [format "%-16s %-7s %6d %s %s %s" $tile $side $pairs \
      [range_text $launch] [range_text $capture] [range_text $skew]]
  }
}

# Insertion delay at each tile clock pin
# The pin's arrival is read at the cells that it drives inside the tile,
# and the tile's own tree is the rest of the arrival at its registers.
set insertion {}
foreach tile $tiles {
  set early {}
  set late {}
  foreach pin [get_fanout -from [get_pins $tile/clk] -flat -pin_levels 1] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set arrivals {}
  if {[dict exists $tile_registers $tile]} {
    foreach name [dict get $tile_registers $tile] { lappend arrivals [clock_arrival $name] }
  }
  if {![llength $late] || ![llength $arrivals]} {
    lappend missing "$tile clk"
    continue
  }
  set early [tcl::mathfunc::min {*}$early]
  set late [tcl::mathfunc::max {*}$late]
  set pin_arrival [expr {($early + $late) / 2}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend insertion [format "%-16s %8.1f %8.1f %8.1f %8.1f %s %8.1f" $tile $early $late $pin_arrival \
    $mean [range_text $arrivals] [expr {$mean - $pin_arrival}]]
}

# Report
set file $report_dir/clock_pairs_$corner.txt
set handle [open $file w]
puts $handle "clk arrival at the register pairs across each tile boundary, $mode mode at $corner (ps)\n"
puts $handle [format "%-16s %-7s %6s %17s %17s %17s" "" "" "" launch capture skew]
puts $handle [format "%-16s %-7s %6s %8s %8s %8s %8s %8s %8s" tile side pairs min max min max min max]
foreach row $rows { puts $handle $row }
lassign $largest difference start end
puts $handle [format "\nlargest skew %.1f ps, from %s to %s" $difference $start $end]
puts $handle "\nclk insertion delay at each tile clock pin, and arrival at the tile's registers (ps)\n"
puts $handle [format "%-16s %26s %26s %8s" "" "clock pin" "tile registers" "tile"]
puts $handle [format "%-16s %8s %8s %8s %8s %8s %8s %8s" tile early late arrival mean min max tree]
foreach row $insertion { puts $handle $row }
close $handle
puts [exec cat $file]

if {[llength $missing]} {
  puts "clock pairs $corner: FAIL (nothing found for [join $missing {, }])"
  exit 1
}
puts "clock pairs $corner: done"
