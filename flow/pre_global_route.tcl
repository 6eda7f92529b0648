# Tie cells keep a site free on each side: a conb_1 that abuts some cells
# breaks the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The upper levels of the clock trees, which reach no register, run on met3
# to met5, where the wire is a tenth of the resistance of met1 and met2
set_routing_layers -signal met1-met5 -clock met3-met5
