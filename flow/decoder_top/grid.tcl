# decoder_top grid: M8/M9 mesh, M7 straps, M6 straps over the tiles, M1/M2 rails in the spine and channels
#
# M6 straps cover every tile and drop onto its M5 strap pins. They stop at
# the tiles, because in the spine M6 belongs to the buses and runs parallel
# to the rails anyway. The rails reach the M7 straps through via stacks.

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins

# M7 straps repeat eight times per column, and one pair sits in the middle of
# every channel, so the rails there have a strap to climb to
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
}
lassign [lindex [lsort -integer -index 0 $edges] 0] first_left first_right
set second_left [lindex [lsort -integer -unique [lmap edge $edges { lindex $edge 0 }]] 1]
set column_pitch [expr {double($second_left - $first_left) / $dbu}]
set channel_centre [expr {($first_right + $second_left) / 2.0 / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_pitch_m7 [expr {$column_pitch / 8}]
set pair_width [expr {2 * $strap_width_m7 + $strap_spacing_m7}]
set strap_offset_m7 [expr {fmod($channel_centre - $pair_width / 2 - $core_left, $strap_pitch_m7)}]
add_pdn_stripe -grid top -layer M7 -width $strap_width_m7 -spacing $strap_spacing_m7 \
  -pitch $strap_pitch_m7 -offset $strap_offset_m7

# One more pair just inside each end of the core, since the pin buffers
# there were 6 um of rail from the first strap and saw the worst drop
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
add_pdn_stripe -grid top -layer M7 -width $strap_width_m7 -spacing $strap_spacing_m7 \
  -pitch [expr {$core_width - $pair_width - 2 * $edge_strap_inset}] -offset $edge_strap_inset -number_of_straps 2

add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0

# Connections
# The kit's default via arrays break cut spacing on V6 and V8, so those
# connections get an explicit cut pitch, the rails' stacks up to M7 too.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_stripe -grid tiles -layer M6 -width $strap_width_m6 -spacing $strap_spacing_m6 \
  -pitch $strap_pitch_m6 -offset 1.0
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
