# core_clk trunk, built and fixed beside the clock pin before placement
# The pin drives a root buffer, whose net is the trunk: it reaches only the five regional gates and
# the always-on buffer, all within a few microns. Beside each of them the registers get a buffer of
# their own, and so do the leaf gates where there are any, so that each gate drives two short wires
# and each register group has a tree of its own that can be delayed to balance the groups.

proc trunk_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# put a cell on the row segment at (x, y) nearest to x, right of any cell already fixed there, and
# hold it
proc trunk_fix {inst x y} {
  set block [ord::get_db_block]
  set target_x [trunk_dbu $x]
  set target_y [trunk_dbu $y]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_y < [$box yMin] || $target_y >= [$box yMax] || [$box dx] < 4 * $width} {
      continue
    }
    set distance [expr {max(0, [$box xMin] - $target_x, $target_x + $width - [$box xMax])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock_trunk: no row at y = $y for [$inst getName]"
  }
  set box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set wanted [expr {min(max($target_x, [$box xMin]), [$box xMax] - $width)}]
  set left [expr {[$box xMin] + round(($wanted - [$box xMin]) / double($site_width)) * $site_width}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isFixed]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
          [$other_box xMin] < $left + $width && [$other_box xMax] > $left} {
        set left [expr {[$box xMin] + int(ceil(([$other_box xMax] - [$box xMin]) / double($site_width))) * $site_width}]
        set moved 1
      }
    }
  }
  if {$left + $width > [$box xMax]} {
    error "clock_trunk: no room for [$inst getName] on the row at y = $y"
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  return [trunk_microns $width]
}

