# Layout settings for crewel_dsr in OpenROAD-flow-scripts

FLOW_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build

export DESIGN_NAME = crewel_dsr
export PLATFORM = sky130hd

# Kit views and corners
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(FLOW_BUILD)/views

export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

# The cell LEF from scripts/cell_lef.py, with the mcon cuts that the
# platform's LEF leaves out given as obstructions. Without them the router can
# put a via 0.125 um beside a hidden cut inside an li1 pin, and the two cuts
# merge into one mcon of 0.295 um (ct.1_b at SET_B of two sdfstp flops in
# run 23). The platform sets SC_LEF after this file is read, hence override.
override export SC_LEF = $(FLOW_BUILD)/views/sky130_fd_sc_hd_merged.lef

# Synthesis is done before the flow starts
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/crewel_dsr.v
export SDC_FILE = $(FLOW_ROOT)/constraints/hr.sdc
# The flow unsets SDC_FILE before the clock tree step, whose hook reads the
# constraints again
export FLOW_SDC_FILE = $(SDC_FILE)

# Floorplan: the outline comes from the measured cell area, written by
# scripts/floorplan_numbers.py before the floorplan step
export FLOORPLAN_UTILIZATION = 0.56
export FLOORPLAN_ASPECT = 1.3
export CORE_MARGIN = 10
-include $(FLOW_BUILD)/flow_work/floorplan.mk
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/post_floorplan.tcl

# Macros and channels: a keep-out of 75 um round each macro group, and 60 um
# channels between the macros of a group, where the keep-outs overlap. The
# groups then cover 4.67 mm2 of the core. With 30 um the core came out at
# 2.66 x 2.05 mm and global routing overflowed on 15% of the die.
export MACRO_PLACE_HALO = 75 75
export MACRO_CHANNEL = 60

# Regions of the west units' code window, the configuration, the loop engine
# along the spine and each slice, sized for their cells with the scan flops
# at REGION_DENSITY, with open channels between them
export SPINE_HEIGHT = 60
export REGION_CHANNEL = 8
export REGION_DENSITY = 0.70
export REGION_DENSITY_MAX = 0.78
# The loop engine gathers 129 wires from every slice along the spine, and the
# configuration takes the AXI pins: both are given more room than their cells
# need, for the wires
export LOOP_DENSITY = 0.32
export CONFIG_DENSITY = 0.30
# The code window's strip filled to 95% at placement and 97% after the tree
# step's repair (run 42), and trial trunks left it 28 and 81 sites short
export CODE_DENSITY = 0.60
export REGION_TYPE = INCLUSIVE

# Pins: met3 on the west and east edges, met2 on the south edge, and the AXI
# pins spread over 500 um of the south edge around the configuration column
export PIN_LAYER_HORIZONTAL = met3
export PIN_LAYER_VERTICAL = met2
export CONFIG_PIN_SPAN = 500

# Parasitics: the kit's rules of the slow corner, with which sign-off
# extracts, for the estimates and for the flow's own extraction. The
# platform's settings, read after this file, set the stock rules again, which
# read about 28% less wire resistance and 7 to 25% less capacitance than
# sign-off. Through run 23 every step used them, so the rules are set with
# override.
override export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/tools/parasitics.tcl

# Taps and power grid
export TAPCELL_TCL = $(FLOW_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl

# Scan: 16 chains, stitched after the first global placement. The functional
# constraints leave scan_en and test_mode free in the flow, so that repair
# also sees the shift paths.
export SCAN_CHAINS = 16
export FLOW_SCAN_FREE = 1

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/post_global_place_skip_io.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/post_detail_place.tcl
# The SRAM outputs get their buffers at the pins before the repair
export PRE_RESIZE_TCL = $(FLOW_ROOT)/flow/macro_buffers.tcl

# Clock tree. The trunk is held after the first global placement
# (flow/clock_trunk.tcl), and the step's hook builds the gate copies, leaves
# and pin paths below it (flow/clock_tree.tcl), so the tree builder keeps the
# standing tree and only propagates the clocks. Repair waits for the hook
# after it, which first reads the constraints with the tree's latencies.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/clock_tree.tcl
export CTS_ARGS = -keep_tree -apply_ndr none
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/tools/pre_global_route.tcl
export FLOW_ROOT
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/post_global_route.tcl
# The hook repairs antennas with a margin in place of the flow's own repair
export SKIP_ANTENNA_REPAIR = 1
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export HOLD_SLACK_MARGIN = 0.15
# Setup repair after the tree and after global routing keeps 0.25 ns in hand:
# in run 18 the routed wires took 0.24 ns from the code window's paths that
# global routing had left at +0.04 ns.
export SETUP_SLACK_MARGIN = 0.25

# Post-route repair on the routed database, in hr and lr (flow/modes.tcl).
# Sign-off read the longest paths (slice energies to the AXI read data,
# 1.9 mm) 0.4 ns slower than the flow's own extraction in run 17, so setup
# keeps that margin. With the kit's rules the flow reads run 23's worst
# paths within 0.1 ns of sign-off.
# The slew and capacitance margins of the repair act only in rounds where a
# pin breaks its limit, and then only on the nets that break it. With the
# kit's rules the flow still reads some far-end slews up to 10% below
# sign-off (run 23), so the repair works to a transition limit 10% under the
# constraints' 1.5 ns. Antenna diodes after detailed routing get two rounds:
# nets that two rounds don't mend need another cure.
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/tools/route_eco.tcl
export PRE_FILLCELL_TCL = $(FLOW_ROOT)/flow/pre_fillcell.tcl
export ROUTE_SETUP_MARGIN = 0.4
export ROUTE_HOLD_MARGIN = 0.05
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ROUTE_MAX_SLEW = 1.35
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Clock trim after routing, and the ECO stage's clock leaves: a leaf is made
# smaller only while every clock pin behind it keeps its edge under this limit
# at the slow corner, and the ECO stage splits the leaves and buffers the SRAM
# clock pins that are still over it. The specification reads clock-pin slew
# at the typical corner. The kit's clock buffers give 0.42 to 0.51 of their
# slow transition there, but with the routed leaf nets the register clock pins
# of run 41 read 0.57 to 0.64 of the flow's slow figure, so 0.22 ns holds them
# under 140 ps (the worst at or below 0.22 ns read 131 ps by make clock-slew).
export CLOCK_TRIM_SLEW = 0.22

# Final stage: the supply pins only at the met5 strap ends, where the chip
# feeds the block, before the final database and DEF are written
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/power_pins.tcl
