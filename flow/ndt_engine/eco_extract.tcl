# EXTRACTION FOR THE TOP'S ECO
# The routed and filled top is extracted in a session that writes no
# database, since OpenRCX rewrites the wires that it extracts (see
# flow/ndt_engine/eco.tcl). The ECO's repair reads this file for both
# corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
