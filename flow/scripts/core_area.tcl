read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# targets
set utilization 0.54
set aspect 1.4
set scan_flop_area 0.3645
set margin 2.16

# placement grid
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

# A synchronizer's second stage is named after the wrapper's output, so it is known by its first stage.
proc fed_by_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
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

# cell, flop and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set flop_area 0.0
set sync_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match *sync_stage* [$inst getName]] || [fed_by_first_stage $inst]} {
    incr sync_count
    continue
  }
  incr flop_count
  set flop_area [expr {$flop_area + $area}]
}
if {$flop_count == 0 || $macro_area == 0.0} {
  error "core_area: $flop_count flops and $macro_area um2 of macros in the netlist"
}

# every flop but the synchronizers becomes a scan flop after floorplanning
set scan_delta [expr {$flop_count * $scan_flop_area - $flop_area}]
set filled [expr {$cell_area + $scan_delta + $macro_area}]
set core_target [expr {$filled / $utilization}]
set core_width [expr {ceil(sqrt($core_target / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "core_area: cells %.1f um2, %d flops of %.1f um2 to scan (+%.1f um2), %d synchronizer flops, macros %.1f um2" \
  $cell_area $flop_count $flop_area $scan_delta $sync_count $macro_area]
puts [format "core_area: %.1f um2 at %.0f%% gives a core of %.3f x %.3f um (%.1f um2, %.2f%%), die %.3f x %.3f um" \
  $filled [expr {100 * $utilization}] $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * $filled / ($core_width * $core_height)}] $die_width $die_height]

# the file is left alone when the size has not changed, so that the floorplan does not rerun
set text "# written by flow/scripts/core_area.tcl from [file tail $::env(RESULTS_DIR)]/1_synth.odb\n"
append text [format "export DIE_AREA = 0 0 %.3f %.3f\n" $die_width $die_height]
append text [format "export CORE_AREA = %.3f %.3f %.3f %.3f\n" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set old ""
if {[file exists $::env(CORE_AREA_OUT)]} {
  set in [open $::env(CORE_AREA_OUT)]
  set old [read $in]
  close $in
}
if {$text ne $old} {
  set out [open $::env(CORE_AREA_OUT) w]
  puts -nonewline $out $text
  close $out
}
