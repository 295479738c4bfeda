# interface groups of the block's ports, as in the SDC
proc handoff_groups {} {
  set core_scan {}
  foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend core_scan $chain
  }
  return [list \
    host_in [get_ports -filter "direction == input" {m2s_* s2m_*}] \
    host_out [get_ports -filter "direction == output" {m2s_* s2m_*}] \
    dram_in [get_ports -filter "direction == input" dram_*] \
    dram_out [get_ports -filter "direction == output" dram_*] \
    ring_in [get_ports {ring_in_valid ring_in_data* ring_node_id*}] \
    ring_out [get_ports {ring_out_valid ring_out_data*}] \
    core_scan_in [get_ports [lmap chain $core_scan {format {scan_in[%d]} $chain}]] \
    core_scan_out [get_ports [lmap chain $core_scan {format {scan_out[%d]} $chain}]] \
    ring_scan_in [get_ports {scan_in[16]}] \
    ring_scan_out [get_ports {scan_out[16]}] \
    ref_scan_in [get_ports {scan_in[17]}] \
    ref_scan_out [get_ports {scan_out[17]}] \
    resets_in [get_ports {core_rst_n ring_rst_n ref_rst_n}]]
}

# the clock of each group but the resets
proc handoff_group_clock {group} {
  return [dict get {
    host_in core_clk host_out core_clk dram_in core_clk dram_out core_clk
    ring_in ring_clk ring_out ring_clk core_scan_in core_clk core_scan_out core_clk
    ring_scan_in ring_clk ring_scan_out ring_clk ref_scan_in ref_clk ref_scan_out ref_clk
  } $group]
}

# worst slack in ps of the paths from an input group or to an output group, empty without a path
proc handoff_worst_slack {group ports side} {
  set key [expr {[string match *_in $group] ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $key $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc handoff_measure {out} {
  foreach {group ports} [handoff_groups] {
    foreach side {max min} {
      # the resets' only bound is the set_max_delay to their synchronizers
      if {$group eq "resets_in" && $side eq "min"} continue
      set slack [handoff_worst_slack $group $ports $side]
      puts $out [join [list slack $group $side [expr {$slack eq "" ? "none" : [format %.1f $slack]}]] \t]
    }
  }
}
