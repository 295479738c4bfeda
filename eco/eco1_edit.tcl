# Release 1.1 on the release 1.0 final database: CONTROL[1], the scrub log mask, added by hand.
# The new register and its gates are connected by name to the nets that the 1.0 netlist already
# has. Each anchor is checked against the structure it is expected to have, so that the script
# stops instead of patching the wrong net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco1_start.odb 5_0_eco1_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "eco1: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco1: net [$net getName] has no cell driver"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco1: [$inst getName] is $master, expected $pattern"
  }
}

# the net before any buffers that the repairs put in front of it
proc unbuffered {net} {
  while {[string match BUF* [[[driver $net] getMaster] getName]]} {
    set net [pin_net [driver $net] A]
  }
  return $net
}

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

# state of release 1.0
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

# CONTROL[0] and its write enable
set control [find_cell {u_regs.scrub_enable$_SDFFE_PP0P_}]
set control_next [driver [pin_net $control D]]
expect_master $control_next OA211x*
set control_write [pin_net $control_next A2]
set core_reset_n [pin_net $control_next C]
if {[[driver [unbuffered $core_reset_n]] getName] ne {u_clock.u_core_reset.reset$_DFF_P_}} {
  error "eco1: pin C of [$control_next getName] is not the inverted core reset"
}
set write_data_n [pin_net [find_cell {u_regs.command_wdata\[1\]$_DFFE_PP_}] QN]

# register read: the execute state, a read command and the CONTROL address. The write enable is
# execute_write and the two halves of the address decode.
set write_decode [driver $control_write]
expect_master $write_decode AND3x*
set execute_write [driver [pin_net $write_decode A]]
expect_master $execute_write AND3x*
set address_low [pin_net $write_decode B]
set address_high [pin_net $write_decode C]
set state_1_n [pin_net $execute_write A]
set state_0 [pin_net $execute_write C]
set command_write_n [pin_net [find_cell {u_regs.command_write$_DFFE_PP_}] QN]
if {$state_1_n != [pin_net [find_cell {u_regs.state\[1\]$_SDFFE_PP0P_}] QN]} {
  error "eco1: pin A of [$execute_write getName] is not state\[1\] inverted"
}
if {[pin_net [driver $state_0] A] != [pin_net [find_cell {u_regs.state\[0\]$_SDFFE_PP0P_}] QN]} {
  error "eco1: pin C of [$execute_write getName] is not state\[0\]"
}
if {[pin_net [driver [pin_net $execute_write B]] A] != $command_write_n} {
  error "eco1: pin B of [$execute_write getName] is not command_write"
}
set read_data [find_cell {u_regs.access_rdata\[1\]$_DFFE_PP_}]
set read_data_next [pin_net $read_data D]

# log rule: the push is the store decision less the room, and the store decision arrives inverted
set push_gate [driver [$block findNet u_log.push]]
expect_master $push_gate NOR2x*
set store_wanted_n [unbuffered [pin_net $push_gate B]]
set store_gate [driver $store_wanted_n]
expect_master $store_gate OA33x*
set event_scrub [$block findNet {u_log.entry\[9\]}]
set event_class_0 [$block findNet {u_log.entry\[10\]}]
if {[pin_net [driver $event_scrub] A] == "NULL" || [pin_net [driver $event_class_0] A] == "NULL"} {
  error "eco1: log entry bits 9 and 10 have no driver"
}

# Fill is taken out here and put back after the detailed route, as in the release 1.0 flow. With
# fill in place the router reads hundreds of M1 spacing markers between fill and cell pins.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc new_cell {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# CONTROL[1]: a scan flop on the leaf clock net of CONTROL[0], next to it in its chain
set mask_n [new_net u_regs.scrub_log_mask_n]
set mask [new_net u_regs.scrub_log_mask]
set mask_load_n [new_net u_regs.scrub_log_mask_load_n]
set mask_next [new_net u_regs.scrub_log_mask_next]
set control_n [pin_net $control QN]
set chain_next {}
foreach iterm [$control_n getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "eco1: CONTROL\[0\] drives [llength $chain_next] scan inputs, expected 1"
}
set chain_next [lindex $chain_next 0]
$chain_next disconnect
$chain_next connect $mask_n

