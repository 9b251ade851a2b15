# decoder_top stage report: slack by spine path group, the top's own cells and area

# Cells of the placement groups whose names match, as timing objects
proc region_cells {pattern} {
  set cells {}
  foreach cell [get_cells *] {
    set group [[sta::sta_to_db_inst $cell] getGroup]
    if {$group ne "NULL" && [string match $pattern [$group getName]]} { lappend cells $cell }
  }
  if {![llength $cells]} { error "report: no region matches $pattern" }
  return $cells
}

# Worst and total negative setup slack at SS, over the worst path to each endpoint
proc group_slack {handle label args} {
  set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { error "report: no path for $label" }
  puts $handle [format "%-34s %6d %10.1f %12.1f" $label [llength $paths] $worst $total]
}

proc report_top_stage {stage} {
  file mkdir $::out/reports
  set file $::out/reports/$stage.txt
  set handle [open $file w]

  foreach {label corner side} {setup SS max hold FF min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $handle [format "%-6s %s  worst slack %8.1f ps  total negative slack %10.1f ps" $label $corner $worst $total]
  }

  # Spine path groups
  set input_port [region_cells input_port]
  set column_in [region_cells column_in_*]
  set column_out [region_cells column_out_*]
  set output_port [region_cells output_port]
  set transit_a [region_cells transit_a]
  set transit_b [region_cells transit_b]
  set register_port [region_cells register_port]
  set counters [region_cells erasure_counters]
  set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == $::tile_master" *] -filter "direction == input"]
  set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == $::tile_master" *] -filter "direction == output"]

  puts $handle "\nsetup at SS by path group (ps)"
  puts $handle [format "%-34s %6s %10s %12s" group endpoints worst total]
  group_slack $handle "in_* to input port register" -from [get_ports in_*] -to $input_port
  group_slack $handle "input port to column register" -from $input_port -to $column_in
  group_slack $handle "column register to tile" -from $column_in -to $tile_inputs
  group_slack $handle "tile to column register" -through $tile_outputs -to $column_out
  group_slack $handle "column register to output port" -from $column_out -to $output_port
  group_slack $handle "output port register to out_*" -from $output_port -to [get_ports out_*]
  group_slack $handle "tx_in_* to transit stage A" -from [get_ports tx_in_*] -to $transit_a
  group_slack $handle "transit stage A to stage B" -from $transit_a -to $transit_b
  group_slack $handle "transit stage B to tx_out_*" -from $transit_b -to [get_ports tx_out_*]
  group_slack $handle "register port, from" -from $register_port
  group_slack $handle "register port, to" -to $register_port
  group_slack $handle "erasure counters, to" -to $counters
  close $handle

  sta::redirect_file_append_begin $file
  puts "\nworst setup paths at SS"
  report_checks -path_delay max -scenes SS -format end -group_path_count 20
  report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1
  puts "\nworst paths of the spine at SS"
  report_checks -path_delay max -scenes SS -from $input_port -to $column_in -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -scenes SS -from $column_out -to $output_port -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -scenes SS -from $transit_a -to $transit_b -fields {slew cap fanout} -digits 1
  puts "\nworst hold paths at FF"
  report_checks -path_delay min -scenes FF -format end -group_path_count 10
  puts "\ndesign rules"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  # The top's own cells, without the tiles
  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set handle [open $file a]
  puts $handle [format "\ntop cells without tiles and taps: %d, area %.1f um2" $cells $area]
  close $handle
  set handle [open $file]
  puts [join [lrange [split [read $handle] \n] 0 18] \n]
  close $handle
}
