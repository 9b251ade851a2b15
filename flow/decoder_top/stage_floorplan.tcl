# decoder_top floorplan: two rows of eight tiles around the spine, pins, taps and placement regions
source flow/scripts/settings.tcl
source $level_dir/scan.tcl

read_top_lefs
read_corners
read_verilog $out/1_synth.v
link_design $top
setup_design
read_constraints

# Netlist clean-up
remove_buffers
scan_replace_top

# Die from the tile
# Every x is a multiple of 0.432 um (8 sites, 9 M5 tracks), so each tile's
# pins stay on the top's M5 tracks, and every y a multiple of 0.54 um (a row
# pair).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

set margin_x [snap_up $edge_margin_x 0.432]
set margin_y [snap_up $edge_margin 0.54]
set column_pitch [snap_up [expr {$tile_width + $channel_width}] 0.432]
set south_y $margin_y
set spine_bottom [expr {$south_y + $tile_height}]
set north_y [snap_up [expr {$spine_bottom + $spine_height}] 0.54]
set spine_top $north_y
set die_width [snap_up [expr {2 * $margin_x + ($tile_columns - 1) * $column_pitch + $tile_width}] 0.432]
set die_height [snap_up [expr {$north_y + $tile_height + $margin_y}] 0.54]
puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height [expr {$column_pitch - $tile_width}] [expr {$spine_top - $spine_bottom}] $die_width $die_height]

# The strips at the west and east ends hold the pin buffers of the transit
# bus and the spine, and a strap pair of the grid runs down each
set core_x $core_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_margin [expr {$die_width - $core_x}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Tiles
# Tile s decodes stream s: column s mod 8, north row for s < 8. South tiles
# are mirrored (MX), so both rows face the spine with their pin edge.
for {set stream 0} {$stream < 2 * $tile_columns} {incr stream} {
  set column [expr {$stream % $tile_columns}]
  set x [expr {$margin_x + $column * $column_pitch}]
  if {$stream < $tile_columns} {
    place_macro -macro_name [format $tile_instance $stream] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [format $tile_instance $stream] -location [list $x $south_y] -orientation MX -exact
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# The strips beside the south row's end tiles hold nothing of their own.
# A cell there leaves only through the spine or on M6, and hold buffers
# that spilled into them crowded the west end, so their rows and taps go.
# A placement blockage would not do: the placer counts every blockage into
# each fence's fixed area.
set strip_top [expr {round(($spine_bottom + $tile_halo) * $dbu)}]
set west_end [expr {round(($margin_x - $tile_halo) * $dbu)}]
set east_end [expr {round(($die_width - $margin_x + $tile_halo) * $dbu)}]
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $strip_top || ([$box xMax] > $west_end && [$box xMin] < $east_end)} continue
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr strip_rows
}
puts "floorplan: $strip_rows rows removed beside the south row's end tiles"

# Pins and placement regions
source $level_dir/pins.tcl
source $level_dir/regions.tcl
source $level_dir/transit.tcl


save_stage 2_floorplan
