# Command lines of synthesis (gatesyn), layout (laypnr in OpenROAD-flow-scripts),
# simulation (poppy) and equivalence (eqcheck). Included by the root Makefile,
# which holds the targets, the dependencies and the content sums.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis

SYNTH_UNITS := dsr_cfg dsr_run_control dsr_rotator dsr_interp dsr_code \
               dsr_slice dsr_loop dsr_reorder
SYNTH_DONT_USE := *__probe_p_* *__probec_p_* *__lpflow_*
SYNTH_ENV = DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILE_LIST=$(RTL_FILE_LIST) \
            SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(THREADS) SYNTH_UNITS='$(SYNTH_UNITS)' \
            SYNTH_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' \
            SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)'

define run-synthesis
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[FLOW-04[0-6]\]' $(SYNTH_DIR)/synth.log || true
endef

# The release's RTL (eco/files.f) into a folder of its own
ECO_SYNTH_ENV = $(SYNTH_ENV) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILE_LIST=$(RELEASE_FILE_LIST) SYNTH_SDC=$(ECO_SYNTH_SDC)

define run-eco-synthesis
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(ECO_SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[FLOW-04[0-6]\]' $(ECO_SYNTH_DIR)/synth.log || true
endef

# Layout: the stock flow with our settings, run on laypnr

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
       OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS)

define run-floorplan
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_* $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_*
	$(ORFS) synth
	$(ORFS) do-floorplan
endef

define run-place
	$(ORFS) do-place
endef

define run-place-report
	rm -f $(ORFS_REPORTS)/3_place_summary.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report > /dev/null
	cat $(ORFS_REPORTS)/3_place_summary.rpt
	$(PYTHON) scripts/congestion_map.py $(ORFS_REPORTS)/3_place_congestion.rpt | tee $(ORFS_REPORTS)/3_place_congestion_map.rpt
endef

define run-cts
	$(ORFS) do-cts
endef

define run-route
	$(ORFS) do-route
endef

# ECO on the routed database (flow/eco.tcl), a session of the flow on four threads
ECO_THREADS := 4

define run-eco
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_4_eco.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-10[0-9]{2}\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_4_eco.log
endef

# The frozen ECO's start (flow/eco_start.tcl), a short session of the flow
define run-eco-start
	rm -f $(ECO_START) $(ECO_START_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_START_SCRIPT) RUN_LOG_NAME_STEM=5_5_eco_start NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_5_eco_start.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-11[0-9]{2}\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_5_eco_start.log
endef

