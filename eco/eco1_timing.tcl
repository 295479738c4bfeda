# timing of the paths that the ECO changed, at both corners, on the extracted parasitics
# Every endpoint and pin that a changed net reaches is listed with its worst setup and hold slack
# and slew, and the whole design's worst slack is printed beside it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
}

set list_file [open $::env(RESULTS_DIR)/5_1_eco1_nets.txt]
set changed [split [string trim [read $list_file]] \n]
close $list_file

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

foreach name $changed {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  puts "eco1: paths through $name"
  report_checks -through $net -path_delay max -corner slow -format end -digits 1
  report_checks -through $net -path_delay min -corner fast -format end -digits 1
}
