# decoder_top pins: data in the spine's height, transit beside the north row, control on the north edge
#
# Expects die_width, die_height, spine_bottom, spine_top and north_y from the floorplan.

# Tracks as {offset pitch} in the direction across each layer
set pin_tracks {M4 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set pin_widths {M4 0.024 M6 0.032 M7 0.032}
set pin_depth 0.48

proc on_track {layer value} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Pins spread evenly from top to bottom of a span, x being the centre of
# the pin shape. With two layers, even
# bits and single ports go on the first and odd bits on the second, which
# alternates them along the edge.
proc place_column {names x top bottom layers} {
  set step [expr {($top - $bottom) / [llength $names]}]
  set y [expr {$top - $step / 2}]
  foreach name $names {
    set layer [lindex $layers 0]
    if {[regexp {\[(\d+)\]$} $name -> bit] && $bit % 2} { set layer [lindex $layers end] }
    set width [dict get $::pin_widths $layer]
    place_pin -pin_name $name -layer $layer -location [list $x [on_track $layer $y]] \
      -pin_size [list $::pin_depth $width] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

# Pins on the north edge from x outwards, one every spacing
proc place_row {names x step} {
  set layer $::pin_layer_north
  set width [dict get $::pin_widths $layer]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x] [expr {$::die_height - $::pin_depth / 2}]] \
      -pin_size [list $width $::pin_depth] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc bits {name first last} {
  set step [expr {$first <= $last ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$name\[$bit\]" }
  return $names
}

# Soft input, west edge
# Column 0 drops out of the bus first, so its bits take the outer tracks at
# both edges of the spine and column 7's run down the middle.
set west {}
for {set stream 0} {$stream < 8} {incr stream} {
  lappend west {*}[bits in_symbols [expr {24 * $stream}] [expr {24 * $stream + 23}]]
  lappend west {*}[bits in_symbols [expr {24 * ($stream + 16)}] [expr {24 * ($stream + 16) + 23}]]
}
lappend west in_valid
for {set stream 15} {$stream >= 8} {incr stream -1} {
  lappend west {*}[bits in_symbols [expr {24 * $stream}] [expr {24 * $stream + 23}]]
  lappend west {*}[bits in_symbols [expr {24 * ($stream + 16)}] [expr {24 * ($stream + 16) + 23}]]
}
place_column $west [expr {$pin_depth / 2}] [expr {$spine_top - 1}] [expr {$spine_bottom + 1}] $pin_layers_spine

# Decoded output, east edge
# The bus widens eastward, so column 7 joins last and takes the outer tracks.
proc output_step {step} {
  concat [bits out_data [expr {7 * $step}] [expr {7 * $step + 6}]] \
    [bits out_reliability [expr {4 * $step}] [expr {4 * $step + 3}]] "out_erasure\[$step\]"
}
set east {}
for {set stream 7} {$stream >= 0} {incr stream -1} {
  lappend east {*}[output_step $stream] {*}[output_step [expr {$stream + 16}]]
}
lappend east out_valid
for {set stream 8} {$stream < 16} {incr stream} {
  lappend east {*}[output_step $stream] {*}[output_step [expr {$stream + 16}]]
}
place_column $east [expr {$die_width - $pin_depth / 2}] [expr {$spine_top - 1}] [expr {$spine_bottom + 1}] $pin_layers_spine

# Transit, beside the north row, one track order at both edges
set north_top [expr {$die_height - $margin_y}]
place_column [list tx_out_valid {*}[bits tx_out_data 255 0]] [expr {$pin_depth / 2}] [expr {$north_top - 1}] [expr {$north_y + 1}] $pin_layer_transit
place_column [list tx_in_valid {*}[bits tx_in_data 255 0]] [expr {$die_width - $pin_depth / 2}] [expr {$north_top - 1}] [expr {$north_y + 1}] $pin_layer_transit

# North edge
# clk sits at the centre, over the channel between columns 3 and 4. The
# register port's pins lie west of it and the core's reset and scan east.
set centre [expr {$die_width / 2}]
set north_step 0.256
place_row clk $centre 0
place_row [list reg_clk reg_rst_n csr_req csr_write {*}[bits csr_addr 0 7] {*}[bits csr_wdata 0 31] \
  csr_ack {*}[bits csr_rdata 0 31]] [expr {$centre - 3.0}] -$north_step
place_row [list rst_n scan_en {*}[bits scan_in 0 35] {*}[bits scan_out 0 35]] [expr {$centre + 3.0}] $north_step
