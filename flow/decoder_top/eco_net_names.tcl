# decoder_top ECO on the finished database: nets named like an instance get an _out suffix
#
# Databases built before the clock tree named its nets apart from their
# buffers have trunk and delay nets that share a buffer's name, which no
# Verilog reader accepts. Renaming changes no cell and no wire, so the GDS
# stays as it is; the database, DEF, netlist and SPEF are written again.
source flow/scripts/settings.tcl

set ::clock_tree_built 1
load_stage $out/final.odb

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_out] ne "NULL"} { error "eco: ${name}_out exists already" }
  $net rename ${name}_out
  incr renamed
}
puts "eco: $renamed nets renamed"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
