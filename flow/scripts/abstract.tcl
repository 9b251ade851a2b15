# Abstract LEF of a level: of the finished database, or with VIEW_SOURCE=6_grt
# the early abstract of the globally routed one, into OUT/early
#
# write_abstract_lef obstructs, on each layer that holds shapes, their
# bounding box. The detailed router puts wires outside the rows (the tile's
# reach 0.405 um from its west edge where the rows start at 1.08), so the
# globally routed database gives a smaller box than the finished one, and a
# top routed on it could wire into the strip. Every obstruction is written
# as the whole outline instead, so the early and the final abstract agree.
source flow/scripts/settings.tcl

set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set view_dir [expr {$view_source eq "final" ? $out : "$out/early"}]
file mkdir $view_dir
read_db $out/$view_source.odb
set lef $view_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set handle [open $lef]
set lines [split [read $handle] \n]
close $handle
set in_obs 0
set rects 0
set written {}
foreach line $lines {
  if {[string trim $line] eq "OBS"} { set in_obs 1 }
  if {$in_obs && [string trim $line] eq "END"} { set in_obs 0 }
  if {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "$indent$outline"
    incr rects
  }
  lappend written $line
}
if {!$rects} { error "abstract: no obstruction in $lef" }
set handle [open $lef w]
puts -nonewline $handle [join $written \n]
close $handle
puts "abstract: $rects obstructions set to the outline ($outline)"
