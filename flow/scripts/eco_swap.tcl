# threshold swaps on the setup paths that the routed ECO left inside the margin
# A swap from RVT to LVT or from LVT to SLVT keeps the cell's footprint and pins, so every wire stays
# as routed and no routing follows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_swap.odb 5_route.sdc
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_swap.spef
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# every cell on a path inside the margin moves one threshold down, and the paths are read again
set margin 5.0
set swaps 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set seen {}
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[catch {get_cells -of_objects [get_property $point pin]} inst] || $inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base threshold]} {
        continue
      }
      set faster ${base}_ASAP7_75t_[expr {$threshold eq "R" ? "L" : "SL"}]
      if {[get_lib_cells -quiet */$faster] ne ""} {
        replace_cell $inst $faster
        puts "swap: $name $cell -> $faster"
        incr swaps
      }
    }
  }
  puts "swap: pass $pass, [llength $paths] endpoints inside $margin ps, $swaps swaps in all"
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
