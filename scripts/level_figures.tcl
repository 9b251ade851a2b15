# Figures of a level's final database that the sign-off command does not judge
#
#   LEVEL=decoder_tile openroad -exit -no_init scripts/level_figures.tcl
#
# DB (OUT/final.odb, OUT defaults to build/LEVEL) and SIGNOFF_REPORT
# (build/signoff/LEVEL/report.json) may be set in the environment.

package require json

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting LEVEL ""]
if {$level eq ""} {
  puts "FAIL level figures: LEVEL is not set"
  exit 1
}
set out [setting OUT build/$level]
set database [setting DB $out/final.odb]
set report_file [setting SIGNOFF_REPORT build/signoff/$level/report.json]
source flow/$level/expect.tcl

set rows {}
set failures 0
proc row {figure value limit verdict} {
  lappend ::rows [list $figure $value $limit $verdict]
  if {$verdict ne "PASS"} { incr ::failures }
}

proc print_table {} {
  puts [format "%-36s %-34s %-26s %s" figure value limit verdict]
  foreach row $::rows {
    puts [format "%-36s %-34s %-26s %s" {*}$row]
  }
  if {$::failures} {
    puts "FAIL level figures: $::level, $::failures of [llength $::rows] figures missed or missing"
    exit 1
  }
  puts "PASS level figures: $::level, all [llength $::rows] figures"
}

puts "level figures: $level, database $database"
if {![file exists $database]} {
  puts "level figures: $database does not exist"
  row database "missing" "" FAIL
  print_table
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Standard cells by threshold flavor. Taps, fill and decap (LEF classes
# CORE WELLTAP and CORE SPACER) and macros are left out of the count.
set cells 0
set slvt 0
set taps 0
set fill 0
set placed_area 0.0
set tiles {}
set tile_master [expr {[info exists expect_tile_master] ? $expect_tile_master : ""}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "CORE_SPACER"} {
    incr fill
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    if {[$master getName] eq $tile_master} { lappend tiles $inst }
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
row "SLVT share of standard cells" [format "%d of %d (%.2f%%)" $slvt $cells $share] \
  [format "at most %.0f%%" [expr {100 * $expect_slvt_max}]] \
  [expr {$cells && $share <= 100 * $expect_slvt_max ? "PASS" : "FAIL"}]
puts "level figures: $taps taps and $fill fill and decap cells are not counted as standard cells"

# Placed utilization: cells, taps and macros over the core, without fill
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $placed_area / $core_area}]
lassign $expect_utilization low high
row "placed utilization" [format "%.1f%% of %.0f um2" $utilization $core_area] \
  [format "%.0f%% to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]] \
  [expr {$utilization >= 100 * $low && $utilization <= 100 * $high ? "PASS" : "FAIL"}]

# Channels between neighbouring tiles of a row, and the spine between the rows
if {[info exists expect_tile_count]} {
  if {[llength $tiles] != $expect_tile_count} {
    row tiles "[llength $tiles] $expect_tile_master instances" "exactly $expect_tile_count" FAIL
  } else {
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set north {}
    set south {}
    foreach tile $tiles {
      set box [$tile getBBox]
      set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      if {([$box yMin] + [$box yMax]) / 2.0 > $middle} { lappend north $entry } else { lappend south $entry }
    }
    foreach name {north south} {
      set sorted [lsort -integer -index 0 [set $name]]
      set widths {}
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        lappend widths [expr {([lindex $sorted $i 0] - [lindex $sorted [expr {$i - 1}] 1]) / $dbu}]
      }
      if {![llength $widths]} {
        row "channels, $name row" "no two tiles" "" FAIL
        continue
      }
      set widest [tcl::mathfunc::max {*}$widths]
      set narrowest [tcl::mathfunc::min {*}$widths]
      row "channels, $name row ([llength $widths])" [format "%.3f to %.3f um" $narrowest $widest] \
        [format "at most %.0f um" $expect_channel_max] \
        [expr {$narrowest > 0 && $widest <= $expect_channel_max ? "PASS" : "FAIL"}]
    }
    set spine_bottom [tcl::mathfunc::max {*}[lmap entry $south { lindex $entry 3 }]]
    set spine_top [tcl::mathfunc::min {*}[lmap entry $north { lindex $entry 2 }]]
    set spine [expr {($spine_top - $spine_bottom) / $dbu}]
    row "spine height" [format "%.3f um" $spine] [format "at least %.0f um" $expect_spine_min] \
      [expr {$spine >= $expect_spine_min ? "PASS" : "FAIL"}]
  }
}

# Static IR drop per rail, as the sign-off run reports it, against this level's
# share of the specification's 3%, taken from the level's locked limits
set limits_file signoff/$level.limits.toml
set ir_limit ""
if {[file exists $limits_file]} {
  set handle [open $limits_file]
  regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read $handle] -> ir_limit
  close $handle
}
if {$ir_limit eq ""} {
  row "IR drop" "no ir_drop_pct in $limits_file" "" FAIL
} elseif {![file exists $report_file]} {
  puts "level figures: no sign-off report at $report_file"
  row "IR drop" "no sign-off report" "at most $ir_limit%" FAIL
} else {
  set handle [open $report_file]
  set report [json::json2dict [read $handle]]
  close $handle
  # The report lists the files it judged with their SHA-256
  if {[dict exists $report inputs $database]} {
    set digest [lindex [exec sha256sum $database] 0]
    if {$digest ne [dict get $report inputs $database]} {
      row "sign-off report" "of another database" "of this database" FAIL
    }
  } else {
    puts "level figures: the sign-off report does not list $database, so it may be of another database"
  }
  set rails {}
  if {[dict exists $report checks ir items]} {
    foreach item [dict get $report checks ir items] {
      if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
      lappend rails $net
      if {[regexp {^([0-9.eE+-]+) %} [dict get $item text] -> drop]} {
        row "IR drop, $net" [format "%.3f%% (sign-off: %s)" $drop [dict get $item status]] "at most $ir_limit%" \
          [expr {$drop <= $ir_limit ? "PASS" : "FAIL"}]
      } else {
        puts "level figures: $net has no drop in the sign-off report: [dict get $item text]"
        row "IR drop, $net" "not measured" "at most $ir_limit%" FAIL
      }
    }
  }
  if {![llength $rails]} {
    set reason "not in the sign-off report"
    if {[dict exists $report checks ir items]} {
      set reason [join [lmap item [dict get $report checks ir items] { dict get $item text }] "; "]
    }
    row "IR drop" $reason "at most $ir_limit%" FAIL
  }
}

print_table
