# stitch the scan flops into chains by clock domain, clock gate and location
# chains 0 to 15 take core_clk, 16 ring_clk and 17 ref_clk
# Within a domain the flops are taken one gated clock net at a time, in strips up and down each net's
# area, and then cut into chains of equal length. A chain then changes clock tree only where it passes
# from one gated net to the next, so few scan paths are hold checks between two trees.

if {![info exists scan_chain_plan]} { set scan_chain_plan {core_clk 16 ring_clk 1 ref_clk 1} }

# clock root of a flop: follow the clock net through gates and buffers to a port
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order the flops of one clock net in vertical strips, up one strip and down the next
set scan_strip_width [expr {6 * [[ord::get_db_block] getDbUnitsPerMicron]}]
proc scan_order_net {flops} {
  set strips [dict create]
  foreach entry $flops {
    dict lappend strips [expr {[lindex $entry 1] / $::scan_strip_width}] $entry
  }
  set ordered {}
  set upward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -integer $order -index 2 [dict get $strips $strip]]
    set upward [expr {!$upward}]
  }
  return $ordered
}

# visit the clock nets from the one nearest (x, y) onwards, each time to the nearest one left
proc scan_order_nets {net_flops x y} {
  set centres [dict create]
  dict for {net flops} $net_flops {
    set sum_x 0
    set sum_y 0
    foreach entry $flops {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    dict set centres $net [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  }
  set ordered {}
  while {[dict size $centres] > 0} {
    set best ""
    set best_distance 0
    dict for {net centre} $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    lassign [dict get $centres $best] x y
    dict unset centres $best
    lappend ordered {*}[scan_order_net [dict get $net_flops $best]]
  }
  return $ordered
}

proc scan_connect_port {block port_name net} {
  set bterm [$block findBTerm $port_name]
  if {$bterm == "NULL"} {
    error "scan: no port $port_name"
  }
  set old [$bterm getNet]
  if {$old != "NULL"} {
    $bterm disconnect
    # the tie cell that held a scan output low goes with its net
    set loads [$old getITerms]
    if {[$old getBTermCount] == 0 && [llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[$old getBTermCount] == 0 && [llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# A scan port meets its chain through a buffer beside the pin, as every other port does. The chains
# are stitched after the flow has buffered the ports, so these buffers are added here.
set scan_port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc scan_buffer {block bterm input_net output_net} {
  set name "[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_buffer"
  set inst [odb::dbInst_create $block $::scan_port_buffer $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]

# scan flops by clock root
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chain_plan $root]} {
    error "scan: flop [$inst getName] is clocked from '$root', which has no chain"
  }
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict lappend domain_flops $root [list $clock_net $inst {*}[scan_center $inst]]
}

# chains start near the scan pins in the middle of the south edge
set die [$block getDieArea]
set start_x [expr {([$die xMin] + [$die xMax]) / 2}]
set start_y [$die yMin]

set chain 0
foreach {root count} $scan_chain_plan {
  if {![dict exists $domain_flops $root]} {
    error "scan: no scan flop on $root"
  }
  set net_flops [dict create]
  foreach entry [dict get $domain_flops $root] {
    dict lappend net_flops [lindex $entry 0] [lrange $entry 1 end]
  }
  set flops [scan_order_nets $net_flops $start_x $start_y]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set ordered [lrange $flops $first $last]

    set scan_in_bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in_bterm == "NULL"} {
      error "scan: no port scan_in\[$chain\]"
    }
    set port_net [$scan_in_bterm getNet]
    if {$port_net == "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in_bterm connect $port_net
    }
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    scan_buffer $block $scan_in_bterm $port_net $previous
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $ordered]_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set scan_out_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
    scan_connect_port $block "scan_out\[$chain\]" $scan_out_net
    scan_buffer $block [$block findBTerm "scan_out\[$chain\]"] $previous $scan_out_net
    puts "scan: chain $chain on $root, [llength $ordered] flops"
    incr chain
  }
}
