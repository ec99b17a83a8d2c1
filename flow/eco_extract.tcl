# ---------------------------------------------------------------
# eco_extract.tcl : parasitics of the routed tile for its ECO
# ---------------------------------------------------------------

source flow/load.tcl

read_db $build/5_3_route.odb

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own and the ECO reads the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_3_route.spef
