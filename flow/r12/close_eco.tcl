# one round of the closing ECO on the routed release 1.2 database: in the first round the wire
# widths of the clock trunk rule and the clock latency of the late port registers and memories, in
# every round slew and hold, then legalization of the new and resized cells and global routes of
# the nets that changed; every other net keeps its wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSE_INPUT).odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_close_$::env(CLOSE_ROUND).spef
}
est::set_parasitics_src placement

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

proc cell_state {inst} {
  list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc report_figures {label} {
  puts "close: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

report_figures "start"
report_check_types -max_slew -max_capacitance -violators

remove_fillers
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set changed {}

if {$::env(CLOSE_EDITS)} {
  # Trunk widths. The deck allows no width on M4 to M7 that is an even multiple of the layer's
  # minimum, and the double-width rule left line ends of that width on M4 and M5 beside the root
  # buffer. Each such width becomes the width of a wire across two tracks (three times the minimum).
  # On M1 to M3 the rule's wires are the gates' pin access, where a rerouted double-width M2 wire
  # came 9 nm from a neighbour's (M2.S.1) with the router reporting none, so those take the layer's
  # width and keep the double spacing. The nets with the rule are routed again.
  foreach rule [$block getNonDefaultRules] {
    set widened 0
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule == "NULL"} {
        continue
      }
      set minimum [$layer getWidth]
      set width [$layer_rule getWidth]
      if {$layer_name in {M1 M2 M3} && $width > $minimum} {
        $layer_rule setWidth $minimum
      } elseif {$layer_name ni {M1 M2 M3} && $width % (2 * $minimum) == 0} {
        $layer_rule setWidth [expr {$width + $minimum}]
      } else {
        continue
      }
      puts "close: rule [$rule getName] $layer_name width $width -> [$layer_rule getWidth]"
      set widened 1
    }
    if {$widened} {
      foreach net [$block getNets] {
        if {[$net getNonDefaultRule] == $rule} {
          lappend changed $net
        }
      }
    }
  }

  # Port registers that the clock reaches more than 40 ps after the mean of the core_clk port
  # registers move to the nearest leaf buffer of the same tree that is within 15 ps of the mean. A
  # leaf buffer left with dummy loads alone is removed with them.
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|ring_clk|ref_clk|scan_.*|test_mode|.*rst_n)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set port_cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "" && $inst != "NULL" && ![[$inst getMaster] isBlock]} {
      dict set port_cells [$inst getName] 1
    }
  }
  set port_clocks {}
  foreach name [dict keys $port_cells] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin ne "" && [get_full_name [get_property $clock_pin clocks]] eq "core_clk"} {
      lappend port_clocks [list $name [get_property $clock_pin arrival_max_rise]]
    }
  }
  set total 0.0
  foreach entry $port_clocks {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $port_clocks]}]
  puts "close: [llength $port_clocks] core_clk port registers, mean clock arrival [format %.1f $mean] ps"

  proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
  }

  set old_leaves {}
  set moved_registers 0
  foreach entry $port_clocks {
    lassign $entry name latency
    if {$latency <= $mean + 40.0} {
      continue
    }
    set register [$block findInst $name]
    set clock_iterm [$register findITerm CLK]
    set leaf [driver_of [$clock_iterm getNet]]
    if {![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$leaf getName] -> tree]} {
      error "close: $name is clocked by [$leaf getName], no leaf buffer"
    }
    set target "NULL"
    foreach candidate [$block getInsts] {
      if {$candidate == $leaf || ![string match "clkbuf_leaf_*_$tree" [$candidate getName]]
          || abs([get_property [get_pins [$candidate getName]/Y] arrival_max_rise] - $mean) > 15.0} {
        continue
      }
      if {$target == "NULL" || [distance $register $candidate] < [distance $register $target]} {
        set target $candidate
      }
    }
    if {$target == "NULL"} {
      error "close: no leaf buffer of $tree near the mean for $name"
    }
    set target_net [[$target findITerm Y] getNet]
    lappend changed [$clock_iterm getNet] $target_net
    $clock_iterm disconnect
    $clock_iterm connect $target_net
    puts "close: $name at [format %.1f $latency] ps moved from [$leaf getName] to [$target getName],\
      [format %.1f [expr {[distance $register $target] / 1000.0}]] um away"
    incr moved_registers
    if {[lsearch -exact $old_leaves $leaf] < 0} {
      lappend old_leaves $leaf
    }
  }
  if {$moved_registers > 8} {
    error "close: $moved_registers port registers moved, expected at most 8"
  }
  foreach leaf $old_leaves {
    set leaf_net [[$leaf findITerm Y] getNet]
    set loads {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm getInst] != $leaf} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength [lsearch -all -inline -not -glob [lmap load $loads {$load getName}] clkload*]] == 0} {
      lappend changed [[$leaf findITerm A] getNet]
      foreach load $loads {
        puts "close: dummy load [$load getName] removed"
        odb::dbInst_destroy $load
      }
      puts "close: [$leaf getName] removed"
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
  }

  # Memories that the clock reaches after 340 ps: the last delay buffer of the memory's own chain is
  # taken out and the memory's clock driver is upsized.
  set memory_driver BUFx16f_ASAP7_75t_SL
  set memory_drivers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[arrival $pin_name] > 340.0} {
        set driver [driver_of [$iterm getNet]]
        if {[lsearch -exact $memory_drivers $driver] < 0} {
          puts "close: $pin_name at [format %.1f [arrival $pin_name]] ps, driver [$driver getName]"
          lappend memory_drivers $driver
        }
      }
    }
  }
  foreach driver $memory_drivers {
    set delay [driver_of [[$driver findITerm A] getNet]]
    if {![string match *_delay_* [$delay getName]]} {
      error "close: [$delay getName] ahead of [$driver getName] is no delay buffer"
    }
    set above [[$delay findITerm A] getNet]
    set below [[$delay findITerm Y] getNet]
    foreach iterm [$below getITerms] {
      if {[$iterm getInst] != $delay} {
        $iterm disconnect
        $iterm connect $above
      }
    }
    puts "close: [$delay getName] removed ahead of [$driver getName]"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $below
    lappend changed $above
    if {[[$driver getMaster] getName] ne $memory_driver} {
      replace_cell [$driver getName] $memory_driver
    }
  }
  report_figures "clock edits"
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {cap slew} -digits 1