set mask_flop [new_cell {u_regs.scrub_log_mask$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R [list \
  CLK [pin_net $control CLK] SE [pin_net $control SE] SI $control_n D $mask_next QN $mask_n]]
set mask_inverter [new_cell eco1_scrub_log_mask_inv INVx2_ASAP7_75t_R [list A $mask_n Y $mask]]
set mask_load [new_cell eco1_scrub_log_mask_load NAND2x1_ASAP7_75t_R [list \
  A $write_data_n B $control_write Y $mask_load_n]]
set mask_hold [new_cell eco1_scrub_log_mask_next OA211x2_ASAP7_75t_R [list \
  A1 $mask A2 $control_write B $mask_load_n C $core_reset_n Y $mask_next]]

# CONTROL read: bit 1 of the read data is 0 for CONTROL in release 1.0, so the mask is ORed in
set control_read [new_net u_regs.control_read]
set read_data_masked [new_net u_regs.access_rdata_1_next]
set read_decode [new_cell eco1_control_read AND5x1_ASAP7_75t_R [list \
  A $state_1_n B $command_write_n C $state_0 D $address_low E $address_high Y $control_read]]
[$read_data findITerm D] disconnect
[$read_data findITerm D] connect $read_data_masked
set read_merge [new_cell eco1_control_read_data AO21x1_ASAP7_75t_R [list \
  A1 $control_read A2 $mask B $read_data_next Y $read_data_masked]]

# log rule: a corrected scrub line under the mask is neither stored nor dropped. Class bit 0 with
# the scrub bit also selects poison lines, which are never stored anyway.
set store_wanted_n_1_0 [new_net u_log.store_wanted_n_unmasked]
[$store_gate findITerm Y] disconnect
[$store_gate findITerm Y] connect $store_wanted_n_1_0
set store_mask [new_cell eco1_log_scrub_mask AO31x2_ASAP7_75t_R [list \
  A1 $mask A2 $event_scrub A3 $event_class_0 B $store_wanted_n_1_0 Y $store_wanted_n]]

set new_cells [list $mask_flop $mask_inverter $mask_load $mask_hold $read_decode $read_merge $store_mask]

# Places. The register and its inverter stand beside CONTROL[0], and its next-state gate beside
# the write gate of CONTROL[0], 38 um north, as in release 1.0, so that the write enable stays
# short. The write-data gate stands beside the load of write data bit 1 nearest that gate, since
# that register's output is weak and a longer wire from it broke the 320 ps slew limit. The read
# gates stand beside the read data register, and the log gate beside the load of the store
# decision nearest its old driver: the store decision is the last setup path of release 1.0, so
# the gate must add as little wire as it can.
proc center_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc nearest_load {net anchor skip} {
  lassign [center_of [list $anchor]] anchor_x anchor_y
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $skip $inst] >= 0} {
      continue
    }
    lassign [center_of [list $inst]] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set data_load [nearest_load $write_data_n $control_next $new_cells]
set store_load [nearest_load $store_wanted_n $store_gate $new_cells]

set targets [list \
  $mask_flop [center_of [list $control]] \
  $mask_inverter [center_of [list $control]] \
  $mask_load [center_of [list $data_load]] \
  $mask_hold [center_of [list $control_next]] \
  $read_decode [center_of [list $read_data]] \
  $read_merge [center_of [list $read_data]] \
  $store_mask [center_of [list $store_load]]]

foreach {inst target} $targets {
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}

# every release 1.0 cell is locked, so that only the new cells move to free sites
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  puts "eco1: [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    puts "eco1: release 1.0 cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco1: $moved release 1.0 cells moved"
}

# only the nets whose pins changed lose their wires and get new global routes
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
# Nets whose wires cross a new cell on M1 or M2 would short to its pins or obstructions (the
# scan flop has M2 shapes), so they lose their wires as well. A net is looked at only when its
# pins lie within 5 um of the cell.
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

set reach 5000
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL" || [lsearch -exact $changed $net] >= 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set pins [list 1e12 1e12 -1e12 -1e12]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lassign $pins x0 y0 x1 y1
    set pins [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  lassign $pins x0 y0 x1 y1
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {$x0 - $reach > [$box xMax] || $x1 + $reach < [$box xMin] || $y0 - $reach > [$box yMax] || $y1 + $reach < [$box yMin]} {
      continue
    }
    if {[crosses $net $box]} {
      puts "eco1: [$net getName] crosses [$inst getName]"
      lappend changed $net
      break
    }
  }
}

set changed_names {}
foreach net $changed {
  lappend changed_names [$net getName]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [llength $changed] nets changed"
set names [open $::env(RESULTS_DIR)/5_1_eco1_nets.txt w]
puts $names [join [lsort $changed_names] \n]
close $names
global_route -end_incremental
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_1_eco1_grt.odb
