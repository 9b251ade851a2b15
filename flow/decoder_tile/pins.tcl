# decoder_tile pins: one row on the south edge, inputs west, outputs east, clock between
#
# North tiles are placed R0 and south tiles MX, so this edge always faces the
# spine. Buses run in bit order from west to east, which keeps the top's
# wiring to the column registers straight.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]

proc ports_by_bit {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  return [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> x
    regexp {\[(\d+)\]$} $b -> y
    expr {$x - $y}
  }}} $names]
}

set inputs [list in_valid {*}[ports_by_bit {in_symbols[*]}] rst scan_en {*}[ports_by_bit {scan_in[*]}]]
set outputs [list {*}[ports_by_bit {scan_out[*]}] out_valid {*}[ports_by_bit {out_data[*]}] {*}[ports_by_bit {out_reliability[*]}]]

# M5 tracks that a supply strap covers are skipped, so that every pin can
# leave the edge straight up its own track
set track_pitch 0.048
set track_offset 0.012
proc free_track {x} {
  global track_pitch track_offset core_margin strap_offset strap_pitch strap_width strap_spacing
  set track [expr {round(($x - $track_offset) / $track_pitch)}]
  for {set step 0} {$step < 20} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set center [expr {$track_offset + $candidate * $track_pitch}]
      set phase [expr {fmod($center - $core_margin - $strap_offset, $strap_pitch)}]
      if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
      set reach [expr {2 * $strap_width + $strap_spacing + $track_pitch}]
      if {$phase < $reach || $phase > $strap_pitch - $track_pitch} continue
      return $center
    }
  }
  error "pins: no free M5 track near $x"
}

# Each group spreads evenly over its half, 2 um clear of the corner and the clock
proc place_group {names from to} {
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set x $from
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list [free_track $x] 0.24] \
      -pin_size {0.024 0.48} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set middle [expr {$die_width / 2}]
place_group $inputs 2.0 [expr {$middle - 2.0}]
place_pin -pin_name clk -layer $pin_layer -location [list [free_track $middle] 0.24] \
  -pin_size {0.024 0.48} -force_to_die_boundary
place_group $outputs [expr {$middle + 2.0}] [expr {$die_width - 2.0}]
