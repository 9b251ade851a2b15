# Parasitics of the routed database, for the ECO
#
# Extraction rewrites the routed wires in memory and drops the router's
# patches. A detailed route after it in the same session met 400,000
# markers in its first pass, so the ECO reads this SPEF instead.
source flow/scripts/settings.tcl

read_db $out/7_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_route.spef
