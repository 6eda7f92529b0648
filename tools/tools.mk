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

define run-route
	$(ORFS) do-cts do-route
endef

# Simulation

SIM_TOP ?= crewel_dsr_tb
SIM_TEST ?= workload
SIM_SEED ?= 1

define run-sim
	$(POPPY) sim -f $(RTL_FILE_LIST) -Itb tb/crewel_dsr_tb.sv --top $(SIM_TOP) --seed $(SIM_SEED) +test=$(SIM_TEST)
endef

# Equivalence: tools/equiv.py writes the references and jobs and runs
# eqcheck on each, in the real folder behind build/.

define run-equivalence
	$(PYTHON) tools/equiv.py --netlist $(EQUIV_NETLIST) --synthesized $(NETLIST) \
	  --hierarchy $(SYNTH_DIR)/$(DESIGN_NAME).hier.v --file-list $(RTL_FILE_LIST) --top $(DESIGN_NAME) \
	  --out $$(realpath -m $(EQUIV_DIR)) --libs $(SLOW_LIB) $(SRAM_LIBS) \
	  $(SCAN_OUTPUTS:%=--remove-port %) $(TOP_PARAMETERS:%=--parameter %) \
	  --gatesyn $(GATESYN) --eqcheck $(EQCHECK)
endef

# Project checks: simulator and timer command templates for scripts/scan_shift.py,
# scripts/xcheck, scripts/clock_report.py, scripts/gatesim.py and scripts/idle_power.py
CHECK_SIMULATOR = $(POPPY) sim -f {files} --top {top}
CHECK_BENCH_SIMULATOR = $(POPPY) sim -f {files} --top {top} --threads 4 -nospecify {plusargs}
CHECK_TIMER = $(LAYPNR) -exit -no_init -threads 4 {script}
