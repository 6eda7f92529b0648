# Power grid: met1 rails on the rows, met4 stripes, met5 straps, and the
# SRAM macros joined from the met5 straps over their own met4 rings.

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Each net repeats every 54 um on met4 and met5, so a met1 rail is
# never more than 14 um from its via stack; at 55 mA/mm2 of cell current that
# rail drops a few microvolts. The met4 stripes take about an eighth of the
# met4 tracks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 54.28 -offset 13.57

# The met5 straps are 4.8 um wide, so that a via4 of three cuts fits where
# they cross the 1.74 um met4 bars of the SRAM rings. With one cut, the via
# nearest a macro's middle read up to 5.2 mA against 2.49 mA. Each strap is
# centred midway between two met5 tracks (a multiple of 3.4 um from the die
# origin), where it blocks two tracks, not three. Every such offset suits the
# grid, but each moves the placement, and 26.52 um is the one of four tried
# whose flow met timing. The straps run through the core margin to the die
# edge, where the chip's met5 joins them.
add_pdn_stripe -grid core_grid -layer met5 -width 4.8 -pitch 54.4 -offset 26.52 \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM macros: vias from the core grid's met5 straps down to the vertical
# met4 bars of each macro's ring
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sky130_sram_* [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
