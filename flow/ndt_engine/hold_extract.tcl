# EXTRACTION FOR THE TOP'S HOLD ROUND
# The top after its ECO stage (5_6_eco.odb) is extracted in a session that
# writes no database, since OpenRCX rewrites the wires that it extracts (see
# flow/ndt_engine/eco.tcl). The hold round (hold.tcl) reads this file for
# both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_7_hold_before.spef
