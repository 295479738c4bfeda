# Every corner is loaded, so that each port budget refers to the register nearest the mean clock
# arrival at all of them.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$corner.spef
}

# mode as signed off
set ::MODE $::env(HANDOFF_MODE)
set ::SIGNOFF_MODE $::MODE
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
