# routed-database ECO: slew, setup and hold repair on the extracted parasitics, then a detailed route
# from the global routes, which change only for the nets that the repairs changed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Nets that the repairs change are estimated from their placement, since they have no wires until
# they are routed again. Every other net keeps its extracted parasitics.
est::set_parasitics_src placement
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -max_capacitance -violators

# pins of every net and place and size of every cell, before any change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

global_route -start_incremental

# At double width the wire from the M7 pin to the root buffer leaves notched shapes that break the
# rectangle-only rule on M5 and M7. That net is a few microns long, so it takes the default width;
# the trunk net behind the root buffer keeps its rule.
set clock_pin_net [$block findNet core_clk]
$clock_pin_net setNonDefaultRule NULL
set changed [list $clock_pin_net]

# The margins cover the difference between this extraction and sign-off's (Sizes and margins).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 4

# new and resized cells are legalized, every other cell stays where it is
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# a net is routed again when its pins changed or one of its cells moved or changed size
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      lappend changed $net
    }
  }
}
set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets changed"
global_route -end_incremental

# Every signal net is then routed again from its global route. A detailed route that kept the wires
# of the unchanged nets stopped in its third pass with DRT-1231, a pin without access point on a net
# that the repairs had not touched.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
