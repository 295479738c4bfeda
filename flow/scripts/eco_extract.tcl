# parasitics of the routed database for the ECO, written as SPEF
# Extraction rewrites the wires that it reads (orderWires), so it runs in a session of its own and
# the database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
