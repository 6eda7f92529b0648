# Picture of a layout from its DEF: read_lef for each of LEFS, then the DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
