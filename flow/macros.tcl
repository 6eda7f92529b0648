# Macro placement: code macros in the west corners, reorder macros in 2 x 2
# groups in the east corners. Every macro keeps its keep-out from the core
# edge and from its neighbours, so facing edges see a channel of MACRO_CHANNEL.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Keep-out and channel rounded up to whole sites across and whole rows up,
# so that every macro lies on the row grid with at least the asked room
proc on_grid {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set keepout_x [on_grid [lindex $::env(MACRO_PLACE_HALO) 0] 0.46]
set keepout_y [on_grid [lindex $::env(MACRO_PLACE_HALO) 1] 2.72]
set channel_x [on_grid $::env(MACRO_CHANNEL) 0.46]
set channel_y [on_grid $::env(MACRO_CHANNEL) 2.72]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc place_on_grid {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set code_macros [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8]
set reorder_macros [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $code_macros] != 4 || [llength $reorder_macros] != 8} {
  utl::error FLW 900 "expected 4 code and 8 reorder macros, found [llength $code_macros] and [llength $reorder_macros]"
}

set code_master [[lindex $code_macros 0] getMaster]
set code_w [expr {[$code_master getWidth] / double($dbu)}]
set code_h [expr {[$code_master getHeight] / double($dbu)}]
set reorder_master [[lindex $reorder_macros 0] getMaster]
set reorder_w [expr {[$reorder_master getWidth] / double($dbu)}]
set reorder_h [expr {[$reorder_master getHeight] / double($dbu)}]

# Both groups must leave a band between their halves for the logic at the
# east and west pins.
set reorder_group_h [expr {2 * $reorder_h + $channel_y + 2 * $keepout_y}]
set east_band [expr {$core_y1 - $core_y0 - 2 * $reorder_group_h}]
set code_group_w [expr {2 * $code_w + $channel_x + 2 * $keepout_x}]
set reorder_group_w [expr {2 * $reorder_w + $channel_x + 2 * $keepout_x}]
set middle_column [expr {$core_x1 - $core_x0 - $code_group_w - $reorder_group_w}]
utl::info FLW 901 [format "east band %.1f um, middle column %.1f um" $east_band $middle_column]
if {$east_band < 100 || $middle_column < 100} {
  utl::error FLW 902 "the core is too small for the macro groups"
}

# Code macros. The read port (top edge, port 1) faces the window logic at
# mid-height and the right edge (port 1 address) faces the partner across
# the channel, so the west macro of a pair is R0 or MX and the east one MY or R180.
set code_west_x [expr {$core_x0 + $keepout_x}]
set code_east_x [expr {$code_west_x + [on_grid $code_w 0.46] + $channel_x}]
set code_south_y [expr {$core_y0 + $keepout_y}]
set code_north_y [expr {$core_y1 - $keepout_y - [on_grid $code_h 2.72]}]
place_on_grid [lindex $code_macros 0] $code_west_x $code_south_y R0
place_on_grid [lindex $code_macros 1] $code_east_x $code_south_y MY
place_on_grid [lindex $code_macros 2] $code_west_x $code_north_y MX
place_on_grid [lindex $code_macros 3] $code_east_x $code_north_y R180

# Reorder macros, half 0 in the north-east group and half 1 in the south-east.
# Read ports face the east band, where the read side and the loop engine sit,
# and the port 1 address edges face the group's inner vertical channel.
set reorder_east_x [expr {$core_x1 - $keepout_x - [on_grid $reorder_w 0.46]}]
set reorder_west_x [expr {$reorder_east_x - $channel_x - [on_grid $reorder_w 0.46]}]
set north_top_y [expr {$core_y1 - $keepout_y - [on_grid $reorder_h 2.72]}]
set north_inner_y [expr {$north_top_y - $channel_y - [on_grid $reorder_h 2.72]}]
set south_bottom_y [expr {$core_y0 + $keepout_y}]
set south_inner_y [expr {$south_bottom_y + [on_grid $reorder_h 2.72] + $channel_y}]
place_on_grid [lindex $reorder_macros 0] $reorder_west_x $north_inner_y MX
place_on_grid [lindex $reorder_macros 1] $reorder_east_x $north_inner_y R180
place_on_grid [lindex $reorder_macros 2] $reorder_west_x $north_top_y MX
place_on_grid [lindex $reorder_macros 3] $reorder_east_x $north_top_y R180
place_on_grid [lindex $reorder_macros 4] $reorder_west_x $south_inner_y R0
place_on_grid [lindex $reorder_macros 5] $reorder_east_x $south_inner_y MY
place_on_grid [lindex $reorder_macros 6] $reorder_west_x $south_bottom_y R0
place_on_grid [lindex $reorder_macros 7] $reorder_east_x $south_bottom_y MY

# Each keep-out is also a placement blockage. It is soft: global placement
# keeps logic out, while repair may put buffers and antenna diodes at the
# macro pins. Hard keep-outs left the SRAM outputs 75 um from the nearest
# row, and their 28 fF limit and the antenna rule on their inputs could not
# be met.
foreach inst [concat $code_macros $reorder_macros] {
  set box [$inst getBBox]
  set keepout [odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($keepout_x * $dbu)}] [expr {[$box yMin] - round($keepout_y * $dbu)}] \
    [expr {[$box xMax] + round($keepout_x * $dbu)}] [expr {[$box yMax] + round($keepout_y * $dbu)}]]
  $keepout setSoft
}

foreach inst [concat $code_macros $reorder_macros] {
  set box [$inst getBBox]
  utl::info FLW 903 [format "%s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
