# swap every functional flop for the scan flop of the same drive and threshold
# synchronizer stages stay plain flops, so that no chain passes through them

set ::scan_skip_patterns {*sync_stage1* *sync_stage2*}

# synthesis names a second stage after the wrapper's output, so it is also
# recognised as the flop whose data comes from a first stage
proc scan_is_skipped {inst} {
  foreach pattern $::scan_skip_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net != "NULL" && $depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[string match *sync_stage1* [$source getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm == "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [scan_port_net $block scan_en]

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[scan_is_skipped $inst]} {
    incr skipped
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master == "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_${flavour} in the library"
  }

  # keep the register's name, place and nets
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  # the chain input is stitched after global placement; until then it rests on scan_en
  [$scan_inst findITerm SI] connect $scan_enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status != "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

if {$swapped == 0} {
  error "scan: no flop was swapped"
}
puts "scan: swapped $swapped flops for scan flops, left $skipped synchronizer stages"
