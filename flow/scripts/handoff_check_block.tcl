source [file join [file dirname [info script]] handoff_ports.tcl]

foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design northing_ecc
read_spef $::env(HANDOFF_SPEF)

# functional mode as signed off, without port drivers as the model was written
set ::MODE func
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
source $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
namespace eval :: { namespace import ::sta::set_driving_cell }
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(HANDOFF_OUT) w]
handoff_measure $out

# Each budget counts from the clock arrival at one register near the mean, which the wrapper of
# the model gives as a plain offset of its port delays.
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set pin [get_pins $label]
  set period [expr {[get_property [get_clocks $clock] period]}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $out [join [list reference $clock $period $early $late $label] \t]
}
close $out
