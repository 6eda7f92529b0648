# Placement regions, sized from the cells that each one holds. The west units
# (clock unit, rotator, interpolator, code window) keep the west end of the
# band between the code macro pairs, with the code window in a strip at its
# east end that reaches the read ports of both pairs. The configuration sits
# at the south centre, the loop engine along the interpolant spine, and the
# slices fill the field from the west units to the reorder groups: one strip
# each north and south of the spine, and bands in the column between the
# north-west code macros and the reorder groups.
#
# The placer closes a region to every cell that is not its member, repair
# buffers included, so a channel stays open between neighbouring regions.
# Without it the buffers of the slices' nets gather in the nearest open rows,
# the band between the reorder groups, and crowd its mouth.
# Needs the macro positions of macros.tcl.

source [file dirname [info script]]/scan.tcl

set spine $::env(SPINE_HEIGHT)
set density $::env(REGION_DENSITY)
set region_type $::env(REGION_TYPE)
set channel $::env(REGION_CHANNEL)

# Cell area with every flip-flop counted at the size of its scan cell, which
# it takes after the floorplan
proc cell_area {insts} {
  variable dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set scan [scan::scan_master $master]
    if {$scan ne "NULL"} {
      set master $scan
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc cells_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Region of one group of cells, with its boxes snapped to the site grid
proc make_region {name boxes insts} {
  variable block
  variable dbu
  variable core_x0
  variable core_y0
  variable region_type
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $region_type
  set text {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < 1.0 || $y1 - $y0 < 2.72} {
      continue
    }
    set snapped {}
    foreach {value step origin} [list $x0 0.46 $core_x0 $y0 2.72 $core_y0 $x1 0.46 $core_x0 $y1 2.72 $core_y0] {
      lappend snapped [expr {round(($value - $origin) / $step) * round($step * $dbu) + round($origin * $dbu)}]
    }
    odb::dbBox_create $region {*}$snapped
    lappend text [format "(%.1f %.1f %.1f %.1f)" $x0 $y0 $x1 $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 923 [format "region %s: %d cells in %s" $name [llength $insts] [join $text]]
}

set middle [expr {($core_y0 + $core_y1) / 2.0}]
set band_low [expr {$code_south_y + $code_h + $keepout_y}]
set band_high [expr {$code_north_y - $keepout_y}]

# The clock unit, rotator, interpolator and code window keep the west end of
# the band between the code macro pairs.
set west_area [cell_area [cells_of {^(u_clocks|u_rotator|u_interp|u_code)\.}]]
set west_east [expr {$core_x0 + $west_area / $density / ($band_high - $band_low)}]
set field_east [expr {$reorder_west_x - $keepout_x}]
set column_west [expr {$code_east_x + $code_w + $keepout_x}]

# The code window takes a strip at the east end of the west units' band, which
# reaches the read ports of both code macro pairs.
set code_cells [cells_of {^u_code\.}]
set code_west [expr {$west_east - [cell_area $code_cells] / $::env(CODE_DENSITY) / ($band_high - $band_low)}]
make_region code [list [list $code_west $band_low [expr {$west_east - $channel / 2.0}] $band_high]] $code_cells

# The configuration registers sit at the south centre, behind the AXI pins,
# in the column between the south-west code macros and the reorder groups.
# Their outputs reach every unit and leave north through the column, so the
# region is given twice the room of its cells. Placed just below the slice
# field instead, it moved the crowding there and added 2,000 buffers on the
# AXI wires.
set config_cells [cells_of {^(u_cfg|u_run)\.}]
set config_top [expr {$core_y0 + [cell_area $config_cells] / $::env(CONFIG_DENSITY) / ($field_east - $column_west)}]
make_region config [list [list $column_west $core_y0 $field_east $config_top]] $config_cells

# Slice cells by slice number
set slice_cells [dict create]
foreach inst [cells_of {^g_slice\\?\[\d+\\?\]\.}] {
  regexp {^g_slice\\?\[(\d+)\\?\]} [$inst getName] match slice
  dict lappend slice_cells $slice $inst
}
set slices [lsort -integer [dict keys $slice_cells]]
set slice_count [llength $slices]
if {$slice_count < 2} {
  utl::error FLW 920 "found $slice_count slices"
}
set slice_area [cell_area [concat {*}[dict values $slice_cells]]]

# Loop engine along the spine. Every slice sends it 129 wires of energies and
# prompt values; along the spine each slice hands them straight across its own
# edge, where the loop engine in the band between the reorder groups gathered
# them all into the band's mouth (596% of the tracks there). Open channels
# run above and below it.
set loop_cells [cells_of {^u_loop\.}]
set loop_height [expr {[cell_area $loop_cells] / $::env(LOOP_DENSITY) / ($field_east - $west_east)}]
set spine [expr {max($spine, $loop_height + 2.0 * $channel)}]
make_region loop [list [list $west_east [expr {$middle - $loop_height / 2.0}] $field_east [expr {$middle + $loop_height / 2.0}]]] $loop_cells

# The field: a north and a south row between the spine and the code macro
# pairs, and in the north the column between the north-west code macros and
# the reorder groups, which is tiled in bands since it is tall and narrow.
set column_area [expr {($field_east - $column_west) * ($core_y1 - $band_high)}]
set row_height [expr {$band_high - $middle - $spine / 2.0}]
set field_west [expr {max($west_east, $field_east - ($slice_area / $density - $column_area) / (2.0 * $row_height))}]
set row_area [expr {($field_east - $field_west) * $row_height}]
set column_count [expr {round($slice_count * $column_area / ($column_area + 2.0 * $row_area))}]
set south_count [expr {($slice_count - $column_count) / 2}]
set north_count [expr {$slice_count - $column_count - $south_count}]
set field_density [expr {$slice_area / ($column_area + 2.0 * $row_area)}]
utl::info FLW 922 [format "slice field from x %.1f to %.1f um: %d slices north, %d in the column, %d south; %.0f um2 of cells with scan at density %.2f" \
  $field_west $field_east $north_count $column_count $south_count $slice_area $field_density]
if {$field_density > $::env(REGION_DENSITY_MAX)} {
  utl::error FLW 921 [format "the slices need more room than the field has (density %.2f)" $field_density]
}

# Equal tiles of a rectangle, split across x (strips) or y (bands), with half
# a channel given up on each side that faces another tile
proc tiles {x0 y0 x1 y1 count direction} {
  variable channel
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set low [expr {$index == 0 ? 0.0 : $channel / 2.0}]
    set high [expr {$index == $count - 1 ? 0.0 : $channel / 2.0}]
    if {$direction eq "strips"} {
      set step [expr {($x1 - $x0) / $count}]
      lappend result [list [expr {$x0 + $index * $step + $low}] $y0 [expr {$x0 + ($index + 1) * $step - $high}] $y1]
    } else {
      set step [expr {($y1 - $y0) / $count}]
      lappend result [list $x0 [expr {$y0 + $index * $step + $low}] $x1 [expr {$y0 + ($index + 1) * $step - $high}]]
    }
  }
  return $result
}

set boxes [concat \
  [tiles $field_west [expr {$middle + $spine / 2.0}] $field_east $band_high $north_count strips] \
  [tiles $column_west [expr {$band_high + $channel}] $field_east $core_y1 $column_count bands] \
  [tiles $field_west $band_low $field_east [expr {$middle - $spine / 2.0}] $south_count strips]]
foreach slice $slices box $boxes {
  make_region "slice_$slice" [list $box] [dict get $slice_cells $slice]
}
