# Worst setup at SS and hold at FF of ECO 1's new and changed paths, in ps, on its final database
source flow/scripts/settings.tcl

set ::clock_tree_built 1
load_stage $out/final.odb $out/final.spef
foreach {label pattern} {
  "request to ERASE_MASK" "erase_mask*_reg/D"
  "ERASE_MASK to mask copies" "stream*mask_copy_reg/D"
  "erasure compares" "column_out_erasure*_reg/D"
  "read data" "registers.read_hold*_reg/D"
} {
  foreach {corner side check} {SS max setup FF min hold} {
    set path [lindex [find_timing_paths -to [get_pins $pattern] -path_delay $side -corner $corner -group_path_count 1] 0]
    puts [format "eco1 paths: %-26s %s %-5s %7.1f  %s -> %s" $label $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
