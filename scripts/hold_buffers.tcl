# Hold buffers of a database by the group of the endpoint that each serves
#
#   DB=build/decoder_top/6_grt.odb openroad -exit -no_init scripts/hold_buffers.tcl
#
# A hold buffer is a cell that repair_hold named hold* (or the ECO
# eco_hold_*). Each is followed forward through buffers, inverters and delay
# cells on nets of one load to the pin it serves: a flip-flop (counted under
# its placement group, or 'no group'), a tile pin or an output port. A
# buffer whose chain ends elsewhere is counted as 'branching'. The script
# fails if the database holds no hold buffer.
if {![info exists ::env(DB)]} { error "hold_buffers: set DB to a database" }
read_db $::env(DB)
set block [ord::get_db_block]
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^(hold|eco_hold_)[0-9]} [$inst getName]]} continue
  incr total
  set current $inst
  set class ""
  for {set step 0} {$step < 50 && $class eq ""} {incr step} {
    set output "NULL"
    foreach iterm [$current getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
    if {$output eq "NULL"} { set class "unconnected"; break }
    if {[llength [$output getBTerms]]} { set class "output port"; break }
    set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} { set class "branching"; break }
    set next [[lindex $loads 0] getInst]
    set master [$next getMaster]
    if {[$master isBlock]} { set class "tile pin"; break }
    if {[$master isSequential]} {
      set group [$next getGroup]
      set class [expr {$group eq "NULL" ? "no group" : [regsub {_[0-9]+$} [$group getName] {_*}]}]
      break
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { set class "logic"; break }
    set current $next
  }
  if {$class eq ""} { set class "chain over 50 cells" }
  dict incr counts $class
}
if {!$total} { error "hold_buffers: no hold buffer in $::env(DB)" }
puts "hold_buffers: $total hold buffers in $::env(DB)"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %-24s %6d" $class $count]
}
