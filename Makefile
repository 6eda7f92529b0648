# Crewel-DSR build

DESIGN_NAME := crewel_dsr
THREADS := 8
PYTHON ?= python3
SHELL := /bin/bash

RTL_FILE_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILE_LIST))
SYNTH_PARAMETERS ?=
# The top's parameters as synthesis used them: its defaults unless set here
TOP_PARAMETERS = $(or $(SYNTH_PARAMETERS),$(shell sed -n 's/.*parameter int \(NUM_SLICES\) *= *\([0-9]*\).*/\1=\2/p' rtl/$(DESIGN_NAME).sv))

# Kit views
STD_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(STD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(STD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8

# Build folders. BUILD can point a trial at a folder of its own; the
# layout settings find the netlist and views through FLOW_BUILD.
BUILD ?= build
VIEWS_DIR := $(BUILD)/views
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
WORK_DIR := $(BUILD)/flow_work
EQUIV_DIR := $(BUILD)/equiv
export FLOW_BUILD := $(abspath $(BUILD))
ORFS_RESULTS := $(FLOW_DIR)/results/sky130hd/$(DESIGN_NAME)/base
ORFS_REPORTS := $(FLOW_DIR)/reports/sky130hd/$(DESIGN_NAME)/base
SUMS := $(WORK_DIR)/sums

SRAM_LEFS := $(SRAM_MACROS:%=$(VIEWS_DIR)/%.lef)
SRAM_LIBS := $(SRAM_MACROS:%=$(VIEWS_DIR)/%_TT_1p8V_25C.lib)
LAYOUT_CELL_LEF := $(VIEWS_DIR)/$(notdir $(CELL_LEF))
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FINAL_GDS := $(BUILD)/final/$(DESIGN_NAME).gds
PYTHON_EXE ?= python3

# Testbench. The frozen design's bench stays as it is, and every bench run reads
# a copy with the patches of eco/ applied. The copy is committed, so that sign-off,
# which finds it through design.json, reads the same file whatever BUILD is. Make
# builds it again from the patches and stops where the two differ.
BENCH_SOURCE := tb/crewel_dsr_tb.sv
BENCH_PATCHES := eco/forwarded_pulses.patch eco/resets_block_end_at_start.patch eco/resets_abandoned_read.patch eco/resets_stop_keeps_energy.patch eco/resets_cfg_reset_phases.patch eco/resets_frozen_pulses.patch
BENCH_ECO_DIR := $(BUILD)/eco
BENCH_BUILT := $(BENCH_ECO_DIR)/$(BENCH_SOURCE)
BENCH_COPY := eco/$(BENCH_SOURCE)
BENCH_FILE := $(BENCH_COPY)

# The high-rate constraints drive synthesis and layout
SYNTH_SDC ?= constraints/hr.sdc

# RTL of the release. The frozen design's RTL in rtl/ builds the layout's base, and
# the release's changes are patches of eco/ that make applies to a copy of it. The
# patched files are committed in eco/rtl/, and eco/files.f lists them in place of
# the frozen ones, so that sign-off (through design.json), the simulator and the
# release's synthesis read the same files whatever BUILD is.
RTL_PATCHES := eco/slice_start_clear.patch eco/read_latency_reset.patch eco/slice_start_empty.patch eco/pulse_edges.patch
RTL_ECO_DIR := $(BUILD)/eco/rtl_patched
RTL_COPY_DIR := eco/rtl
RELEASE_FILE_LIST := eco/files.f
RELEASE_FILES = $(shell sed -e 's://.*::' -e 's:#.*::' $(RELEASE_FILE_LIST))
SIM_FILE_LIST ?= $(RELEASE_FILE_LIST)

# Constraints of the release, likewise: the frozen constraints/ build the base, and
# eco/constraints/ holds every mode's files with the patches applied, sourcing each
# other there. Sign-off, the views and our checks of the final layout read them.
SDC_PATCHES := eco/forwarded_clock_budgets.patch
SDC_ECO_DIR := $(BUILD)/eco/constraints_patched
SDC_COPY_DIR := eco/constraints
export CHECK_CONSTRAINTS := $(SDC_COPY_DIR)
ECO_SYNTH_DIR := $(BUILD)/synth_eco
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_SYNTH_SDC := eco/constraints/hr.sdc

SCAN_OUTPUTS := scan_out

include tools/tools.mk
-include model/model.mk
-include signoff/signoff.mk
-include signoff/checks.mk

.PHONY: all sram-views views release-views synth synth-eco floorplan place cts route eco eco-start frozen-eco \
        spares-start spare-plan spares skew-start skew-eco rtl-eco-start rtl-eco energy-eco-start energy-eco pulse-eco-start pulse-eco spare-picture final equiv picture trunk-picture sim FORCE
all: place

# Content sums. A stage reruns when the sum of its inputs changes, not when
# a file is only touched, so every stage restarts from its saved database.
# $(1): files, $(2): settings text
define content-sum
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM views without the slew limit and with antenna data
sram-views: $(SRAM_LEFS) $(SRAM_LIBS)
$(SRAM_LEFS) $(SRAM_LIBS) &: scripts/sram_views.py
	$(PYTHON) scripts/sram_views.py --kit $(SRAM_KIT) --out $(VIEWS_DIR) $(SRAM_MACROS)

# Cell LEF of the layout, with every contact that the streamed cell layouts draw
$(LAYOUT_CELL_LEF): scripts/cell_lef.py
	$(PYTHON_EXE) scripts/cell_lef.py $(CELL_LEF) $@ --gds $(CELL_GDS)

# Synthesis
synth: $(NETLIST)

$(SUMS)/synth.sum: FORCE | $(SRAM_LEFS) $(SRAM_LIBS)
	$(call content-sum,$(RTL_FILE_LIST) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SRAM_LIBS) $(SRAM_LEFS),'$(SYNTH_ENV)')

$(NETLIST): $(SUMS)/synth.sum | $(SRAM_LEFS) $(SRAM_LIBS)
	mkdir -p $(SYNTH_DIR)
	$(run-synthesis)
	$(PYTHON) scripts/unit_cells.py $(NETLIST) --lib $(SLOW_LIB) | tee $(SYNTH_DIR)/units.rpt

# Synthesis of the release's RTL. The layout's base keeps the frozen netlist, and
# this one is what the ECO must equal: sign-off and the equivalence proof read it.
synth-eco: $(ECO_NETLIST)

$(SUMS)/synth_eco.sum: FORCE $(RTL_PATCHED_STAMP) $(SDC_PATCHED_STAMP) | $(SRAM_LEFS) $(SRAM_LIBS)
	$(call content-sum,$(RELEASE_FILE_LIST) $(RELEASE_FILES) $(ECO_SYNTH_SDC) $(wildcard $(SDC_COPY_DIR)/*.sdc) tools/synth.tcl $(SRAM_LIBS) $(SRAM_LEFS),'$(ECO_SYNTH_ENV)')

$(ECO_NETLIST): $(SUMS)/synth_eco.sum | $(SRAM_LEFS) $(SRAM_LIBS)
	@$(MAKE) --no-print-directory rtl-copy-check sdc-copy-check
	mkdir -p $(ECO_SYNTH_DIR)
	$(run-eco-synthesis)
	$(PYTHON) scripts/unit_cells.py $(ECO_NETLIST) --lib $(SLOW_LIB) | tee $(ECO_SYNTH_DIR)/units.rpt

# Layout stages. Each sum holds the sum of the stage before it.
FLOORPLAN_INPUTS = $(NETLIST) $(SYNTH_SDC) $(wildcard constraints/*.sdc) flow/config.mk \
                   $(filter-out $(ECO_SCRIPT) $(ECO_START_SCRIPT) $(FROZEN_ECO_SCRIPT) $(SPARES_START_SCRIPT) $(SPARES_SCRIPT) $(SKEW_START_SCRIPT) $(SKEW_ECO_SCRIPT) $(RTL_ECO_START_SCRIPT) $(RTL_ECO_SCRIPT) $(ENERGY_ECO_START_SCRIPT) $(ENERGY_ECO_SCRIPT) $(PULSE_ECO_START_SCRIPT) $(PULSE_ECO_SCRIPT) $(REPORT_SCRIPTS),$(wildcard flow/*.tcl)) $(wildcard tools/*.tcl) scripts/floorplan_numbers.py $(SRAM_LEFS) $(SRAM_LIBS) \
                   $(LAYOUT_CELL_LEF)
FLOORPLAN_NUMBERS := $(WORK_DIR)/floorplan.mk
ECO_SCRIPT := flow/eco.tcl
# The start of the ECO on the frozen layout, and that ECO. Neither, nor the
# report sessions on saved databases, changes a stage before them.
ECO_START_SCRIPT := flow/eco_start.tcl
FROZEN_ECO_SCRIPT := flow/eco_frozen.tcl
REPORT_SCRIPTS := flow/report_place.tcl flow/report_route.tcl
ECO_START := $(ORFS_RESULTS)/5_5_eco_start.odb
ECO_START_DEF := $(ORFS_RESULTS)/5_5_eco_start.def
FROZEN_ECO := $(ORFS_RESULTS)/5_6_eco_frozen.odb
# Spare cells on the frozen ECO's result: its start without fill, the plan of
# their places and ties, and the layout with them
SPARES_START_SCRIPT := flow/spares_start.tcl
SPARES_SCRIPT := flow/spares.tcl
SPARES_START := $(ORFS_RESULTS)/5_7_spares_start.odb
SPARES_START_DEF := $(ORFS_RESULTS)/5_7_spares_start.def
SPARE_PLAN := $(WORK_DIR)/spare_plan.txt
SPARES := $(ORFS_RESULTS)/5_8_spares.odb
# Clock skew on sign-off's extraction, by an ECO on the spares' result: its
# start without fill, and the layout after it
SKEW_START_SCRIPT := flow/skew_start.tcl
SKEW_ECO_SCRIPT := flow/skew_eco.tcl
SKEW_START := $(ORFS_RESULTS)/5_9_skew_start.odb
SKEW_START_DEF := $(ORFS_RESULTS)/5_9_skew_start.def
SKEW_ECO := $(ORFS_RESULTS)/5_10_skew_eco.odb
# The release's RTL change, by an ECO on the skew ECO's result: its start without
# fill, and the layout after it
RTL_ECO_START_SCRIPT := flow/rtl_eco_start.tcl
RTL_ECO_SCRIPT := flow/rtl_eco.tcl
RTL_ECO_START := $(ORFS_RESULTS)/5_11_rtl_eco_start.odb
RTL_ECO_START_DEF := $(ORFS_RESULTS)/5_11_rtl_eco_start.def
RTL_ECO := $(ORFS_RESULTS)/5_12_rtl_eco.odb
# Release 1.6's RTL change in the energy units, by an ECO on the RTL ECO's result:
# its start without fill, and the layout after it
ENERGY_ECO_START_SCRIPT := flow/energy_eco_start.tcl
ENERGY_ECO_SCRIPT := flow/energy_eco.tcl
ENERGY_ECO_START := $(ORFS_RESULTS)/5_13_energy_eco_start.odb
ENERGY_ECO_START_DEF := $(ORFS_RESULTS)/5_13_energy_eco_start.def
ENERGY_ECO := $(ORFS_RESULTS)/5_14_energy_eco.odb
# Release 1.7's RTL change in the loop engine and the run control, by an ECO on the
# energy ECO's result: its start without fill, and the layout after it
PULSE_ECO_START_SCRIPT := flow/pulse_eco_start.tcl
PULSE_ECO_SCRIPT := flow/pulse_eco.tcl
PULSE_ECO_START := $(ORFS_RESULTS)/5_15_pulse_eco_start.odb
PULSE_ECO_START_DEF := $(ORFS_RESULTS)/5_15_pulse_eco_start.def
PULSE_ECO := $(ORFS_RESULTS)/5_16_pulse_eco.odb

floorplan: $(ORFS_RESULTS)/2_floorplan.odb
place: $(ORFS_RESULTS)/3_place.def $(FLOW_DIR)/place.png
cts: $(ORFS_RESULTS)/4_cts.odb
route: $(ORFS_RESULTS)/5_route.odb
eco: $(ORFS_RESULTS)/5_4_eco.odb
eco-start: $(ECO_START_DEF)
frozen-eco: $(FROZEN_ECO)
spares-start: $(SPARES_START_DEF)
spare-plan: $(SPARE_PLAN)
spares: $(SPARES)
skew-start: $(SKEW_START_DEF)
skew-eco: $(SKEW_ECO)
rtl-eco-start: $(RTL_ECO_START_DEF)
rtl-eco: $(RTL_ECO)
energy-eco-start: $(ENERGY_ECO_START_DEF)
energy-eco: $(ENERGY_ECO)
pulse-eco-start: $(PULSE_ECO_START_DEF)
pulse-eco: $(PULSE_ECO)
final: $(FINAL_GDS) $(FLOW_DIR)/final.png $(ECO_NETLIST)

$(SUMS)/floorplan.sum: FORCE $(NETLIST) $(LAYOUT_CELL_LEF)
	$(call content-sum,$(FLOORPLAN_INPUTS),floorplan)
$(SUMS)/place.sum: FORCE $(ORFS_RESULTS)/2_floorplan.odb
	$(call content-sum,$(SUMS)/floorplan.sum,place)
$(SUMS)/cts.sum: FORCE $(ORFS_RESULTS)/3_place.def
	$(call content-sum,$(SUMS)/place.sum,cts)
$(SUMS)/route.sum: FORCE $(ORFS_RESULTS)/4_cts.odb
	$(call content-sum,$(SUMS)/cts.sum,route)
$(SUMS)/eco.sum: FORCE $(ORFS_RESULTS)/5_route.odb
	$(call content-sum,$(SUMS)/route.sum $(ECO_SCRIPT),eco)
$(SUMS)/eco_start.sum: FORCE $(ORFS_RESULTS)/5_4_eco.odb
	$(call content-sum,$(SUMS)/eco.sum $(ECO_START_SCRIPT),eco_start)
$(SUMS)/frozen_eco.sum: FORCE $(ECO_START_DEF)
	$(call content-sum,$(SUMS)/eco_start.sum $(FROZEN_ECO_SCRIPT),frozen_eco)
$(SUMS)/spares_start.sum: FORCE $(FROZEN_ECO)
	$(call content-sum,$(SUMS)/frozen_eco.sum $(SPARES_START_SCRIPT),spares_start)
$(SUMS)/spare_plan.sum: FORCE $(SPARES_START_DEF) $(LAYOUT_CELL_LEF)
	$(call content-sum,$(SUMS)/spares_start.sum scripts/spare_plan.py $(LAYOUT_CELL_LEF) $(SRAM_LEFS),spare_plan)
$(SUMS)/spares.sum: FORCE $(SPARE_PLAN)
	$(call content-sum,$(SUMS)/spare_plan.sum $(SPARES_SCRIPT),spares)
$(SUMS)/skew_start.sum: FORCE $(SPARES)
	$(call content-sum,$(SUMS)/spares.sum $(SKEW_START_SCRIPT),skew_start)
$(SUMS)/skew_eco.sum: FORCE $(SKEW_START_DEF)
	$(call content-sum,$(SUMS)/skew_start.sum $(SKEW_ECO_SCRIPT),skew_eco)
$(SUMS)/rtl_eco_start.sum: FORCE $(SKEW_ECO)
	$(call content-sum,$(SUMS)/skew_eco.sum $(RTL_ECO_START_SCRIPT),rtl_eco_start)
$(SUMS)/rtl_eco.sum: FORCE $(RTL_ECO_START_DEF)
	$(call content-sum,$(SUMS)/rtl_eco_start.sum $(RTL_ECO_SCRIPT),rtl_eco)
$(SUMS)/energy_eco_start.sum: FORCE $(RTL_ECO)
	$(call content-sum,$(SUMS)/rtl_eco.sum $(ENERGY_ECO_START_SCRIPT),energy_eco_start)
$(SUMS)/energy_eco.sum: FORCE $(ENERGY_ECO_START_DEF)
	$(call content-sum,$(SUMS)/energy_eco_start.sum $(ENERGY_ECO_SCRIPT),energy_eco)
$(SUMS)/pulse_eco_start.sum: FORCE $(ENERGY_ECO)
	$(call content-sum,$(SUMS)/energy_eco.sum $(PULSE_ECO_START_SCRIPT),pulse_eco_start)
$(SUMS)/pulse_eco.sum: FORCE $(PULSE_ECO_START_DEF)
	$(call content-sum,$(SUMS)/pulse_eco_start.sum $(PULSE_ECO_SCRIPT),pulse_eco)
$(SUMS)/final.sum: FORCE $(PULSE_ECO)
	$(call content-sum,$(SUMS)/pulse_eco.sum,final)

$(ORFS_RESULTS)/2_floorplan.odb: $(SUMS)/floorplan.sum
	$(PYTHON) scripts/floorplan_numbers.py --netlist $(NETLIST) --lib $(SLOW_LIB) \
	  --macro-lef $(SRAM_LEFS) --config flow/config.mk --out $(FLOORPLAN_NUMBERS)
	$(run-floorplan)

$(ORFS_RESULTS)/3_place.def: $(SUMS)/place.sum
	$(run-place)
	$(run-place-report)

$(ORFS_RESULTS)/4_cts.odb: $(SUMS)/cts.sum
	$(run-cts)

$(ORFS_RESULTS)/5_route.odb: $(SUMS)/route.sum
	$(run-route)

# ECO on the routed database. It reads 5_3_fillcell.odb, the last database of
# the route stage, which keeps the layout before the ECO.
$(ORFS_RESULTS)/5_4_eco.odb: $(SUMS)/eco.sum
	$(run-eco)

# The start of the ECO on the frozen layout: release 1.1's routed layout
# (5_4_eco.odb) without its fill, as a database and as the DEF that sign-off's
# frozen check compares the final layout with. Fill cells are not the design's,
# and new cells take free sites only, so the start holds every cell that must stay.
$(ECO_START_DEF): $(SUMS)/eco_start.sum
	$(run-eco-start)

# ECO on the frozen layout, from its start
$(FROZEN_ECO): $(SUMS)/frozen_eco.sum
	$(run-frozen-eco)

# Spare cells for later metal-only changes. Their start is the frozen ECO's
# result without fill, which sign-off's frozen check compares the final layout
# with. The layout with the spares takes the name 5_route.odb, since the finish
# stage reads that.
$(SPARES_START_DEF): $(SUMS)/spares_start.sum
	$(run-spares-start)

$(SPARE_PLAN): $(SUMS)/spare_plan.sum
	$(PYTHON) scripts/spare_plan.py --def $(SPARES_START_DEF) --lef $(LAYOUT_CELL_LEF) $(SRAM_LEFS) \
	  --lib $(SLOW_LIB) --out $@.new | tee $(WORK_DIR)/spare_plan.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

$(SPARES): $(SUMS)/spares.sum
	$(run-spares)

# Clock skew on sign-off's extraction. The start is the spares' result without
# fill, which sign-off's frozen check compares the final layout with. The layout
# after the ECO takes the name 5_route.odb, since the finish stage reads that.
$(SKEW_START_DEF): $(SUMS)/skew_start.sum
	$(run-skew-start)

$(SKEW_ECO): $(SUMS)/skew_eco.sum
	$(run-skew-eco)

# Release 1.5's RTL change, by an ECO on the skew ECO's result without fill
$(RTL_ECO_START_DEF): $(SUMS)/rtl_eco_start.sum
	$(run-rtl-eco-start)

$(RTL_ECO): $(SUMS)/rtl_eco.sum
	$(run-rtl-eco)

# Release 1.6's change in the energy units
$(ENERGY_ECO_START_DEF): $(SUMS)/energy_eco_start.sum
	$(run-energy-eco-start)

$(ENERGY_ECO): $(SUMS)/energy_eco.sum
	$(run-energy-eco)

# Release 1.7's change. Its start is release 1.6's routed layout without fill, which
# sign-off's frozen check compares the final layout with. The layout after the ECO
# takes the name 5_route.odb, since the finish stage reads that.
$(PULSE_ECO_START_DEF): $(SUMS)/pulse_eco_start.sum
	$(run-pulse-eco-start)

$(PULSE_ECO): $(SUMS)/pulse_eco.sum
	$(run-pulse-eco)
	rm -f $(ORFS_RESULTS)/5_route.odb
	cp $@ $(ORFS_RESULTS)/5_route.odb

# The ECO stage's slack on a routed database of this build, with the
# constraints read as the stage reads them and again on the wires
ECO_TIMING_DB ?= 5_4_eco.odb
ECO_TIMING_SPEF ?= $(abspath $(FLOW_DIR))/objects/sky130hd/$(DESIGN_NAME)/base/5_4_eco.spef

.PHONY: eco-timing
eco-timing:
	@test -f $(ORFS_RESULTS)/$(ECO_TIMING_DB) || { echo "no routed database $(ORFS_RESULTS)/$(ECO_TIMING_DB)"; exit 1; }
	@test -f $(ECO_TIMING_SPEF) || { echo "no parasitics $(ECO_TIMING_SPEF)"; exit 1; }
	$(run-eco-timing)

$(ORFS_RESULTS)/6_final.def: $(SUMS)/final.sum
	$(run-finish)

# The streamed layout with its pins on the drawing datatype too
$(FINAL_GDS): $(ORFS_RESULTS)/6_final.def scripts/gds_pins.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_pins.py $(ORFS_RESULTS)/6_final.gds $@ --top $(DESIGN_NAME)

$(FLOW_DIR)/final.png: $(ORFS_RESULTS)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=2 LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' \
	  openroad -exit -no_init scripts/layout_picture.tcl

# Picture of the placed layout
picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(ORFS_RESULTS)/3_place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=2 LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' \
	  openroad -exit -no_init scripts/layout_picture.tcl

# Picture of the spare cells on the routed layout
spare-picture: $(FLOW_DIR)/spares.png
$(FLOW_DIR)/spares.png: $(ORFS_RESULTS)/6_final.def scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $< $@ --lef $(SRAM_LEFS) \
	  --caption "$(DESIGN_NAME) spare cells from $< of $$(date -r $< '+%Y-%m-%d %H:%M')"

# Picture of the clock trunk and its tap nets on the routed layout
TRUNK_SHAPES := $(FLOW_DIR)/trunk_shapes.txt
trunk-picture: $(FLOW_DIR)/trunk.png
$(FLOW_DIR)/trunk.png: $(ORFS_RESULTS)/6_final.odb scripts/trunk_picture.tcl scripts/trunk_picture.py
	$(run-trunk-picture)
	$(PYTHON_EXE) scripts/trunk_picture.py $(TRUNK_SHAPES) $@ \
	  --caption "$(DESIGN_NAME) clock trunk from $< of $$(date -r $< '+%Y-%m-%d %H:%M')"

# Equivalence of the last netlist of the flow against the RTL
EQUIV_NETLIST = $(firstword $(wildcard $(ORFS_RESULTS)/6_final.v $(ORFS_RESULTS)/5_route.v $(ORFS_RESULTS)/3_place.v) $(ECO_NETLIST))
equiv: $(ECO_NETLIST)
	mkdir -p $(EQUIV_DIR)
	$(run-equivalence)

# Views of the routed block for chip integration: the GDS, an abstract, both
# netlists, the constraints of each mode, the parasitics of each corner and a
# timing model for each mode and corner
VIEW_MODES := hr lr shift
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FINAL_ODB := $(ORFS_RESULTS)/6_final.odb
VIEW_LEF := $(VIEWS_DIR)/lef/$(DESIGN_NAME).lef
VIEW_NETLISTS := $(VIEWS_DIR)/verilog/$(DESIGN_NAME).v $(VIEWS_DIR)/verilog/$(DESIGN_NAME)_pg.v
VIEW_GDS := $(VIEWS_DIR)/gds/$(DESIGN_NAME).gds
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_%.sdc)
VIEW_MODEL_SDCS := $(VIEW_MODES:%=$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_%_model.sdc)
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/spef/$(DESIGN_NAME)_%.spef)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/lib/$(DESIGN_NAME)_$(mode)_%.lib))
RELEASE_VIEWS := views

# Extraction rules and cell Liberty of each corner
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_RULES_ss_100C_1v60 := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
VIEW_RULES_tt_025C_1v80 := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RULES_ff_n40C_1v95 := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
view-libs = $(STD_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)

# The commands named in the first line of each view
VIEW_LEF_COMMAND = write_abstract_lef -bloat_occupied_layers on 6_final.odb (scripts/views.tcl)
view-model-command = write_timing_model on 6_final.odb with $(DESIGN_NAME)_$(2).spef and $(DESIGN_NAME)_$(1)_model.sdc (scripts/views.tcl)

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SDCS) $(VIEW_MODEL_SDCS) $(VIEW_SPEFS) $(VIEW_LIBS)

# The views follow the final layout as it stands, and never start the flow
$(VIEW_GDS): $(FINAL_ODB)
	@test -f $(FINAL_GDS) || { echo "no streamed layout $(FINAL_GDS): run make final first"; exit 1; }
	mkdir -p $(@D)
	cp $(FINAL_GDS) $@

$(VIEW_LEF) $(VIEW_NETLISTS) &: $(FINAL_ODB) scripts/views.tcl scripts/views_stamp.py
	$(run-views-layout)
	$(PYTHON) scripts/views_stamp.py $(VIEW_LEF) --command 'crewel_dsr abstract, made by make views: $(VIEW_LEF_COMMAND)'

# Each mode's constraints as OpenROAD holds them on the final layout with the slow corner's
# parasitics, written back by write_sdc (scripts/views_sdc.tcl), then stamped and checked as plain
# SDC (scripts/views_sdc.py). One corner only: with several corners loaded, OpenROAD gave every
# corner the fast corner's early and the slow corner's late generated-clock source latency, which
# moved the mean clk_cfg arrival and the cfg_aresetn bound by about 1 ns. The slow corner's means
# are the latest, which the constraints take for that bound in a session of several corners.
VIEW_SDC_CORNERS := ss_100C_1v60
VIEW_TIMER_SDCS := $(VIEW_MODES:%=$(VIEWS_DIR)/sdc/timer/$(DESIGN_NAME)_%.sdc)
.SECONDARY: $(VIEW_TIMER_SDCS)
VIEW_SDC_COMMAND = write_sdc after read_sdc on 6_final.def with $(DESIGN_NAME)_$(VIEW_SDC_CORNERS).spef (scripts/views_sdc.tcl)

# $(1): mode
view-sdc-settings = VIEWS_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' VIEWS_DEF=$(ORFS_RESULTS)/6_final.def \
  VIEWS_CORNERS='$(VIEW_SDC_CORNERS)' $(foreach corner,$(VIEW_SDC_CORNERS),VIEWS_LIBS_$(corner)='$(call view-libs,$(corner))' \
  VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/spef/$(DESIGN_NAME)_$(corner).spef) VIEWS_SDC=$(SDC_COPY_DIR)/$(1).sdc

$(VIEWS_DIR)/sdc/timer/$(DESIGN_NAME)_%.sdc: $(FINAL_ODB) $(VIEWS_DIR)/spef/$(DESIGN_NAME)_$(VIEW_SDC_CORNERS).spef \
    $(wildcard $(SDC_COPY_DIR)/*.sdc) scripts/views_sdc.tcl | $(SRAM_LIBS)
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	$(call view-sdc-settings,$*) VIEWS_PLAIN=$@ openroad -exit -no_init -threads 4 scripts/views_sdc.tcl \
	  > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }

$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_%_model.sdc: $(VIEWS_DIR)/sdc/timer/$(DESIGN_NAME)_%.sdc scripts/views_sdc.py
	$(PYTHON) scripts/views_sdc.py $< --sdc $(SDC_COPY_DIR)/$*.sdc --no-driving-cell --out $@ \
	  --command 'made by make views: $(VIEW_SDC_COMMAND), without set_driving_cell for the timing models'

$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_%.sdc: $(VIEWS_DIR)/sdc/timer/$(DESIGN_NAME)_%.sdc scripts/views_sdc.py
	$(PYTHON) scripts/views_sdc.py $< --sdc $(SDC_COPY_DIR)/$*.sdc --out $@ --command 'made by make views: $(VIEW_SDC_COMMAND)'

# Each plain view timed against its mode's constraints in one session at the slow corner: worst
# setup and hold slack and every endpoint's slack within 1 ps
.PHONY: check-views-sdc views-sdc-bad
check-views-sdc: $(VIEW_MODES:%=check-views-sdc-%)

check-views-sdc-%: $(VIEWS_DIR)/sdc/$(DESIGN_NAME)_%.sdc scripts/views_sdc_check.tcl FORCE
	@mkdir -p $(CHECKS_DIR)/views_sdc
	@$(call view-sdc-settings,$*) VIEWS_PLAIN=$< VIEWS_CHECK_CORNERS='$(VIEW_SDC_CORNERS)' \
	  openroad -exit -no_init -threads 4 scripts/views_sdc_check.tcl > $(CHECKS_DIR)/views_sdc/$*.log 2>&1; status=$$?; \
	  grep -E '^(REFERENCE|mode |$* |PASS|FAIL)' $(CHECKS_DIR)/views_sdc/$*.log; \
	  test $$status -eq 0 && grep -q '^PASS  $*:' $(CHECKS_DIR)/views_sdc/$*.log

# A timer's SDC that still sources sign-off's helper must be refused
views-sdc-bad:
	$(call expect-failure,$(PYTHON) scripts/views_sdc.py tests/cases/views_sdc_sourced.sdc --sdc $(SDC_COPY_DIR)/hr.sdc \
	  --command 'made by make views-sdc-bad' --out $(CHECKS_DIR)/views_sdc_bad/$(DESIGN_NAME)_hr.sdc,$(CHECKS_DIR)/views_sdc_bad.log,FAIL  tests/cases/views_sdc_sourced.sdc line 6 sources a file)

# Parasitics of each corner, extracted by OpenROAD from the DEF as sign-off does it
$(VIEWS_DIR)/spef/$(DESIGN_NAME)_%.spef: $(FINAL_ODB) scripts/views.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	VIEWS_STEP=parasitics VIEWS_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' VIEWS_DEF=$(ORFS_RESULTS)/6_final.def \
	  VIEWS_RULES=$(VIEW_RULES_$*) VIEWS_SPEF=$@ openroad -exit -no_init -threads 4 scripts/views.tcl \
	  > $(VIEWS_DIR)/logs/parasitics_$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/parasitics_$*.log; exit 1; }

# $(1): mode, $(2): corner
define view-model-rule
$(VIEWS_DIR)/lib/$(DESIGN_NAME)_$(1)_$(2).lib: $(FINAL_ODB) $(VIEWS_DIR)/spef/$(DESIGN_NAME)_$(2).spef \
    $(VIEWS_DIR)/sdc/$(DESIGN_NAME)_$(1)_model.sdc scripts/views.tcl scripts/views_stamp.py | $(SRAM_LIBS)
	$$(call run-views-model,$(1),$(2))
	$(PYTHON) scripts/views_stamp.py $$@ --command 'crewel_dsr timing model, mode $(1) at $(2), made by make views: $(call view-model-command,$(1),$(2))'
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view-model-rule,$(mode),$(corner)))))

# Copies of the abstract and the timing models to commit, which sign-off compares with the built ones
release-views: $(VIEW_LEF) $(VIEW_LIBS)
	mkdir -p $(RELEASE_VIEWS)
	cp $^ $(RELEASE_VIEWS)/

# Clock latencies of the committed timing models, for the integration notes
.PHONY: latencies
latencies:
	$(PYTHON) scripts/view_latencies.py --views $(RELEASE_VIEWS) --out doc/clock_latencies.rst

# Patched testbench. Each patch must apply exactly, without offset or fuzz, since
# a hunk that moved means the frozen bench is no longer the one it was written for.
$(BENCH_BUILT): $(BENCH_SOURCE) $(BENCH_PATCHES)
	rm -f $@
	mkdir -p $(@D)
	cp $(BENCH_SOURCE) $@.new
	for patch_file in $(BENCH_PATCHES); do \
	  patch --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(BENCH_ECO_DIR) \
	    $(BENCH_SOURCE).new < $$patch_file > $(BENCH_ECO_DIR)/patch.log 2>&1; \
	  status=$$?; cat $(BENCH_ECO_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q '^Hunk' $(BENCH_ECO_DIR)/patch.log; then \
	    echo "$$patch_file does not apply cleanly to $(BENCH_SOURCE)"; rm -f $@.new; exit 1; \
	  fi; \
	done
	{ echo '// Generated by make bench-copy from $(BENCH_SOURCE) with $(BENCH_PATCHES). Edit those, not this copy.'; \
	  cat $@.new; } > $@
	rm $@.new

.PHONY: bench-copy bench-copy-check bench-copy-check-bad
bench-copy: $(BENCH_BUILT)
	mkdir -p $(dir $(BENCH_COPY))
	cp $< $(BENCH_COPY)

# $(1): the copy to compare
bench-copy-compare = ( cmp -s $(BENCH_BUILT) $(1) \
  || { echo "FAIL  $(1) is not $(BENCH_SOURCE) with $(BENCH_PATCHES): run make bench-copy"; exit 1; }; \
  echo "PASS  $(1) is $(BENCH_SOURCE) with $(BENCH_PATCHES)" )

bench-copy-check: $(BENCH_BUILT)
	@$(call bench-copy-compare,$(BENCH_COPY))

# A copy with one line changed must be refused
BAD_BENCH_COPY := $(BENCH_ECO_DIR)/bad/crewel_dsr_tb.sv
bench-copy-check-bad: $(BENCH_BUILT)
	mkdir -p $(dir $(BAD_BENCH_COPY))
	sed '2s/$$/ /' $(BENCH_COPY) > $(BAD_BENCH_COPY)
	$(call expect-failure,$(call bench-copy-compare,$(BAD_BENCH_COPY)),$(BENCH_ECO_DIR)/bad/check.log,FAIL  $(BAD_BENCH_COPY) is not)

# Patched RTL. As for the bench, each patch must apply exactly. The copy holds every
# file of rtl/, and only those that a patch changes are committed.
RTL_PATCHED_STAMP := $(RTL_ECO_DIR)/.patched

$(RTL_PATCHED_STAMP): $(RTL_FILE_LIST) $(RTL_FILES) $(RTL_PATCHES)
	rm -rf $(RTL_ECO_DIR)
	mkdir -p $(RTL_ECO_DIR)
	cp -r rtl $(RTL_ECO_DIR)/rtl
	for patch_file in $(RTL_PATCHES); do \
	  patch --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(RTL_ECO_DIR) \
	    < $$patch_file > $(RTL_ECO_DIR)/patch.log 2>&1; \
	  status=$$?; cat $(RTL_ECO_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q '^Hunk' $(RTL_ECO_DIR)/patch.log; then \
	    echo "$$patch_file does not apply cleanly to rtl/"; exit 1; \
	  fi; \
	done
	cd $(RTL_ECO_DIR) && for file in rtl/*.sv; do \
	  if ! cmp -s $$file $(CURDIR)/$$file; then \
	    { echo "// Generated by make rtl-copy from $$file with $(RTL_PATCHES). Edit those, not this copy."; \
	      cat $$file; } > copy_$$(basename $$file); \
	  fi; \
	done
	touch $@

.PHONY: rtl-copy rtl-copy-check rtl-copy-check-bad
rtl-copy: $(RTL_PATCHED_STAMP)
	rm -rf $(RTL_COPY_DIR)
	mkdir -p $(RTL_COPY_DIR)
	cd $(RTL_ECO_DIR) && for file in copy_*.sv; do cp $$file $(CURDIR)/$(RTL_COPY_DIR)/$${file#copy_}; done
	cp $(RTL_FILE_LIST) $(RELEASE_FILE_LIST)
	for file in $(RTL_COPY_DIR)/*.sv; do sed -i "s:^rtl/$${file##*/}\$$:$$file:" $(RELEASE_FILE_LIST); done

# $(1): the folder of committed copies, $(2): the file list
rtl-copy-compare = ( cd $(RTL_ECO_DIR) && status=0; \
  for file in copy_*.sv; do \
    name=$${file\#copy_}; \
    cmp -s $$file $(CURDIR)/$(1)/$$name || { echo "FAIL  $(1)/$$name is not rtl/$$name with $(RTL_PATCHES): run make rtl-copy"; status=1; }; \
    grep -qx "$(1)/$$name" $(CURDIR)/$(2) || { echo "FAIL  $(2) does not list $(1)/$$name"; status=1; }; \
  done; \
  for name in $$(ls $(CURDIR)/$(1)); do \
    test -f copy_$$name || { echo "FAIL  $(1)/$$name is changed by no patch"; status=1; }; \
  done; \
  test $$status -eq 0 && echo "PASS  $(1) and $(2) are rtl/ with $(RTL_PATCHES)" )

rtl-copy-check: $(RTL_PATCHED_STAMP)
	@$(call rtl-copy-compare,$(RTL_COPY_DIR),$(RELEASE_FILE_LIST))

# A copy with one line changed must be refused
BAD_RTL_COPY := $(BUILD)/eco/bad_rtl
rtl-copy-check-bad: $(RTL_PATCHED_STAMP)
	rm -rf $(BAD_RTL_COPY)
	mkdir -p $(BAD_RTL_COPY)/copies
	cp $(RTL_COPY_DIR)/*.sv $(BAD_RTL_COPY)/copies/
	sed -i '2s/$$/ /' $(BAD_RTL_COPY)/copies/dsr_slice.sv
	$(call expect-failure,$(call rtl-copy-compare,$(BAD_RTL_COPY)/copies,$(RELEASE_FILE_LIST)),$(BAD_RTL_COPY)/check.log,FAIL  $(BAD_RTL_COPY)/copies/dsr_slice.sv is not)

# Patched constraints, every file committed with its sourced paths moved to the copy
SDC_PATCHED_STAMP := $(SDC_ECO_DIR)/.patched

$(SDC_PATCHED_STAMP): $(wildcard constraints/*.sdc) $(SDC_PATCHES)
	rm -rf $(SDC_ECO_DIR)
	mkdir -p $(SDC_ECO_DIR)/copies
	cp -r constraints $(SDC_ECO_DIR)/constraints
	for patch_file in $(SDC_PATCHES); do \
	  patch --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(SDC_ECO_DIR) \
	    < $$patch_file > $(SDC_ECO_DIR)/patch.log 2>&1; \
	  status=$$?; cat $(SDC_ECO_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q '^Hunk' $(SDC_ECO_DIR)/patch.log; then \
	    echo "$$patch_file does not apply cleanly to constraints/"; exit 1; \
	  fi; \
	done
	for file in $(SDC_ECO_DIR)/constraints/*.sdc; do \
	  { echo "# Generated by make sdc-copy from constraints/$${file##*/} with $(SDC_PATCHES). Edit those, not this copy."; \
	    sed 's:^\(\s*source \)constraints/:\1$(SDC_COPY_DIR)/:' $$file; } > $(SDC_ECO_DIR)/copies/$${file##*/}; \
	done
	touch $@

.PHONY: sdc-copy sdc-copy-check sdc-copy-check-bad
sdc-copy: $(SDC_PATCHED_STAMP)
	rm -rf $(SDC_COPY_DIR)
	mkdir -p $(SDC_COPY_DIR)
	cp $(SDC_ECO_DIR)/copies/*.sdc $(SDC_COPY_DIR)/

# $(1): the folder of committed copies
sdc-copy-compare = ( status=0; \
  for file in $(SDC_ECO_DIR)/copies/*.sdc; do \
    name=$${file\#\#*/}; \
    cmp -s $$file $(1)/$$name || { echo "FAIL  $(1)/$$name is not constraints/$$name with $(SDC_PATCHES): run make sdc-copy"; status=1; }; \
  done; \
  for file in $(1)/*.sdc; do \
    test -f $(SDC_ECO_DIR)/copies/$${file\#\#*/} || { echo "FAIL  $$file has no file in constraints/"; status=1; }; \
  done; \
  test $$status -eq 0 && echo "PASS  $(1) is constraints/ with $(SDC_PATCHES)" )

sdc-copy-check: $(SDC_PATCHED_STAMP)
	@$(call sdc-copy-compare,$(SDC_COPY_DIR))

BAD_SDC_COPY := $(BUILD)/eco/bad_constraints
sdc-copy-check-bad: $(SDC_PATCHED_STAMP)
	rm -rf $(BAD_SDC_COPY)
	mkdir -p $(BAD_SDC_COPY)/copies
	cp $(SDC_COPY_DIR)/*.sdc $(BAD_SDC_COPY)/copies/
	sed -i 's/-clock clk_smp_out -add_delay -max $$sample_budget/-clock clk_smp_out -add_delay -max 3.0/' $(BAD_SDC_COPY)/copies/interfaces.sdc
	$(call expect-failure,$(call sdc-copy-compare,$(BAD_SDC_COPY)/copies),$(BAD_SDC_COPY)/check.log,FAIL  $(BAD_SDC_COPY)/copies/interfaces.sdc is not)

# One testbench run in the simulator, outside sign-off
sim: bench-copy-check
	$(run-sim)

FORCE:
