# decoder_top's Liberty view at one corner from flat timing of both levels (sta)
#
# The view is written from the session of the project's flat timing: the
# top's netlist and SPEF with every tile read as its own netlist and SPEF.
# A view written with the tiles' own Liberty views took their scalar arcs,
# which assume a 60 ps edge at every tile pin, where the top's pin buffers
# give 16 to 54 ps: on run 45 that left 85 arcs at SS up to 12.2 ps from
# flat timing at the scan ports and in the clock's earliest insertion.
# Flat, the writer also finds the earliest and latest register of each
# clock among the tiles' own, with no macro in between.
#
# As in the flow's view script (flow/scripts/timing_model.tcl), the SDC puts
# a fixed transition on the inputs instead of a driver (flow_timing_model),
# leaves scan_en free as the flow does, and the top adds its own source
# latency.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set view_dir [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
if {$corner ni {SS TT FF}} { error "handoff liberty: unknown corner $corner" }
set ::env(FLAT_CORNER) $corner
set ::env(FLAT_OUT) $view_dir/work/liberty_$corner
# The port budgets count from the reference pins that the top's own session
# chose (flat timing's reference step, which the make rule runs first). With
# the tiles' registers in the mean, another register became the reference,
# and every clock-to-output arc of run 45's view at SS came out 10 to 13 ps
# above flat timing.
if {![info exists ::env(FLAT_REFERENCE)]} { error "handoff liberty: no FLAT_REFERENCE" }
set ::env(SIGNOFF_MODE) func
set ::flow_timing_model 1
set ::flow_free_scan_enable 1
set flat_load_only 1
source scripts/flat_timing.tcl

set_clock_latency -source 0 [all_clocks]
set view_file $view_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $view_file
if {![file exists $view_file]} { error "handoff liberty: no $view_file written" }
puts "handoff liberty: $view_file from flat timing of $top_netlist and $tile_netlist ([llength $tiles] instances) at $corner"
exit 0
