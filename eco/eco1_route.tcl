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

# The router holds every net with a non-default rule to that rule's spacing. On the unchanged
# release 1.0 wires its first pass read 554 markers, most of them between clock nets with the
# double-spacing rule and their neighbours, where sign-off's checker (which keeps those nets to
# the LEF's spacing) finds none, and its later passes ripped up nets beside them. Each rule's
# spacing is set to the layer's own for the route and put back after it. The rules stay on their
# nets, since a net without its rule is written back at the default width (the clock trunk at
# half its width).
set spacings {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule != "NULL" && [$layer_rule getSpacing] != [$layer getSpacing]} {
      lappend spacings $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
puts "eco1: [expr {[llength $spacings] / 2}] rule spacings set to their layers' for the route"

source $::env(PRE_GLOBAL_ROUTE_TCL)
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1

foreach {layer_rule spacing} $spacings {
  $layer_rule setSpacing $spacing
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
