# Cell area in square bins of a placed database, as CSV (x, y, um2 of cells)
read_db $::env(DB)
set block [ord::get_db_block]
set bin [expr {round($::env(BIN) * [$block getDbUnitsPerMicron])}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set die [$block getDieArea]

set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}] [expr {$y / $bin}]"
  set cell [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
  if {[dict exists $area $key]} { set cell [expr {$cell + [dict get $area $key]}] }
  dict set area $key $cell
}

set out [open $::env(CSV) w]
puts $out "bin_um,$::env(BIN),columns,[expr {([$die xMax] + $bin - 1) / $bin}],rows,[expr {([$die yMax] + $bin - 1) / $bin}]"
dict for {key value} $area {
  lassign $key column row
  puts $out "$column,$row,[format %.2f $value]"
}
close $out
puts "density map: [dict size $area] bins written to $::env(CSV)"
