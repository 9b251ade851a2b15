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
  return [lsort -unique $found]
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
  return [lsort -unique $found]
}
