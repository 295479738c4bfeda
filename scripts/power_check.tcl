# libraries of the corner
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}

# design and constraints
read_db $::env(POWER_ODB)
set ::MODE func
read_sdc $::env(POWER_SDC)

# parasitics
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] eq "CORE"} {
    set placed 1
    break
  }
}
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS spef $::env(POWER_SPEF)"
} elseif {$placed} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
} else {
  puts "PARASITICS none, pin capacitance only"
}

# activity of the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Origins of the activity that report_power uses, over every leaf pin but
# internal ones. Ungated clock pins take the clock's own activity, and macro
# outputs and their loads get none, even where the dump has them.
set origins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "internal"} {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
dict for {origin count} $origins {
  puts "ORIGIN $origin $count"
}

# activity behind the figure: mean toggle density of the register outputs of each clock, and the
# share of time that each clock gate's enable is high
foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -output_pins]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [lindex [get_property $pin activity] 0]}]
  }
  puts "TOGGLE [get_name $clock] [llength $pins] [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]"
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  puts "GATE [get_full_name $gate] [lindex [get_property $enable activity] 1]"
}

report_power -digits 6
puts "POWER DONE"
