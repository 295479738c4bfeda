# setup and slew repair of the paths that the ECO changed, by threshold swaps alone
# A swap keeps the cell's footprint and pins, so no cell moves and no wire changes. A violating
# path that does not pass through a changed net stops the script: release 1.0 met timing, and its
# paths are not repaired here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
}

# the margins of the release 1.0 ECO, for the difference between this extraction and sign-off's
set setup_margin 5.0
set_max_transition 300 [current_design]

set list_file [open $::env(RESULTS_DIR)/5_1_eco1_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $list_file]] \n] {
  dict set changed $name 1
}
close $list_file

# Registers keep their threshold, since a faster clock-to-output takes hold slack from every
# path that they launch.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavor]} {
    return ""
  }
  set faster [$::db findMaster ${stem}SL]
  if {$faster == "NULL"} {
    return ""
  }
  return $faster
}

proc swap {inst reason} {
  set faster [faster_master $inst]
  if {$faster eq ""} {
    return 0
  }
  puts "eco1: [$inst getName] [[$inst getMaster] getName] -> [$faster getName] ($reason)"
  replace_cell [$inst getName] [$faster getName]
  lappend ::swapped [$inst getName]
  return 1
}

proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst == "NULL" || [$pin is_top_level_port]} {
      continue
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {$net != "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc on_changed_path {path_end} {
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL" && $net ne "" && [dict exists $::changed [get_full_name $net]]} {
      return 1
    }
  }
  return 0
}

# setup: every cell on the worst path goes to SLVT, until the path meets the margin
set swapped {}
for {set round 0} {$round < 10} {incr round} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [expr {[$worst slack] * 1e12}]
  puts "eco1: round $round, worst setup [format %.1f $slack] ps at [get_full_name [$worst pin]]"
  if {$slack >= $setup_margin} {
    break
  }
  if {![on_changed_path $worst]} {
    error "eco1: the worst setup path does not pass through a changed net"
  }
  set count 0
  foreach inst [data_cells $worst] {
    incr count [swap $inst "setup [format %.1f $slack] ps"]
  }
  if {$count == 0} {
    error "eco1: no threshold swap left on the worst setup path"
  }
}

# slew: the driver of each pin over the limit goes to SLVT, on changed nets only
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $changed $net_name]} {
    error "eco1: slew at $pin_name on unchanged net $net_name"
  }
  set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0] instance]]
  if {![swap $driver "slew $slew ps at $pin_name"]} {
    error "eco1: slew $slew ps at $pin_name, and its driver has no faster threshold"
  }
}

puts "eco1: [llength [lsort -unique $swapped]] threshold swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -digits 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators -digits 1

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