# ECO on the frozen layout (flow/eco_frozen.tcl), a session of the flow on four threads
define run-frozen-eco
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(FROZEN_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_6_eco_frozen NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_6_eco_frozen.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-12[0-9]{2}\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_6_eco_frozen.log
endef

# The spare cells' start (flow/spares_start.tcl), a short session of the flow
define run-spares-start
	rm -f $(SPARES_START) $(SPARES_START_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(SPARES_START_SCRIPT) RUN_LOG_NAME_STEM=5_7_spares_start NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_7_spares_start.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-130[0-9]\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_7_spares_start.log
endef

# Spare cells placed and tied by their plan (flow/spares.tcl), on four threads
define run-spares
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(SPARES_SCRIPT) RUN_LOG_NAME_STEM=5_8_spares NUM_CORES=$(ECO_THREADS) \
	  SPARE_PLAN=$(abspath $(SPARE_PLAN)) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_8_spares.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-13[0-9]{2}\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_8_spares.log
endef

# The skew ECO's start (flow/skew_start.tcl), a short session of the flow
define run-skew-start
	rm -f $(SKEW_START) $(SKEW_START_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(SKEW_START_SCRIPT) RUN_LOG_NAME_STEM=5_9_skew_start NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_9_skew_start.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-140[0-9]\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_9_skew_start.log
endef

# The skew ECO (flow/skew_eco.tcl), on four threads
define run-skew-eco
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(SKEW_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_10_skew_eco NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_10_skew_eco.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-14[0-9]{2}\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_10_skew_eco.log
endef

# The RTL ECO's start (flow/rtl_eco_start.tcl), a short session of the flow
define run-rtl-eco-start
	rm -f $(RTL_ECO_START) $(RTL_ECO_START_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(RTL_ECO_START_SCRIPT) RUN_LOG_NAME_STEM=5_11_rtl_eco_start NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_11_rtl_eco_start.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-150[0-9]\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_11_rtl_eco_start.log
endef

# The RTL ECO (flow/rtl_eco.tcl), on four threads
define run-rtl-eco
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(RTL_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_12_rtl_eco NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_12_rtl_eco.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-15[0-9]{2}\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_12_rtl_eco.log
endef

# The energy ECO's start (flow/energy_eco_start.tcl), a short session of the flow
define run-energy-eco-start
	rm -f $(ENERGY_ECO_START) $(ENERGY_ECO_START_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ENERGY_ECO_START_SCRIPT) RUN_LOG_NAME_STEM=5_13_energy_eco_start NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_13_energy_eco_start.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-160[0-9]\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_13_energy_eco_start.log
endef

# The energy ECO (flow/energy_eco.tcl), on four threads
define run-energy-eco
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ENERGY_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_14_energy_eco NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_14_energy_eco.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-16[0-9]{2}\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_14_energy_eco.log | grep -v 'FLW-1602\]'
endef

# The pulse ECO's start (flow/pulse_eco_start.tcl), a short session of the flow
define run-pulse-eco-start
	rm -f $(PULSE_ECO_START) $(PULSE_ECO_START_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(PULSE_ECO_START_SCRIPT) RUN_LOG_NAME_STEM=5_15_pulse_eco_start NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_15_pulse_eco_start.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-170[0-9]\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_15_pulse_eco_start.log
endef

# The pulse ECO (flow/pulse_eco.tcl), on four threads
define run-pulse-eco
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(PULSE_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_16_pulse_eco NUM_CORES=$(ECO_THREADS) > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_16_pulse_eco.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-17[0-9]{2}\]' $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_16_pulse_eco.log | grep -v 'FLW-1707\]'
endef

# Slack of both modes in the ECO stage's session (scripts/eco_timing.tcl)
ECO_TIMING_LOG = $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/5_4_eco_timing.log

define run-eco-timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_timing NUM_CORES=2 \
	  ECO_TIMING_DB=$(ECO_TIMING_DB) ECO_TIMING_SPEF=$(ECO_TIMING_SPEF) > /dev/null \
	  || { tail -n 30 $(ECO_TIMING_LOG); exit 1; }
	grep -E '^(slack|bound) ' $(ECO_TIMING_LOG)
endef

define run-finish
	$(ORFS) do-finish
	$(ORFS) do-gds
endef

# Views of the routed block for integration (scripts/views.tcl), each step in a
# laypnr session of its own: the abstract and netlists, and a timing model for
# each mode and corner. The parasitics come from OpenROAD (see the README).
VIEWS_THREADS := 4
VIEWS_SESSION = $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) scripts/views.tcl
VIEWS_LOGS := $(VIEWS_DIR)/logs

define run-views-layout
	@mkdir -p $(VIEWS_DIR)/lef $(VIEWS_DIR)/verilog $(VIEWS_LOGS)
	VIEWS_STEP=layout VIEWS_ODB=$(FINAL_ODB) VIEWS_LEF=$(VIEW_LEF) VIEWS_VERILOG=$(word 1,$(VIEW_NETLISTS)) \
	  VIEWS_PG_VERILOG=$(word 2,$(VIEW_NETLISTS)) $(VIEWS_SESSION) > $(VIEWS_LOGS)/layout.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/layout.log; exit 1; }
endef

# $(1): mode, $(2): corner
define run-views-model
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEWS_STEP=model VIEWS_ODB=$(FINAL_ODB) VIEWS_LIBS='$(call view-libs,$(2))' \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/$(DESIGN_NAME)_$(2).spef VIEWS_SDC=$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_$(1)_model.sdc \
	  DESIGN_NAME=$(DESIGN_NAME) VIEWS_LIBRARY=$(DESIGN_NAME)_$(1)_$(2) VIEWS_LIB=$@ \
	  $(VIEWS_SESSION) > $(VIEWS_LOGS)/model_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/model_$(1)_$(2).log; exit 1; }
endef

# Shapes of the clock trunk on the routed layout for its picture (scripts/trunk_picture.tcl)
define run-trunk-picture
	@mkdir -p $(@D)
	TRUNK_ODB=$< TRUNK_SHAPES=$(TRUNK_SHAPES) $(LAYPNR) -exit -no_init -threads 2 scripts/trunk_picture.tcl \
	  > $(TRUNK_SHAPES:.txt=.log) 2>&1 || { tail -n 20 $(TRUNK_SHAPES:.txt=.log); exit 1; }
endef

# Simulation

SIM_TOP ?= crewel_dsr_tb
SIM_TEST ?= workload
SIM_SEED ?= 1

define run-sim
	mkdir -p $(BUILD)/sim
	{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=#1; \
	  echo $(CELL_MODELS)/primitives.v; echo $(CELL_MODELS)/sky130_fd_sc_hd.v; \
	  printf '%s\n' $(SRAM_MACROS:%=$(SRAM_MODELS)/%.v); cat $(SIM_FILE_LIST); } > $(BUILD)/sim/files.f
	$(POPPY) sim -f $(BUILD)/sim/files.f -Itb $(BENCH_FILE) --top $(SIM_TOP) --seed $(SIM_SEED) +test=$(SIM_TEST)
endef

# Equivalence: tools/equiv.py writes the references and jobs and runs
# eqcheck on each, in the real folder behind build/.

define run-equivalence
	$(PYTHON) tools/equiv.py --netlist $(EQUIV_NETLIST) --synthesized $(ECO_NETLIST) \
	  --hierarchy $(ECO_SYNTH_DIR)/$(DESIGN_NAME).hier.v --file-list $(RELEASE_FILE_LIST) --top $(DESIGN_NAME) \
	  --out $$(realpath -m $(EQUIV_DIR)) --libs $(SLOW_LIB) $(SRAM_LIBS) \
	  $(SCAN_OUTPUTS:%=--remove-port %) $(TOP_PARAMETERS:%=--parameter %) \
	  --gatesyn $(GATESYN) --eqcheck $(EQCHECK)
endef

# Project checks: simulator and timer command templates for scripts/scan_shift.py,
# scripts/xcheck, scripts/clock_report.py, scripts/gatesim.py and scripts/idle_power.py
CHECK_SIMULATOR = $(POPPY) sim -f {files} --top {top}
CHECK_BENCH_SIMULATOR = $(POPPY) sim -f {files} --top {top} --threads 4 -nospecify {plusargs}
CHECK_TIMER = $(LAYPNR) -exit -no_init -threads 4 {script}

# Setup census (scripts/timing_census.py): one session at a time on two threads, since each
# times 105,000 placed cells in seconds and the machine is shared
CENSUS_TIMER = $(LAYPNR) -exit -no_init -threads 2 {script}

# Gate-level runs with delays (scripts/gatesim_sdf.py). The SDF writer also fills
# the arcs that timing leaves out (from set, reset and constant pins), which it
# would otherwise write as 0. The simulator annotates the bench's instance of the
# block and only reports timing-check violations (the synchronizers' first stages
# can have them by design), into a file of its own. Its summary line must show every
# cell matched and every path applied; the group "unresolved" counts the wires
# that it could not apply, which may only be those into antenna diodes.
CHECK_SDF_OPTIONS = -compute_unused_arcs
CHECK_SDF_SIMULATOR = $(POPPY) sim -f {files} --top {top} --threads 3 --build-threads 3 \
  -sdf max:{scope}={sdf} -tchk_report {work}/timing_checks.txt {plusargs}
CHECK_SDF_ANNOTATED = ^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, (?P<unresolved>[0-9]+) unresolved\);.* parse errors 0;

# Checks of the routed layout (flow/report_route.tcl), a session of the flow on
# its final database that writes 6_route_check.rpt for scripts/check_route.py
define run-route-report
	rm -f $(ORFS_REPORTS)/6_route_check.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=6_route_check \
	  FLOW_SDC_FILE=$(CURDIR)/$(SDC_COPY_DIR)/hr.sdc > /dev/null \
	  || { tail -n 20 $(FLOW_DIR)/logs/sky130hd/$(DESIGN_NAME)/base/6_route_check.log; exit 1; }
endef

# Coverage
# poppy 0.15.0's Verilator front end builds no counters ("PVCOVER: counts of
# coverage are not built", seen on a three-line design too), so the coverage
# bench is built by Verilator itself. Line coverage includes the branch points.
COVERAGE_CELL_MODELS = -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v

define run-coverage-build
	verilator --binary --timing --timescale 1ns/1ps --coverage-line -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(COVERAGE_DIR)/obj --top-module $(SIM_TOP) -o bench -Itb -Irtl $(COVERAGE_CELL_MODELS) \
	  $(SRAM_MACROS:%=$(SRAM_MODELS)/%.v) $(RELEASE_FILES) $(BENCH_FILE) \
	  > $(COVERAGE_DIR)/build.log 2>&1 || { tail -n 20 $(COVERAGE_DIR)/build.log; exit 1; }
endef
