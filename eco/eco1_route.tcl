# detailed route of the nets that the ECO changed; every other net keeps its wires
# ECO_INPUT names the database to start from and ECO_OUTPUT the one to write. Where an earlier
# attempt stopped with DRT-1231 (a pin without access point) on a net that was not changed, the
# pin is listed in ECO_REROUTE, and the wires of its net are destroyed here so that it is routed
# again too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]

set reroute {}
if {[file exists $::env(ECO_REROUTE)]} {
  set list_file [open $::env(ECO_REROUTE)]
  foreach pin [split [string trim [read $list_file]] \n] {
    set split_at [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split_at - 1}]]]
    if {$inst == "NULL"} {
      error "eco1: no cell for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split_at + 1}] end]] getNet]
    if {$net == "NULL"} {
      error "eco1: pin $pin has no net"
    }
    lappend reroute [$net getName]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $list_file
}
puts "eco1: [llength $reroute] more nets routed again"

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco1: $unrouted nets without wires"

# One pass of the router. On the unchanged release 1.0 wires its first pass already reads 554
# markers, at tile edges all over the die, where sign-off's checker finds none; later passes
# would rip up the nets beside them. Sign-off's own checker judges the result afresh.
source $::env(PRE_GLOBAL_ROUTE_TCL)
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1 -droute_end_iter 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
