# Tie cells keep a site free on each side: a conb_1 that abuts some cells
# breaks the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The upper levels of the clock tree, which reach no register, run on met3 to
# met5, where the wire has a tenth of the resistance of met1 and met2. With
# met4 and met5 alone, the via stacks at the 600 leaf inputs left global
# routing 960 tracks over on met3 (run 34). The trunk and tap nets keep to
# met4 and met5 by a rule of their own.
set_routing_layers -signal met1-met5 -clock met3-met5

# Clock leaves into the SRAM clock pins stay off met5. The pins carry only
# the estimated gate area, so a via4 cut on the pin's side of the net breaks
# the cut rule (ratio 10.7 against 6 at the code macros' clk0), and no diode
# cures it.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend macro_clocks [$net getName]
    }
  }
}
set_net_routing -layers met3-met4 [get_nets [lsort -unique $macro_clocks]]
utl::info FLW 981 "[llength [lsort -unique $macro_clocks]] clock nets into macros kept on met3 to met4"

# The clock trunk and the tap nets: twice the spacing on met4 and met5, which
# cuts their coupling to neighbours. Twice the width too made the trunk's
# stages 0.15 to 0.2 ns slower after routing (run 34): on these lengths the
# inverters see the wire's capacitance, not its resistance.
create_ndr -name clock_trunk -spacing {met4 *2 met5 *2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match clk_tap_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 985 "clock trunk: $trunk_nets nets with double spacing on met4 and met5"
