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
