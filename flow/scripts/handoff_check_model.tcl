source [file join [file dirname [info script]] handoff_ports.tcl]

set corner $::env(HANDOFF_CORNER)
set problems {}

# abstract
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster northing_ecc]
if {$master eq "NULL"} {
  error "[file tail $::env(HANDOFF_LEF)] holds no macro northing_ecc"
}
if {[$master getType] ne "BLOCK"} {
  lappend problems "LEF: northing_ecc is of class [$master getType], not BLOCK"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "LEF: northing_ecc %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

set lef_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {![llength $layers]} {
    lappend problems "LEF: pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_layers $name [lsort -unique $layers]
  } else {
    dict set lef_pins $name [string tolower [$mterm getIoType]]
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply]} {
    lappend problems "LEF: no supply pin $supply"
    continue
  }
  foreach layer {M8 M9} {
    if {$layer ni [dict get $supply_layers $supply]} {
      lappend problems "LEF: $supply has no pin shape on $layer"
    }
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obstructed} {
    lappend problems "LEF: no obstruction on $layer"
  }
}
foreach layer {M8 M9} {
  if {$layer in $obstructed} {
    lappend problems "LEF: obstruction on $layer, where the top joins the supply mesh"
  }
}
puts "LEF: [dict size $lef_pins] signal pins, supplies [dict keys $supply_layers], obstructions on [lsort -unique $obstructed]"

# timing model
read_liberty $::env(HANDOFF_LIBERTY)
set cell [lindex [get_lib_cells */northing_ecc] 0]
if {$cell eq ""} {
  error "[file tail $::env(HANDOFF_LIBERTY)] holds no cell northing_ecc"
}
set model_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port name] in [dict keys $supply_layers]} continue
  set direction [sta::liberty_port_direction $port]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      dict set model_pins [[$members next] name] $direction
    }
    $members finish
  } else {
    dict set model_pins [$port name] $direction
  }
}
$ports finish
dict for {name direction} $lef_pins {
  if {![dict exists $model_pins $name]} {
    lappend problems "Liberty: no pin $name"
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend problems "Liberty: $name is [dict get $model_pins $name], $direction in the LEF"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $lef_pins $name]} {
    lappend problems "LEF: no pin $name"
  }
}

set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set from] eq "NULL"} continue
  set role [$arc_set role]
  set from [[$arc_set from] bus_name]
  set to [[$arc_set to] bus_name]
  if {$role in {setup hold}} {
    dict lappend arcs $to "$role $from"
  } elseif {$role eq "Reg Clk to Q"} {
    dict lappend arcs $to "output $from"
  }
}
puts "Liberty: [dict size $model_pins] signal pins, [dict size $arcs] of them with arcs"

# wrapper netlist
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set wrapper $::env(HANDOFF_WRAPPER)
set netlist [open $wrapper w]
puts $netlist "module northing_ecc_wrapper ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set width [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $netlist "  [dict get $bus_direction $base] $width$base;"
}
puts $netlist "  northing_ecc u_block ([join [lmap base [dict keys $buses] {format .%s(%s) $base $base}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $wrapper
link_design northing_ecc_wrapper

