proc log_region_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc log_region_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc log_region_area {inst} {
  set master [$inst getMaster]
  return [expr {[log_region_microns [$master getWidth]] * [log_region_microns [$master getHeight]]}]
}

proc log_region_movable {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$inst isFixed]}]
}

# The log's registers keep their names. Its gates do not, so a gate joins when every load of its
# outputs is already a member: the counters' increment and zero logic, the counter read-out and the
# log's own decisions. Gates that also feed another unit stay outside.
proc log_region_members {} {
  set block [ord::get_db_block]
  set members [dict create]
  set work {}
  foreach inst [$block getInsts] {
    if {[string match u_log.* [$inst getName]] && [log_region_movable $inst]} {
      dict set members $inst 1
      lappend work $inst
    }
  }
  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $members $source] || ![log_region_movable $source] || [[$source getMaster] isSequential]} {
        continue
      }
      set inside 1
      foreach output [$source getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
          set inside 0
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
            set inside 0
            break
          }
        }
      }
      if {$inside} {
        dict set members $source 1
        lappend work $source
      }
    }
  }
  return [dict keys $members]
}

proc log_region_box {} {
  set region [[ord::get_db_block] findRegion log]
  if {$region eq "NULL"} {
    error "log_region: no region named log"
  }
  return [lindex [$region getBoundaries] 0]
}

proc log_region_report {} {
  set box [log_region_box]
  set group [[ord::get_db_block] findGroup log]
  set area 0.0
  set outside 0
  foreach inst [$group getInsts] {
    set area [expr {$area + [log_region_area $inst]}]
    if {[$inst isPlaced]} {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  set region_area [expr {[log_region_microns [$box getDX]] * [log_region_microns [$box getDY]]}]
  puts [format "log_region: %d cells, %.1f um2 in (%.3f, %.3f) to (%.3f, %.3f), %.1f%% of %.1f um2, %d outside" \
    [llength [$group getInsts]] $area [log_region_microns [$box xMin]] [log_region_microns [$box yMin]] \
    [log_region_microns [$box xMax]] [log_region_microns [$box yMax]] [expr {100 * $area / $region_area}] $region_area $outside]
}

# The legalizer places a group's cells by packing them against the region's nearest edge, which
# left the middle of the region empty and its edges at 85% with legalized wire up by 37%. The
# region therefore steers the global placement only: before legalization the group is dissolved and
# its box is kept as a property of the block for the placement check.
proc log_region_release {} {
  set block [ord::get_db_block]
  set region [$block findRegion log]
  set box [log_region_box]
  set group [$block findGroup log]
  odb::dbStringProperty_create $block log_region \
    "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [llength [$group getInsts]]"
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "log_region: group dissolved, box kept as the block property log_region"
}

proc log_region_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# The region is filled to the same standard-cell density as the rest of the core at the floorplan,
# which is the specification's starting utilization with the macros taken out. Its west edge clears the
# buffer memories, and the log memory stands in its lower third, so that the events from the read
# path's west end enter from the south and the register block and ring node read it from the north.
proc log_region_create {} {
  set block [ord::get_db_block]
  set width 44.0
  set gap 2.16
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [log_region_microns [$site getWidth]]
  set row_height [log_region_microns [$site getHeight]]

  set core [$block getCoreArea]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [log_region_area $inst]}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [log_region_area $inst]}]
    }
  }
  set free [expr {[log_region_microns [$core dx]] * [log_region_microns [$core dy]] - $macro_area}]
  set utilization [expr {$cell_area / $free}]

  set members [log_region_members]
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [log_region_area $inst]}]
  }

  set logs [log_region_macros fakeregfile_32x46]
  if {[llength $logs] != 1} {
    error "log_region: [llength $logs] fakeregfile_32x46 instances, expected 1"
  }
  set log_box [[lindex $logs 0] getBBox]
  set log_area [expr {[log_region_microns [$log_box getDX]] * [log_region_microns [$log_box getDY]]}]
  set buffer_right 0
  foreach inst [log_region_macros fakeregfile_64x64] {
    set buffer_right [expr {max($buffer_right, [[$inst getBBox] xMax])}]
  }
  if {$buffer_right == 0} {
    error "log_region: no fakeregfile_64x64 instances"
  }

  set core_left [log_region_microns [$core xMin]]
  set core_bottom [log_region_microns [$core yMin]]
  set height [expr {($area / $utilization + $log_area) / $width}]
  set left [expr {$core_left + ceil(([log_region_microns $buffer_right] + $gap - $core_left) / $site_width) * $site_width}]
  set right [expr {$left + round($width / $site_width) * $site_width}]
  set bottom [expr {[log_region_microns [$log_box yMin]] - 0.2 * $height}]
  set bottom [expr {$core_bottom + round(($bottom - $core_bottom) / $row_height) * $row_height}]
  set top [expr {$bottom + ceil($height / $row_height) * $row_height}]

  set region [odb::dbRegion_create $block log]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [log_region_dbu $left] [log_region_dbu $bottom] [log_region_dbu $right] [log_region_dbu $top]
  set group [odb::dbGroup_create $region log]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "log_region: %.1f um2 of log cells at %.0f%% and the log memory give %.3f x %.3f um" \
    $area [expr {100 * $utilization}] [expr {$right - $left}] [expr {$top - $bottom}]]
  log_region_report
}
