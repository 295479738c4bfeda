proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# core and grids
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die_width [microns [$die xMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]

# Macro rows start on a multiple of 2.16 um, eight rows and 45 M4 tracks, so the macros' M4 pins sit on
# tracks and the macros on the row grid.
set macro_step 2.16

# buffer memories, three columns of three in the south-west corner
set buffers [macros_of fakeregfile_64x64]
if {[llength $buffers] != 9} {
  error "floorplan: [llength $buffers] fakeregfile_64x64 instances, expected 9"
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set channel 12.0
set stack_pitch [snap_up [expr {$buffer_height + 2.0}] $macro_step]

# The first column stands flush with the west edge and faces east, the other two face west, so two
# 12 um channels carry all pins north to the read corridor.
set column_x [list $core_left]
set column_orient {MY R0 R0}
set next [expr {$core_left + $buffer_width + $channel}]
lappend column_x [expr {$core_left + [snap_up [expr {$next - $core_left}] $site_width]}]
set next [expr {[lindex $column_x 1] + $buffer_width + $channel}]
lappend column_x [expr {$core_left + [snap_up [expr {$next - $core_left}] $site_width]}]

set index 0
foreach x $column_x orient $column_orient {
  for {set level 0} {$level < 3} {incr level} {
    place_fixed [lindex $buffers $index] $x [expr {$core_bottom + $level * $stack_pitch}] $orient
    incr index
  }
}
set buffer_right [expr {[lindex $column_x 2] + $buffer_width}]
set buffer_top [expr {$core_bottom + 2 * $stack_pitch + $buffer_height}]

# log memory in the middle, pins facing east to the register block and the read path
set logs [macros_of fakeregfile_32x46]
if {[llength $logs] != 1} {
  error "floorplan: [llength $logs] fakeregfile_32x46 instances, expected 1"
}
set log_master [[lindex $logs 0] getMaster]
set log_x [expr {$core_left + [snap_up [expr {($core_right - $core_left) / 2}] $site_width]}]
set log_y [expr {$core_bottom + [snap_up [expr {($core_top - $core_bottom - [microns [$log_master getHeight]]) / 2}] $macro_step]}]
place_fixed [lindex $logs 0] $log_x $log_y MY

# pins
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

set s2m_pins [concat s2m_rsp_valid s2m_rsp_ready s2m_rsp_poison [bus s2m_rsp_tag 16] [bus s2m_rsp_data 512]]
set m2s_pins [concat m2s_wr_valid m2s_wr_ready m2s_wr_poison [bus m2s_wr_addr 34] [bus m2s_wr_data 512]]
set dram_read_pins [concat dram_rd_valid dram_rd_credit dram_rd_scrub [bus dram_rd_tag 16] [bus dram_rd_addr 34] [bus dram_rd_data 640]]
set dram_scrub_pins [concat dram_scrub_valid dram_scrub_ready [bus dram_scrub_addr 34]]
set dram_write_pins [concat dram_wr_valid dram_wr_ready [bus dram_wr_addr 34] [bus dram_wr_data 640]]
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 64] [bus ring_node_id 4] ring_out_valid [bus ring_out_data 64]]
set ref_pins {ref_clk ref_rst_n}
set south_control_pins {core_rst_n scan_en test_mode}

# Pins are laid out one by one in bus order, alternating between the two pin layers of the edge, on tracks.
proc snap_track {layer value} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [microns [expr {$origin + round(([dbu $value] - $origin) / double($step)) * $step}]]
}

proc place_edge {edge pins from to {layers {}}} {
  set die [[ord::get_db_block] getDieArea]
  if {$layers eq {}} {
    set layers [expr {$edge in {west east} ? {M4 M6} : {M5 M7}}]
  }
  set step [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % 2}]]
    set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set along [snap_track $layer [expr {$from + ($index + 0.5) * $step}]]
    switch $edge {
      west {set location [list 0.12 $along]; set size [list 0.24 $width]}
      east {set location [list [expr {[microns [$die xMax]] - 0.12}] $along]; set size [list 0.24 $width]}
      south {set location [list $along 0.12]; set size [list $width 0.24]}
      north {set location [list $along [expr {[microns [$die yMax]] - 0.12}]]; set size [list $width 0.24]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um" [llength $pins] $edge $from $to]
}

# west edge: responses just north of the buffer memories, write requests above them
set west_bottom [expr {$buffer_top + 1.0}]
set west_top [expr {$core_top - 1.0}]
set west_split [expr {$west_bottom + ($west_top - $west_bottom) * [llength $s2m_pins] / ([llength $s2m_pins] + [llength $m2s_pins])}]
place_edge west $s2m_pins $west_bottom $west_split
place_edge west $m2s_pins $west_split $west_top

# east edge: read returns south, scrub requests in the middle, writes north
set east_bottom [expr {$core_bottom + 1.0}]
set east_top [expr {$core_top - 1.0}]
set east_step [expr {($east_top - $east_bottom - 4.0) / ([llength $dram_read_pins] + [llength $dram_scrub_pins] + [llength $dram_write_pins])}]
set east_read_top [expr {$east_bottom + $east_step * [llength $dram_read_pins]}]
set east_scrub_top [expr {$east_read_top + 2.0 + $east_step * [llength $dram_scrub_pins]}]
place_edge east $dram_read_pins $east_bottom $east_read_top
place_edge east $dram_scrub_pins [expr {$east_read_top + 2.0}] $east_scrub_top
place_edge east $dram_write_pins [expr {$east_scrub_top + 2.0}] $east_top

# north edge: ring node in the middle, pacing clock towards the scrubber in the east
set middle [expr {$die_width / 2}]
place_edge north $ring_pins [expr {$middle - 12.0}] [expr {$middle + 12.0}]
place_edge north $ref_pins [expr {$core_right - 16.0}] [expr {$core_right - 14.0}]

# south edge: core_clk at the middle on M7 for the trunk, test and reset pins beside it, clear of the
# buffer memories
place_edge south core_clk [expr {$middle - 0.1}] [expr {$middle + 0.1}] M7
place_edge south $south_control_pins [expr {$middle + 1.0}] [expr {$middle + 2.5}]
place_edge south [bus scan_in 18] [expr {$buffer_right + 4.0}] [expr {$middle - 2.0}]
place_edge south [bus scan_out 18] [expr {$middle + 4.0}] [expr {$middle + 14.0}]
