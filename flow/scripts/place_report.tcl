source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# legal placement and connected supplies, or the stage fails
check_placement -verbose
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not on a supply net"
}

# global route of the placed design, for the overflow figure
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
estimate_parasitics -global_routing
orfs_write_db $::env(RESULTS_DIR)/3_6_place_groute.odb

# timing at the slow corner
set path $::env(REPORTS_DIR)/3_place_timing.rpt
set report [open $path w]
puts $report "[file tail $::env(RESULTS_DIR)]: 3_place.odb after global route, ideal clocks"
close $report
set register_clocks [all_registers -clock_pins]
set commands [list \
  {report_tns} \
  {report_wns} \
  {report_worst_slack -max} \
  {report_worst_slack -min} \
  {report_checks -path_delay max -corner slow -group_path_count 5 -format end} \
  {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1} \
  [list report_checks -path_delay max -corner slow -from $register_clocks -group_path_count 5 -format end] \
  [list report_checks -path_delay max -corner slow -from $register_clocks -fields {slew cap fanout} -digits 1] \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
  {report_design_area}]
foreach command $commands {
  tee -append -file $path $command
}
