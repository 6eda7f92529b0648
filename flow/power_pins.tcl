# Supply pins only at the west and east ends of the met5 straps, on the die
# edge, where the chip's ring feeds the block. The boxes lie on the straps and
# add no metal.

set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]] == 0} {
    continue
  }

  # West and east ends of each strap, by its track
  array unset west_end
  array unset east_end
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $met5
          || [$sbox getDX] <= [$sbox getDY]} {
        continue
      }
      set track "[$sbox yMin] [$sbox yMax]"
      if {![info exists west_end($track)] || [$sbox xMin] < $west_end($track)} {
        set west_end($track) [$sbox xMin]
      }
      if {![info exists east_end($track)] || [$sbox xMax] > $east_end($track)} {
        set east_end($track) [$sbox xMax]
      }
    }
  }
  if {[array size west_end] == 0} {
    utl::error FLW 950 "[$net getName] has no met5 straps for its pins"
  }

  # One box at each end. A strap that stops short of the die edge has no end
  # that the chip's met5 can reach.
  set boxes {}
  foreach track [lsort -integer -index 0 [array names west_end]] {
    lassign $track y0 y1
    set width [expr {$y1 - $y0}]
    if {$west_end($track) > [$die xMin] || $east_end($track) < [$die xMax]} {
      utl::error FLW 951 [format "%s strap at y %.2f um stops short of the die edge" \
        [$net getName] [expr {$y0 / double([$block getDbUnitsPerMicron])}]]
    }
    lappend boxes [list $west_end($track) $y0 [expr {$west_end($track) + $width}] $y1]
    lappend boxes [list [expr {$east_end($track) - $width}] $y0 $east_end($track) $y1]
  }

  set bterm [lindex [$net getBTerms] 0]
  foreach bterm_other [$net getBTerms] {
    foreach bpin [$bterm_other getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin $met5 {*}$box
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 952 "[$net getName]: [llength $boxes] pin boxes at the strap ends on the die edge"
}
