# Buffers at the SRAM outputs and input ports, diodes at the SRAM inputs, before placement's repair

# Each SRAM output that drives a wire gets a buffer in the keep-out in front
# of its pin. The outputs are characterized only up to 27.6 fF, less than the
# wire to any cell beyond the keep-out, and the read data of the outer
# reorder macros crosses the inner ones. The buffers are kept from later
# repairs, which would take them out on paths with slack, so their size is
# fixed here: buf_6 drives the 0.5 mm across an inner macro. Repair sizes and
# buffers what each of them drives.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master sky130_fd_sc_hd__buf_6
set pin_gap 6.0

# Location just outside the macro edge that the pin lies on
proc macro_buffer_location {inst iterm gap} {
  set macro [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edges [list \
    [list [expr {$x - [$macro xMin]}] west] \
    [list [expr {[$macro xMax] - $x}] east] \
    [list [expr {$y - [$macro yMin]}] south] \
    [list [expr {[$macro yMax] - $y}] north]]
  set side [lindex [lsort -integer -index 0 $edges] 0 1]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  switch $side {
    west  { set x [expr {[$macro xMin] / double($dbu) - $gap}] }
    east  { set x [expr {[$macro xMax] / double($dbu) + $gap}] }
    south { set y [expr {[$macro yMin] / double($dbu) - $gap}] }
    north { set y [expr {[$macro yMax] / double($dbu) + $gap}] }
  }
  return [list $x $y]
}

set buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $buffer_master -net [$net getName] \
      -location [macro_buffer_location $inst $iterm $pin_gap] \
      -buffer_name macro_out -net_name macro_out]
    lappend buffers $buffer
  }
}
set_dont_touch $buffers
utl::info FLW 980 "[llength $buffers] SRAM outputs buffered at their pins"

# Each SRAM input signal gets an antenna diode in front of its pin. The
# routed layout of run 20 passed the flow's antenna check, yet sign-off's
# found a reorder macro's din0 wire on met4 at a side-area ratio of 2,163
# against 400: the two checks read the macros' estimated gate areas
# differently, so the diode goes in on every input rather than on the nets
# that the flow's own check picks.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
    [$diode findITerm DIODE] connect $net
    lassign [macro_buffer_location $inst $iterm $pin_gap] x y
    $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $diode setPlacementStatus PLACED
    $diode setDoNotTouch 1
    incr diodes
  }
}
global_connect
utl::info FLW 982 "$diodes SRAM inputs given antenna diodes at their pins"

# Input ports that global placement left without a buffer. Its timed repair
# took out the buffer that buffer_ports had put on smp_valid in run 33, so
# these buffers are kept from later repairs, with a size that drives a port
# net of the west edge (0.16 pF on run 33).
set port_buffer_master sky130_fd_sc_hd__buf_4
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
      || $port in $clock_ports || [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]] ne "X"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {[$master getType] ne "CORE_ANTENNACELL" && ($lib_cell eq ""
        || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]))} {
      incr logic
    }
  }
  if {$logic == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin] + 2.0 * $dbu), [$core xMax] - 2.0 * $dbu) / $dbu}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin] + 2.0 * $dbu), [$core yMax] - 2.0 * $dbu) / $dbu}]
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer_master -net [$net getName] \
    -location [list $x $y] -buffer_name port_in -net_name port_in]
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
utl::info FLW 983 "[llength $port_buffers] input ports given back their buffers"
