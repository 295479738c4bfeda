# stitch the scan flops into chains by clock domain and by location
# chains 0 to 15 take core_clk, 16 ring_clk and 17 ref_clk; each runs up one half of a
# vertical strip and down the other, so that it starts and ends near the south edge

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

# order one chain: up the west half of the strip, down the east half
proc scan_order_strip {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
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
  dict lappend domain_flops $root [list $inst {*}[scan_center $inst]]
}

set chain 0
foreach {root count} $scan_chain_plan {
  if {![dict exists $domain_flops $root]} {
    error "scan: no scan flop on $root"
  }
  set flops [lsort -integer -index 1 [dict get $domain_flops $root]]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$total * $strip / $count}]
    set last [expr {$total * ($strip + 1) / $count - 1}]
    set ordered [scan_order_strip [lrange $flops $first $last]]

    set scan_in_bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in_bterm == "NULL"} {
      error "scan: no port scan_in\[$chain\]"
    }
    set previous [$scan_in_bterm getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in_bterm connect $previous
    }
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
    scan_connect_port $block "scan_out\[$chain\]" $previous
    puts "scan: chain $chain on $root, [llength $ordered] flops"
    incr chain
  }
}
