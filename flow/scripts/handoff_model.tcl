source [file join [file dirname [info script]] handoff_ports.tcl]

foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# functional mode as signed off
set ::MODE func
set ::SIGNOFF_MODE func
set ::clock_tree_built 1

# The model leaves port drivers and port delays to the top. write_timing_model keeps a driving
# cell and would count the clock port's driver into every arc, so set_driving_cell is skipped, and
# the port delays are set below without the SDC's reference registers.
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename ::$command {}
  proc ::$command {args} {}
}
source $::env(HANDOFF_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename ::$command {}
  namespace eval :: [list namespace import ::sta::$command]
}

# The timer keeps the reduced nets from the arrivals that the SDC asked for, so loads set after them
# count only once the parasitics are read again.
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

set nominal $::env(HANDOFF_OUT).nominal
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name northing_ecc $nominal

# input checks with the derates
# write_timing_model sets the SDC's derates aside, so its setup and hold arcs hold nominal delays,
# and a top's derates do not reach check arcs. Each clocked input's arcs are therefore raised to
# the margin that this session finds with the derates, from an input delay of 0 at its clock pin
# and without uncertainty, which the top applies itself.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set margins {}
foreach {group ports} [handoff_groups] {
  if {![string match *_in $group] || $group eq "resets_in"} continue
  set clock [handoff_group_clock $group]
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock $ports
  foreach port $ports {
    foreach side {max min} type {setup_rising hold_rising} {
      set slack [handoff_worst_slack $group $port $side]
      if {$slack eq ""} continue
      dict set margins [get_full_name $port],$clock,$type [expr {$side eq "max" ? $period - $slack : -$slack}]
    }
  }
}

set source [open $nominal]
set lines [split [read $source] \n]
close $source
# supply pins and outline
# The writer gives the cell's standard-cell area without a semicolon and no supply pins, so the
# outline area, the two rails at the corner's voltage and each signal pin's rails are added here.
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set outline [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
set rails {
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }}
set raised 0
set kept 0
set pin ""
set related ""
set type ""
set supplied 0
set patched {}
foreach line $lines {
  if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage]} {
    lappend patched $line "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0.0);"
    continue
  } elseif {[regexp {^(\s*)area\s*:} $line -> indent]} {
    lappend patched [format "%sarea : %.3f;" $indent $outline]
    continue
  } elseif {[regexp {^\s*is_macro_cell\s*:} $line]} {
    lappend patched $line {*}[split [string trim $rails \n] \n]
    continue
  } elseif {[regexp {^(\s*)(pin|bus)\("?[^")]+"?\)\s*\{} $line -> indent]} {
    lappend patched $line "$indent  related_power_pin : VDD;" "$indent  related_ground_pin : VSS;"
    incr supplied
    regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin
    set related ""
    set type ""
    continue
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
  } elseif {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]
            && [dict exists $margins $pin,$related,$type]} {
    set margin [dict get $margins $pin,$related,$type]
    if {$margin > $value} {
      set line [format "%s%.5f%s" $head $margin $tail]
      incr raised
    } else {
      incr kept
    }
  }
  lappend patched $line
}
puts "input checks: $raised raised to the derated margin, $kept kept, from [dict size $margins] port checks"
puts "supply: VDD and VSS on $supplied pin and bus groups, outline area [format %.3f $outline] um2"
set buses {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict set buses $bus 1
  }
}
set groups [expr {[llength [get_ports *]] + [dict size $buses]}]
foreach {name count} [list voltage_map 2 pg_pin 2 related_power_pin $groups area 1] {
  set found [llength [lsearch -all -regexp $patched "^\\s*${name}\\s*\[:(\]"]]
  if {$found != $count} {
    error "the model has $found $name entries, $count expected"
  }
}
if {$raised + $kept < [dict size $margins]} {
  error "the model has fewer input checks ([expr {$raised + $kept}] values) than the ports ([dict size $margins])"
}

set target [open $::env(HANDOFF_OUT) w]
puts -nonewline $target [join $patched \n]
close $target
file delete $nominal