# budgets of the Interface specification, counted from the block's reference arrivals
set reference {}
set block_slack {}
if {$::env(HANDOFF_BLOCK) ne ""} {
  set source [open $::env(HANDOFF_BLOCK)]
  foreach line [split [read $source] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slack { dict set block_slack [lindex $fields 1],[lindex $fields 2] [lindex $fields 3] }
      reference { dict set reference [lindex $fields 1] [lrange $fields 2 4] }
      "" {}
      default { error "[file tail $::env(HANDOFF_BLOCK)]: unknown line: $line" }
    }
  }
  close $source
} else {
  # Without the block's figures the paths are only looked for, from an ideal reference.
  dict set reference core_clk {1000 0 0}
  dict set reference ring_clk {10000 0 0}
  dict set reference ref_clk {40000 0 0}
}
foreach clock {core_clk ring_clk ref_clk} {
  if {![dict exists $reference $clock]} {
    error "no reference arrival of $clock in [file tail $::env(HANDOFF_BLOCK)]"
  }
  lassign [dict get $reference $clock] period early late
  create_clock -name $clock -period $period [get_ports $clock]
  set early_$clock $early
  set late_$clock $late
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set groups [handoff_groups]
set group_clock {
  host_in {core_clk 400} host_out {core_clk 400}
  dram_in {core_clk 500} dram_out {core_clk 500}
  ring_in {ring_clk 4000} ring_out {ring_clk 4000}
  core_scan_in {core_clk 300} core_scan_out {core_clk 300}
  ring_scan_in {ring_clk 4000} ring_scan_out {ring_clk 4000}
  ref_scan_in {ref_clk 4000} ref_scan_out {ref_clk 4000}
}
foreach {group ports} $groups {
  if {$group eq "resets_in"} continue
  lassign [dict get $group_clock $group] clock budget
  set early [set early_$clock]
  set late [set late_$clock]
  if {[string match *_in $group]} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
    set_output_delay -clock $clock -min [expr {-$late}] $ports
  }
}
set_load 4 [dict get $groups host_out]
set_load 10 [dict get $groups dram_out]
set_load 10 [dict get $groups ring_out]
set_load 4 [concat [dict get $groups core_scan_out] [dict get $groups ring_scan_out] [dict get $groups ref_scan_out]]

# The resets are bounded to one core cycle into their synchronizers, which the model gives as a
# setup arc at each clock that they reach.
set resets [dict get $groups resets_in]
foreach reset {core_rst_n ring_rst_n ref_rst_n} clock {core_clk ring_clk ref_clk} {
  set_input_delay -clock $clock [set late_$clock] [get_ports $reset]
}
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# arcs each port needs
set grouped {}
foreach {group ports} $groups {
  foreach port $ports {
    set name [get_full_name $port]
    dict set grouped $name $group
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {$group eq "resets_in"} {
      set needed [list "setup [dict get {core_rst_n core_clk ring_rst_n ring_clk ref_rst_n ref_clk} $name]"]
    } elseif {[string match *_in $group]} {
      set clock [lindex [dict get $group_clock $group] 0]
      set needed [list "setup $clock" "hold $clock"]
    } else {
      set needed [list "output [lindex [dict get $group_clock $group] 0]"]
    }
    foreach arc $needed {
      if {$arc ni $found} {
        lappend problems "Liberty: $name has no $arc arc"
      }
    }
  }
}
# scan_en and test_mode are held at 0 in func, so they have no arc
dict for {name direction} $lef_pins {
  if {![dict exists $grouped $name] && $name ni {core_clk ring_clk ref_clk scan_en test_mode}} {
    lappend problems "port $name belongs to no interface group"
  }
}

# port slacks, model against block
set model_file [open $::env(HANDOFF_OUT) w]
handoff_measure $model_file
close $model_file
set source [open $::env(HANDOFF_OUT)]
set model_slack {}
foreach line [split [string trim [read $source]] \n] {
  lassign [split $line \t] kind group side slack
  dict set model_slack $group,$side $slack
}
close $source

set table [open $::env(HANDOFF_TABLE) w]
puts $table [format "%-14s %-6s %10s %10s %10s" $corner check block model difference]
dict for {key slack} $model_slack {
  lassign [split $key ,] group side
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$slack eq "none"} {
    lappend problems "no $check path at $group in the model"
  }
  if {![dict size $block_slack]} {
    puts $table [format "%-14s %-6s %10s %10s %10s" $group $check - [expr {$slack eq "none" ? "none" : "timed"}] -]
    continue
  }
  set block [dict get $block_slack $key]
  if {$block eq "none" || $slack eq "none"} {
    puts $table [format "%-14s %-6s %10s %10s %10s" $group $check $block $slack -]
    continue
  }
  puts $table [format "%-14s %-6s %10.1f %10.1f %+10.1f" $group $check $block $slack [expr {$slack - $block}]]
}
close $table
set table [open $::env(HANDOFF_TABLE)]
puts [read $table]
close $table

if {[llength $problems]} {
  foreach problem [lrange $problems 0 49] {
    puts "FAIL $problem"
  }
  if {[llength $problems] > 50} {
    puts "FAIL and [expr {[llength $problems] - 50}] more"
  }
  exit 1
}
puts "handoff check $corner: LEF and Liberty read, every port has its arcs"
