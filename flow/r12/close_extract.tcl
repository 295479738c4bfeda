# parasitics of the routed database for the closing ECO, with the via resistances of sign-off's
# extraction (the technology LEF gives the cut layers none)
# Extraction rewrites the wires that it reads, so it runs in a session of its own and the database
# is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSE_INPUT).odb 5_route.sdc

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_close_$::env(CLOSE_ROUND).spef
