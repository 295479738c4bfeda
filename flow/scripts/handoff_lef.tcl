read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Above M7 the block holds only its supply mesh, which becomes pins, so the abstract needs no
# obstruction there and the top keeps M8 and M9 for its own grid over the block.
set mesh_layers {M8 M9}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {!$supply && ![$box isVia] && [[$box getTechLayer] getName] in $mesh_layers} {
        error "net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in $mesh_layers} {
      error "net [$net getName] is routed on [$layer getName]"
    }
  }
}

# M8 supply pins
# The grid makes block pins on M9 only. The M8 straps are added as pins of their net here, for
# this session only, so that the top can also join the mesh on M8.
set m8 [$tech findLayer M8]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the database has no $name pin"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getWireShapeType] ne "STRIPE"} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "$name has no M8 strap"
  }
  puts "$name: $straps M8 straps as pins"
}

set abstract $::env(HANDOFF_OUT).full
write_abstract_lef -bloat_occupied_layers $abstract

# obstructions on M1 to M7 and the implant layers only
set source [open $abstract]
set lines [split [read $source] \n]
close $source
set kept {}
set skipping 0
set in_obs 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skipping 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skipping [expr {$layer in $mesh_layers}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set target [open $::env(HANDOFF_OUT) w]
puts -nonewline $target [join $kept \n]
close $target
file delete $abstract
