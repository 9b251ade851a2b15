# Abstract LEF of the finished level
source flow/scripts/settings.tcl

read_db $out/final.odb
write_abstract_lef -bloat_occupied_layers $out/$top.lef
