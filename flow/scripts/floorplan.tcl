# Floorplan: netlist to sized core with rows, tracks, pins and taps
source flow/scripts/settings.tcl
source flow/scripts/scan.tcl

read_kit_lefs
read_corners
read_verilog $out/1_synth.v
link_design $top
setup_design
read_constraints

# Netlist clean-up
# ABC's buffers are removed here, so that placement-aware repair rebuffers.
remove_buffers
scan_replace

# Core size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {sqrt($core_area * $aspect_height / $aspect_width)}]
set core_width [expr {$core_area / $core_height}]

# The width is rounded to 0.432 um (8 sites, 9 M5 tracks) and the height to
# 0.54 um (a row pair), so the edges sit on the site and track grid and the
# rails alternate evenly
set core_width [expr {round($core_width / 0.432) * 0.432}]
set core_height [expr {round($core_height / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Pins
run_hook pins

# Taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

run_hook floorplan
save_stage 2_floorplan