# Slew. repair_design reads the estimate, not the extraction, of a net that it has not changed,
# so it misses the long routed nets that break the limit. Each such net's inverter or buffer is
# upsized, and any other driver gets a buffer beside it.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slew_nets {}
set slew_buffers 0
foreach pin_name [slew_violators] {
  set net [sta::sta_to_db_net [[get_pins $pin_name] net]]
  if {[lsearch -exact $slew_nets $net] < 0 && [$net getSigType] ne "CLOCK"} {
    lappend slew_nets $net
  }
}
foreach net $slew_nets {
  set driver [driver_of $net]
  set master [[$driver getMaster] getName]
  if {[regexp {^(INV|BUF)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> kind flavor]} {
    set stronger [expr {$kind eq "INV" ? "INVx6_ASAP7_75t_$flavor" : "BUFx6f_ASAP7_75t_$flavor"}]
    replace_cell [$driver getName] $stronger
    puts "close: slew on [$net getName], [$driver getName] $master -> $stronger"
  } else {
    lassign [$driver getLocation] x y
    incr slew_buffers
    insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_SL -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name close_slew_$slew_buffers -net_name close_slew_net_$slew_buffers
    puts "close: slew on [$net getName], buffer after [$driver getName] $master"
  }
  lappend changed $net
}
if {[llength [slew_violators]] > 0} {
  report_check_types -max_slew -violators
  error "close: slew limits still broken"
}
report_figures "slew repair"
repair_timing -hold -hold_margin 6 -setup_margin 31
report_figures "hold repair"
report_check_types -max_slew -max_capacitance -violators

# new and resized cells are legalized, every other cell stays where it is
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
    if {$status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst $status
    }
  } elseif {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# nets whose pins changed or whose cells moved or changed size
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      lappend changed $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    lappend changed $net
  }
}

# Unchanged wires on M1 or M2 across a new or moved cell would short to its pins, so those nets
# are routed again too. Only nets with a pin within 5 um of such a cell are searched.
proc crosses {net box} {
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set walk [odb::new_dbWirePathItr]
  $walk begin [$net getWire]
  set hit 0
  while {!$hit && [$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] in {M1 M2}
          && [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
          && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        set hit 1
        break
      }
    }
  }
  odb::delete_dbWirePathItr $walk
  return $hit
}

set changed [lsort -unique $changed]
set reach 5000
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL" || [lsearch -exact -sorted $changed $net] >= 0 || [llength [$net getITerms]] == 0} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {$x0 - $reach > [$box xMax] || $x1 + $reach < [$box xMin] || $y0 - $reach > [$box yMax] || $y1 + $reach < [$box yMin]} {
      continue
    }
    if {[crosses $net $box]} {
      lappend changed $net
      break
    }
  }
}

set changed [lsort -unique $changed]
set changed_names {}
foreach net $changed {
  lappend changed_names [$net getName]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "close: [llength $new_cells] new, moved or resized cells, [llength $changed] nets routed again"
set names [open $::env(RESULTS_DIR)/5_6_close_nets_$::env(CLOSE_ROUND).txt w]
puts $names [join [lsort $changed_names] \n]
close $names
global_route -end_incremental
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_6_close_grt_$::env(CLOSE_ROUND).odb