proc trunk_find {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc trunk_output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc trunk_is_gate {pin} {
  return [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
}

# insert a buffer for some loads of a net and fix it at (x, y)
proc trunk_buffer {net loads cell name x y} {
  set buffer [insert_buffer -net $net -load_pins $loads -buffer_cell $cell -location [list $x $y] \
    -buffer_name $name -net_name $name]
  trunk_fix [sta::sta_to_db_inst $buffer] $x $y
  return $buffer
}

set block [ord::get_db_block]
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [trunk_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
proc trunk_row {index} {
  set block [ord::get_db_block]
  set row_height [trunk_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  return [expr {[trunk_microns [[$block getCoreArea] yMin]] + ($index + 0.5) * $row_height}]
}

# The tree builder takes a net driven by one of its own buffer types for a tree already built and
# leaves it alone, so the trunk and split buffers are of types outside its list.
set root_cell BUFx24_ASAP7_75t_SL
set split_cell BUFx10_ASAP7_75t_SL

# Each memory gets a buffer of its own in the channel beside its clock pins, clear of the row halo,
# instead of a tree from the builder, which left the nine buffer memories 200 ps apart. Its start is
# balanced after the tree like a register group.
set memory_cell BUFx6f_ASAP7_75t_SL
proc trunk_memory_spot {memory pin} {
  set inst [sta::sta_to_db_inst $memory]
  set macro [$inst getBBox]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set pin_box [$iterm getBBox]
  set y [trunk_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {[$pin_box xMin] - [$macro xMin] < [$macro xMax] - [$pin_box xMax]} {
    return [list [expr {[trunk_microns [$macro xMin]] - 3.5}] $y]
  }
  return [list [expr {[trunk_microns [$macro xMax]] + 2.2}] $y]
}

# regional gates 3 um apart on the fourth row, centred on the pin, request flops in the rows above
set regions {write read buffer scrub log}
set gate_pitch 3.0
set first_x [expr {$root_x - $gate_pitch * ([llength $regions] - 1) / 2.0}]
set gate_x [dict create]

# each gate with its request flops, the copy of the reset request among them
set index 0
foreach region $regions {
  set gates [trunk_find "u_clock.u_${region}_gate.u_cell"]
  if {[llength $gates] != 1} {
    error "clock_trunk: [llength $gates] cells for the $region gate"
  }
  set x [expr {$first_x + $index * $gate_pitch}]
  dict set gate_x $region $x
  trunk_fix [lindex $gates 0] $x [trunk_row 3]

  set requests [trunk_find "u_clock.${region}_request_q*"]
  if {$region eq "log"} {
    set requests [concat $requests [trunk_find "u_clock.regs_request_q*"]]
  }
  set requests [concat $requests [trunk_find "u_clock.${region}_reset_request_q*"]]
  set level 4
  set offset 0.0
  foreach flop $requests {
    set width [trunk_fix $flop [expr {$x + $offset}] [trunk_row $level]]
    set offset [expr {$offset == 0.0 ? -$width : 0.0}]
    if {$offset == 0.0} {
      incr level
    }
  }
  puts [format "clock_trunk: %s gate at %.2f um with %d request flops" $region $x [llength $requests]]
  incr index
}

# root buffer on the first row above the pin, always-on buffer on the second
set root [trunk_buffer core_clk [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] \
  $root_cell clk_root $root_x [trunk_row 0]]
set trunk_net [trunk_output_net $root]
set regional_gates {}
set always_on {}
foreach pin [get_pins -of_objects $trunk_net -filter "direction == input"] {
  if {[string match u_clock.* [get_full_name [get_cells -of_objects $pin]]] && [trunk_is_gate $pin]} {
    lappend regional_gates $pin
  } else {
    lappend always_on $pin
  }
}
if {[llength $regional_gates] != 5} {
  error "clock_trunk: [llength $regional_gates] clock gates on the trunk, expected the five regional gates"
}
set always_root [trunk_buffer $trunk_net $always_on $root_cell clk_always $root_x [trunk_row 1]]

# register and leaf gate buffers: above each regional gate, and either side of the root for the
# always-on branch
set branches [list [list $always_root [expr {$root_x - 4.5}] [expr {$root_x + 3.5}] 0 0]]
foreach pin $regional_gates {
  set gate [get_cells -of_objects $pin]
  regexp {u_clock\.u_(\w+)_gate} [get_full_name $gate] -> region
  set x [dict get $gate_x $region]
  lappend branches [list $gate $x $x 7 8]
}
foreach branch $branches {
  lassign $branch driver register_x gate_x_here register_row gate_row
  set net [trunk_output_net $driver]
  set base [regsub -all {[^A-Za-z0-9_]} [get_full_name $net] _]
  set gates {}
  set registers {}
  set memories [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[trunk_is_gate $pin]} {
      lappend gates $pin
    } elseif {[string match fakeregfile_* [get_property $cell ref_name]]} {
      dict lappend memories $cell $pin
    } else {
      lappend registers $pin
    }
  }
  if {[llength $registers] > 0} {
    trunk_buffer $net $registers $split_cell ${base}_registers $register_x [trunk_row $register_row]
  }
  if {[llength $gates] > 0} {
    trunk_buffer $net $gates $split_cell ${base}_gates $gate_x_here [trunk_row $gate_row]
  }
  # The memories' clock pins face two channels. Each channel gets a buffer of its own from beside the
  # gate, so that the long wire to it has one sink, and a channel buffer halfway up the column drives
  # the memories' buffers along a short spine.
  set spots {}
  dict for {memory pins} $memories {
    lassign [trunk_memory_spot $memory [lindex $pins 0]] x y
    lappend spots [list $x $y $memory $pins]
  }
  set channels {}
  set channel {}
  foreach spot [lsort -real -index 0 $spots] {
    if {[llength $channel] > 0 && [lindex $spot 0] - [lindex $channel end 0] > 8.0} {
      lappend channels $channel
      set channel {}
    }
    lappend channel $spot
  }
  if {[llength $channel] > 0} {
    lappend channels $channel
  }
  set channel_index 0
  foreach channel $channels {
    set xs [lmap spot $channel {lindex $spot 0}]
    set ys [lmap spot $channel {lindex $spot 1}]
    set channel_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set channel_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set channel_pins [concat {*}[lmap spot $channel {lindex $spot 3}]]
    set feed [trunk_buffer $net $channel_pins $split_cell ${base}_memories_$channel_index \
      [expr {$register_x - 2.0}] [trunk_row [expr {$register_row + 2}]]]
    set spine [trunk_output_net [trunk_buffer [trunk_output_net $feed] $channel_pins $split_cell \
      ${base}_channel_$channel_index $channel_x $channel_y]]
    foreach spot $channel {
      lassign $spot x y memory pins
      set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $memory] _]_clock
      trunk_buffer $spine $pins $memory_cell $name $x $y
    }
    puts [format "clock_trunk: channel %d at (%.2f, %.2f) um with %d memories" $channel_index $channel_x \
      $channel_y [llength $channel]]
    incr channel_index
  }
  puts "clock_trunk: [get_full_name $net] split into [llength $registers] registers,\
    [llength $gates] leaf gates and [dict size $memories] memories"
}
