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
