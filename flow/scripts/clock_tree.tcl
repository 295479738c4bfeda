# regional trees below the fixed trunk
# The trunk and its buffers stand fixed since placement. Here the nets below them are found from the
# pin down: the trunk, the branch nets of the gates and the always-on buffer, and under those the
# register nets and the leaf gate nets. The tree builder gets every net below the trunk, and the
# register groups are kept for balancing after it.

proc tree_output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc tree_loads {net} {
  return [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_cells -of_objects $pin}]
}

proc tree_is_gate {cell} {
  return [string match ICG* [get_property $cell ref_name]]
}

proc tree_is_buffer {cell} {
  return [string match BUF* [get_property $cell ref_name]]
}

proc tree_db_name {net} {
  return [[sta::sta_to_db_net $net] getName]
}

set roots [tree_loads [get_nets core_clk]]
if {[llength $roots] != 1 || ![tree_is_buffer [lindex $roots 0]]} {
  error "clock_tree: core_clk does not drive the root buffer alone"
}
set trunk_net [tree_output_net [lindex $roots 0]]

# branch nets behind the trunk, then the split nets behind those
set ::trunk_register_nets {}
set gate_nets {}
set memory_nets {}
set branch_count 0
foreach branch [tree_loads $trunk_net] {
  incr branch_count
  foreach split [tree_loads [tree_output_net $branch]] {
    if {![tree_is_buffer $split]} {
      error "clock_tree: [get_full_name $split] sits on the branch of [get_full_name $branch], not behind a split buffer"
    }
    set net [tree_output_net $split]
    set kinds [lsort -unique [lmap cell [tree_loads $net] {
      expr {[tree_is_gate $cell] ? "gate" : [tree_is_buffer $cell] ? "buffer" : "register"}
    }]]
    if {$kinds eq "gate"} {
      lappend gate_nets $net
    } elseif {$kinds eq "buffer"} {
      # buffers down to the one beside each memory, built before placement; each memory is a group
      # of its own
      set buffers [tree_loads $net]
      while {[llength $buffers] > 0} {
        set next {}
        foreach buffer $buffers {
          set below [tree_output_net $buffer]
          if {[tree_is_buffer [lindex [tree_loads $below] 0]]} {
            lappend next {*}[tree_loads $below]
          } else {
            lappend memory_nets $below
          }
        }
        set buffers $next
      }
    } else {
      lappend ::trunk_register_nets $net
    }
  }
}
if {$branch_count != 6} {
  error "clock_tree: the trunk drives $branch_count cells, expected five gates and the always-on buffer"
}

# leaf gates inside the regions, each with its own register group
foreach net $gate_nets {
  foreach gate [tree_loads $net] {
    lappend ::trunk_register_nets [tree_output_net $gate]
  }
}
set gate_names [lmap net $gate_nets {tree_db_name $net}]
set register_names [lmap net $::trunk_register_nets {tree_db_name $net}]
set ::trunk_register_nets [concat $::trunk_register_nets $memory_nets]
puts "clock_tree: trunk [get_full_name $trunk_net], [llength $gate_nets] leaf gate nets,\
  [llength $register_names] register groups, [llength $memory_nets] memories"
puts "clock_tree: register groups $register_names"

# double width and spacing on the trunk and the pin's net
create_ndr -name clock_trunk -spacing *2 -width *2
assign_ndr -ndr clock_trunk -net core_clk
assign_ndr -ndr clock_trunk -net [get_full_name $trunk_net]

# The tree builder sees every clock net below the trunk but the memories' own, and ring_clk and
# ref_clk. It splits the list at spaces, so the names go in as one plain string.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -root_buf BUFx16f_ASAP7_75t_SL \
  -clk_nets [join [concat $gate_names $register_names ring_clk ref_clk] " "]]

# Clock wires run on M5 to M7, so the tree is estimated with their resistance, not the platform's
# average.
set_wire_rc -clock -layers {M5 M6}
