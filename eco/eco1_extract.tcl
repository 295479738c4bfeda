# parasitics of the routed ECO database, written as SPEF
# Extraction rewrites the wires that it reads (orderWires), so it runs in a session of its own and
# the database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
