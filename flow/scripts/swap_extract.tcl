# parasitics of the repaired database for the threshold swaps, written as SPEF
# As for the ECO, extraction runs in a session of its own because it rewrites the wires it reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_swap.odb 5_route.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_swap.spef
