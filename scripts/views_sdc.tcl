# One mode's constraints as the timer holds them on the final layout, written back as plain SDC

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}

# Each corner given as a scene with its own Liberty and parasitics; the make
# file gives the slow corner alone. The SRAM views serve every corner and are
# read once, and define_scene takes the parasitics by the name they were read
# under.
# Note that with several scenes this OpenROAD gives a generated clock the
# earliest source latency of all scenes as its early latency and the latest as
# its late one, so the clock arrivals behind the pick and behind the
# cfg_aresetn bound are not those of a session with one corner.
set read {}
foreach corner $::env(VIEWS_CORNERS) {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
}
read_def $::env(VIEWS_DEF)
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -name $corner $::env(VIEWS_SPEF_$corner)
}
foreach corner $::env(VIEWS_CORNERS) {
  define_scene $corner -liberty $::env(VIEWS_LIBS_$corner) -spef $corner
}

# The mode's constraints after the tree, with scan_en held as sign-off holds it
unset -nocomplain ::env(FLOW_SCAN_FREE)
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_sdc -no_timestamp -digits 6 $::env(VIEWS_PLAIN)
