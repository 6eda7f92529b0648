# Before global routing: the layout's own settings, then the nets into the
# SRAM inputs are kept on met1 to met4. The macros' inputs carry only an
# estimated gate area (0.06 um2), against which a single via4 cut already
# breaks the antenna rule, and no diode can cure a cut that lands on the pin's
# own side of the net.
source $::env(FLOW_ROOT)/flow/pre_global_route.tcl

set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend macro_inputs [$net getName]
    }
  }
}
set_net_routing -layers met1-met4 [get_nets [lsort -unique $macro_inputs]]
utl::info FLW 970 "[llength [lsort -unique $macro_inputs]] nets into macro inputs kept on met1 to met4"

# The clock trunk and tap nets on met4 and met5, routed first: a length
# limit half over the span of each net's pins puts them ahead of the others
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match clk_tap_* [$net getName]]} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [expr {1.5 * $span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set_net_routing -layers met4-met5 -max_length [expr {max(100.0, $length)}] [get_nets [$net getName]]
    lappend trunk_nets [$net getName]
  }
}
utl::info FLW 983 "[llength $trunk_nets] clock trunk and tap nets on met4 and met5, routed first"
