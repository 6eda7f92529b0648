# Macro keep-outs closed to logic

# The rows in the keep-outs carry the taps, the buffers at the SRAM outputs,
# the diodes at their inputs and the clock leaves at their clock pins. The
# soft keep-out blockages guide global placement only, and in run 23 the
# legalizer put 147 logic cells into those rows, most of them reorder address
# copies beside the SRAM pins. Here the buffers and diodes are held where the
# first legalizing put them, and every site that they and the taps leave free
# in a keep-out gets a hard placement blockage, so that each later legalizing
# moves logic out and none back in.

set block [ord::get_db_block]

# Closed again from scratch where they were closed before, since held cells
# may have changed size since
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

proc keepout_held {inst} {
  set name [$inst getName]
  return [expr {[string match macro_out* $name] || [string match macro_diode_* $name]
                || [regexp {^clk_leaf_clk_\w+_macro\d+$} $name]
                || [string match *tapvpwrvgnd* [[$inst getMaster] getName]]}]
}

set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepouts] == 0} {
  utl::error FLW 990 "keep-outs: no soft placement blockage to close"
}

# Held cells by row, inside any keep-out
set held_by_row {}
foreach inst [$block getInsts] {
  if {![keepout_held $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
      }
      dict lappend held_by_row [$box yMin] [list [$box xMin] [$box xMax]]
      break
    }
  }
}

# Hard blockages over the free sites of each row's part in each keep-out
set closed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y0 [$row_box yMin]
  set row_y1 [$row_box yMax]
  set cells {}
  if {[dict exists $held_by_row $row_y0]} {
    set cells [lsort -integer -index 0 [dict get $held_by_row $row_y0]]
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$row_y0 >= $y1 || $row_y1 <= $y0} {
      continue
    }
    set left [expr {max($x0, [$row_box xMin])}]
    set right [expr {min($x1, [$row_box xMax])}]
    if {$left >= $right} {
      continue
    }
    set cursor $left
    foreach cell $cells {
      lassign $cell cell_x0 cell_x1
      if {$cell_x1 <= $cursor || $cell_x0 >= $right} {
        continue
      }
      if {$cell_x0 > $cursor} {
        odb::dbBlockage_create $block $cursor $row_y0 $cell_x0 $row_y1
        incr closed
      }
      set cursor [expr {max($cursor, $cell_x1)}]
    }
    if {$cursor < $right} {
      odb::dbBlockage_create $block $cursor $row_y0 $right $row_y1
      incr closed
    }
  }
}
utl::info FLW 991 "keep-outs: $closed free row spans closed, [dict size $held_by_row] rows with held cells"

detailed_placement
