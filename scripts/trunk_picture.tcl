# Shapes of the clock trunk and its taps, written as text for scripts/trunk_picture.py
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set out [open $::env(TRUNK_SHAPES) w]

proc box_fields {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline and macros
puts $out "units [$block getDefUnits]"
puts $out "die [box_fields [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [$inst getName] [box_fields [$inst getBBox]]"
  }
}

# Trunk cells
set cells 0
set last_stage 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_trunk_(\d+)_\d+$} [$inst getName] - stage]} {
    puts $out "cell $stage [$inst getName] [[$inst getMaster] getName] [box_fields [$inst getBBox]]"
    set last_stage [expr {max($last_stage, $stage)}]
    incr cells
  }
}
if {$cells == 0} {
  error "no clk_trunk_* cells in $::env(TRUNK_ODB)"
}

# Routed segments of the stage outputs. The tap nets are the outputs of the last stage.
set nets 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clk_tap_* $name]} {
    set stage $last_stage
  } elseif {![regexp {^clk_trunk_(\d+)_\d+_out$} $name - stage]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "trunk net $name has no routed wire"
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    puts $out "wire $stage $name [[$shape getTechLayer] getName] [box_fields $shape]"
  }
  incr nets
}
close $out
puts "trunk picture: $cells cells and $nets nets written to $::env(TRUNK_SHAPES)"
