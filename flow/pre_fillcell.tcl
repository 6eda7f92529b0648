# The hard blockages that close the keep-outs end here, after the last
# legalizing. Fill then reaches the keep-out rows too, so the wells of the
# SRAM pin buffers and diodes join a tap: without it, LVS of run 31 found the
# supply in 712 pieces, the smallest at a diode's n-well.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 992 "keep-outs: $removed hard blockages removed ahead of fill"
