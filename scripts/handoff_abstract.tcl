# Abstract LEF of decoder_top for the parent: pins, M9 supply pins, obstructions (openroad)

set handoff_dir [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
set top_build [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "build/decoder_top"}]
file mkdir $handoff_dir/work

read_db $top_build/final.odb
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]
set staged $handoff_dir/work/$top.lef
write_abstract_lef -bloat_occupied_layers $staged

# Obstructions
# The writer covers every layer that holds a shape with the shapes' bounding
# box, which left a strip of 1.053 um along the south edge open on M1 to M7
# (run 35). Every layer up to M7 is obstructed over the whole outline. M8
# carries only the grid's mesh, so its straps are obstructed one by one and
# the parent may route between them. M9 carries only the supply pins and
# gets no obstruction.
set die [$block getDieArea]
set outline [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend mesh [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
if {![llength $mesh]} { error "abstract: no M8 mesh in $top_build/final.odb" }

set handle [open $staged]
set lines [split [read $handle] \n]
close $handle

# The pins sit on layers of their edges' direction in every orientation
# but the quarter turns, which the writer does not state
set text {}
set section ""
set layer ""
set dropped {}
set covered {}
foreach line $lines {
  if {[regexp {^  SIZE } $line]} {
    lappend text $line "  SYMMETRY X Y ;"
    continue
  }
  if {[regexp {^  OBS\s*$} $line]} { set section obstruction }
  if {$section eq "obstruction"} {
    if {[regexp {^  END\s*$} $line]} {
      lappend text "    LAYER M8 ;" {*}$mesh
      set section ""
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$layer in {M8 M9}} {
        lappend dropped $layer
        continue
      }
      lappend text $line $outline
      lappend covered $layer
      continue
    } elseif {$layer in {M8 M9} || [regexp {^\s+RECT } $line]} {
      continue
    }
  }
  lappend text $line
}
if {[lsort $dropped] ne {M8 M9}} { error "abstract: expected obstructions on M8 and M9, found them on [lsort $dropped]" }
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} { error "abstract: no obstruction on $layer" }
}

set handle [open $handoff_dir/$top.lef w]
puts -nonewline $handle [join $text \n]
close $handle
puts "abstract: wrote $handoff_dir/$top.lef with [llength $mesh] M8 straps obstructed"

# Read back
# The abstract must give the block's outline and every one of its pins, with
# the supply pins' shapes on M9.
read_lef -library $handoff_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "abstract: $top.lef does not read back" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "abstract: outline [$master getWidth] x [$master getHeight], the block's [$die dx] x [$die dy]"
}
if {![$master getSymmetryX] || ![$master getSymmetryY]} { error "abstract: $top.lef allows no mirrored placement" }
set missing {}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "abstract: [llength $missing] pins missing or turned, [lrange $missing 0 4]" }
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  error "abstract: [llength [$master getMTerms]] pins, the block has [llength [$block getBTerms]]"
}
foreach supply {VDD VSS} {
  set shapes 0
  foreach pin [[$master findMTerm $supply] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9"} { error "abstract: $supply has a shape on [[$box getTechLayer] getName]" }
      incr shapes
    }
  }
  puts "abstract: $supply has $shapes shapes on M9"
}
puts "abstract: $top.lef reads back with the block's outline and [llength [$master getMTerms]] pins"
