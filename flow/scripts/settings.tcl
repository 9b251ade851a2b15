# Level, kit and shared procedures for every stage (Yosys and OpenROAD)

set stage_start [clock seconds]
set level $::env(LEVEL)
set out $::env(OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set level_dir flow/$level

source $level_dir/config.tcl
if {![info exists detail_place_args]} { set detail_place_args {} }

# Design description
package require json
set handle [open $::env(DESIGN_JSON)]
set design_json [json::json2dict [read $handle]]
close $handle
set top [dict get $design_json top]
set rtl_files [dict get $design_json files]

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_suffix [dict create LVT L RVT R SLVT SL]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# Liberty files of one corner (SS, TT or FF) for the flavors in use
proc kit_libs {corner {flavors {}}} {
  if {$flavors eq ""} { set flavors $::vt_flavors }
  set dir $::platform/lib/NLDM
  set files {}
  foreach vt $flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Cells that no tool may pick. The x4 flop with Q has no scan twin, the
# fractional drives are barred by the kit to ease congestion, and latches,
# negative-edge flops and clock gates come only from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* ICG* DFFASRHQNx1_ASAP7* DHL* DLL*}

set primary [dict get $vt_suffix [lindex $vt_flavors 0]]
set tie_high_cell TIEHIx1_ASAP7_75t_$primary
set tie_low_cell TIELOx1_ASAP7_75t_$primary
set tap_cell TAPCELL_ASAP7_75t_$primary
set scan_flop_prefix SDFH
set site asap7sc7p5t
set fill_cells {}
foreach vt $vt_flavors {
  set suffix [dict get $vt_suffix $vt]
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$suffix
  }
}

if {[info commands ord::get_db] eq ""} return

# OpenROAD procedures from here on

set_thread_count $threads

# Level hooks: flow/LEVEL/NAME.tcl, sourced at global scope when present
proc run_hook {name} {
  set file $::level_dir/$name.tcl
  if {[file exists $file]} {
    puts "hook: $file"
    uplevel #0 [list source $file]
  }
}

# Hold repair, with the kit's delay cells where the level frees them
# (hold_cells). The general list bars them with the other fractional drives.
proc repair_hold {} {
  if {[info exists ::hold_cells]} { unset_dont_use $::hold_cells }
  repair_timing -hold -hold_margin $::hold_margin
  if {[info exists ::hold_cells]} { set_dont_use $::hold_cells }
}

# Global routing capacity: one adjustment for every signal layer, and a
# level's own for some layers (layer_adjustments, layer and value pairs)
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
  if {[info exists ::layer_adjustments]} {
    foreach {layer value} $::layer_adjustments { set_global_routing_layer_adjustment $layer $value }
  }
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
}

# Liberty views that a level adds to the kit's, such as its macros
proc level_libs {corner} { return {} }

# Setup at SS and hold at FF, each with its own Liberty set
proc read_corners {} {
  source $::platform/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [kit_libs $corner] [level_libs $corner]] { read_liberty -corner $corner $lib }
  }
}

# Wire parasitics and cell choice, once a design is linked
proc setup_design {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

# Reads the SDC and fails on any name that matches nothing. OpenSTA only
# warns there, and the constraint is then silently dropped.
proc read_constraints {} {
  set ::flow_free_scan_enable 1
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [list ::flow_COMMAND {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        error "SDC: COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $::sdc_file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::flow_$command ::$command
  }
  if {$status} { error $message }
}

# With a SPEF, its parasitics are read at both corners before the SDC. The
# SDC places the port budgets at the register whose clock arrival is nearest
# the mean, and sign-off chooses that register on extracted wires. On run
# 45's final top, a two-corner session that read the SDC first chose another
# register, and its worst setup slack at SS (an output port, with the flow's
# 10 ps port margin) read +1.2 ps where sign-off read +0.8 ps without the
# margin; with the SPEF read first it read -9.1 ps, 0.2 ps from sign-off.
proc load_stage {file {spef ""}} {
  read_corners
  read_db $file
  setup_design
  if {$spef ne ""} {
    foreach corner {SS FF} { read_spef -corner $corner $spef }
  }
  read_constraints
}

proc save_stage {name} {
  write_db $::out/$name.odb
  puts "saved $::out/$name.odb after [expr {[clock seconds] - $::stage_start}] s"
}

# Fails when a placed instance has a supply pin on no net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
}

# Slack summary, loop registers and area into reports/STAGE.txt
proc report_stage {stage} {
  file mkdir $::out/reports
  set file $::out/reports/$stage.txt
  set handle [open $file w]
  foreach {label corner side} {setup SS max hold FF min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $handle [format "%-6s %s  worst slack %8.1f ps  total negative slack %10.1f ps" $label $corner $worst $total]
  }

  # scan_en is held in functional operation, so its paths are left out here
  set starts [all_registers -clock_pins]
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne $::scan_enable_port} { lappend starts $port }
  }
  set path [find_timing_paths -from $starts -path_delay max -corner SS]
  puts $handle [format "setup  SS  worst slack %8.1f ps  without scan_en paths" [get_property $path slack]]
  close $handle

  set loop [get_cells -quiet $::loop_registers]
  if {![llength $loop]} { error "report: no register matches $::loop_registers" }
  sta::redirect_file_append_begin $file
  sta::report_line "\nadd-compare-select loop ($::loop_registers, [llength $loop] registers)"
  report_checks -path_delay max -corner SS -from $loop -to $loop -format end -group_path_count 10
  report_checks -path_delay max -corner SS -from $loop -to $loop -fields {slew cap fanout} -digits 1
  sta::report_line "\nworst setup paths at SS"
  report_checks -path_delay max -corner SS -format end -group_path_count 20
  report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1
  sta::report_line "\nworst hold paths at FF"
  report_checks -path_delay min -corner FF -format end -group_path_count 10
  sta::report_line "\ndesign rules"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::report_line ""
  report_design_area
  sta::redirect_file_end
  puts [exec head -3 $file]
}

# Level procedures, which may replace the ones above
if {[file exists $level_dir/session.tcl]} { source $level_dir/session.tcl }
