# Project checks that the sign-off command does not make. Included by the root Makefile.
.PHONY: scan-shift scan-shift-bad xcheck xcheck-rtl xcheck-bad clock-report clock-report-views clock-report-tree \
        clock-report-bad idle-power idle-power-bad

CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(SRAM_KIT)/verilog
RC_SCRIPT := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
FINAL_NETLIST = $(firstword $(wildcard $(ORFS_RESULTS)/6_final.v $(ORFS_RESULTS)/3_place.v))
FINAL_DEF = $(FINAL_NETLIST:.v=.def)

# Expect a check to fail on its bad input with the given line
# $(1): command, $(2): log, $(3): line that the failure must print
define expect-failure
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; cat $(2); \
	  if [ $$status -eq 1 ] && grep -q '$(3)' $(2); then \
	    echo "rejected as it should: $(3)"; \
	  else \
	    echo "not rejected (exit $$status), expected: $(3)"; exit 1; \
	  fi
endef

# Scan shift through the 16 chains of the final netlist
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(SLOW_LIB) --cell-models $(CELL_MODELS) \
  --sram-models $(SRAM_MODELS) --simulator '$(CHECK_SIMULATOR)' --chains 16

scan-shift:
	@test -n "$(FINAL_NETLIST)" || { echo "no final or placed netlist in $(ORFS_RESULTS)"; exit 1; }
	$(SCAN_SHIFT) --netlist $(FINAL_NETLIST) --work $(CHECKS_DIR)/scan

scan-shift-bad:
	$(call expect-failure,$(SCAN_SHIFT) --netlist tests/cases/scan_chain_broken.v --work $(CHECKS_DIR)/scan_bad,$(CHECKS_DIR)/scan_bad.log,FAIL  scan_in\[9\] did not return the pattern)

# Control outputs known after the power-on reset, on the synthesized netlist and the RTL
XCHECK = scripts/xcheck --cell-models $(CELL_MODELS) --sram-models $(SRAM_MODELS) --simulator '$(CHECK_SIMULATOR)'

xcheck: $(ECO_NETLIST)
	$(XCHECK) --netlist $(ECO_NETLIST) --work $(CHECKS_DIR)/xcheck

xcheck-rtl:
	$(XCHECK) --rtl $(RELEASE_FILE_LIST) --work $(CHECKS_DIR)/xcheck_rtl

xcheck-bad:
	$(call expect-failure,$(XCHECK) --netlist tests/cases/xcheck_output_unknown.v --work $(CHECKS_DIR)/xcheck_bad,$(CHECKS_DIR)/xcheck_bad.log,FAIL  cfg_irq: unknown after reset)

# Insertion delay, skew, switch pulses, forwarded clocks and the delay of each stage of the tree in
# hr and lr at both corners. Before the routed layout exists, the placed one gives the switch alone.
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --timer '$(CHECK_TIMER)'
CLOCK_DEF = $(firstword $(wildcard $(ORFS_RESULTS)/6_final.def) $(PLACED_DEF))

# The routed layout's parasitics come from the flow's extraction with the slow corner's rules,
# which the fast corner's session also reads
CLOCK_SPEF = $(if $(findstring 6_final,$(CLOCK_DEF)),--slow-spef $(ORFS_RESULTS)/6_final.spef --fast-spef $(ORFS_RESULTS)/6_final.spef)

# On the routed layout every mode is also timed on sign-off's SPEF of each corner, as the whole
# sign-off run (make signoff) writes them; a missing file fails. CLOCK_SIGNOFF_PARASITICS can name
# the parasitics folder of another sign-off run of the same layout.
CLOCK_SIGNOFF_PARASITICS ?= $(SIGNOFF_WORK)/full/parasitics
CLOCK_SIGNOFF = $(if $(findstring 6_final,$(CLOCK_DEF)),--signoff-parasitics $(CLOCK_SIGNOFF_PARASITICS) \
  --typical-libs $(TYPICAL_LIB) $(SRAM_LIBS))

clock-report:
	$(CLOCK_REPORT) --def $(CLOCK_DEF) $(if $(findstring 6_final,$(CLOCK_DEF)),--constraints $(SDC_COPY_DIR),--before-tree) $(CLOCK_SPEF) \
	  $(CLOCK_SIGNOFF) --lefs $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --slow-libs $(SLOW_LIB) $(SRAM_LIBS) \
	  --fast-libs $(FAST_LIB) $(SRAM_LIBS) --rc-script $(RC_SCRIPT) --work $(CHECKS_DIR)/clock --parallel 3

# The same report with the views' SPEF of each corner in place of sign-off's: OpenROAD's extraction
# from the final DEF with the kit's rules and via resistances, as sign-off extracts (on run 46 the
# two SPEF files of each corner differed in their date line only). For a layout before sign-off
# has run on it.
VIEW_PARASITICS := $(WORK_DIR)/view_parasitics
clock-report-views:
	$(MAKE) --no-print-directory $(VIEW_SPEFS)
	@mkdir -p $(VIEW_PARASITICS)
	for spef in $(VIEW_SPEFS); do \
	  target=$$(realpath -e $$spef) || exit 1; \
	  ln -sfn $$target $(VIEW_PARASITICS)/$$(basename $$spef | sed 's/^$(DESIGN_NAME)_//') || exit 1; done
	$(MAKE) --no-print-directory clock-report CLOCK_SIGNOFF_PARASITICS=$(VIEW_PARASITICS) CHECKS_DIR=$(CHECKS_DIR)/views

# The same report on the clock tree step's database, with placement estimates from the kit's
# extraction rules as the flow makes them. Its limits are shown but not judged, and only a tree of
# another structure fails it.
clock-report-tree:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.max.calibre \
	$(CLOCK_REPORT) --tree-step --def $(ORFS_RESULTS)/4_cts.odb --rc-script tools/parasitics.tcl \
	  --slow-libs $(SLOW_LIB) $(SRAM_LIBS) --fast-libs $(FAST_LIB) $(SRAM_LIBS) --work $(CHECKS_DIR)/clock_tree

clock-report-bad:
	$(call expect-failure,$(CLOCK_REPORT) --reports tests/cases/clock_report_skewed.log,$(CHECKS_DIR)/clock_bad.log,FAIL  hr ss_100C_1v60: skew is 0.910 ns)
	$(call expect-failure,$(CLOCK_REPORT) --reports tests/cases/clock_report_leaf_missing.log,$(CHECKS_DIR)/clock_bad_path.log,FAIL  hr ss_100C_1v60: sink .* off the expected path)
	$(call expect-failure,$(CLOCK_REPORT) --reports tests/cases/clock_report_smp_low.log,$(CHECKS_DIR)/clock_bad_pulse.log,FAIL  hr ss_100C_1v60: pulse low at clk_smp_out is 4.374 ns)
	$(call expect-failure,$(CLOCK_REPORT) --reports tests/cases/clock_report_signoff_skewed.log,$(CHECKS_DIR)/clock_bad_signoff.log,FAIL  hr ss_100C_1v60 on sign-off.s extraction: skew is 0.683 ns)
	$(call expect-failure,$(CLOCK_REPORT) --def tests/cases/floorplan_wrong_side.def --lefs $(TECH_LEF) --slow-libs $(SLOW_LIB) \
	  --fast-libs $(FAST_LIB) --typical-libs $(TYPICAL_LIB) --slow-spef none --fast-spef none --signoff-parasitics $(CHECKS_DIR)/no_parasitics,$(CHECKS_DIR)/clock_bad_no_spef.log,FAIL  clock report: no sign-off parasitics)

# Clock-pin transition at the typical corner on the routed layout, with the views' typical
# parasitics. The specification's limit is 150 ps; the trim after routing aims at 140 ps.
.PHONY: clock-slew clock-slew-bad
CLOCK_SLEW = $(PYTHON) scripts/clock_slew.py --timer '$(CHECK_TIMER)'

clock-slew: $(VIEWS_DIR)/spef/$(DESIGN_NAME)_tt_025C_1v80.spef
	$(CLOCK_SLEW) --odb $(FINAL_ODB) --spef $< --libs $(TYPICAL_LIB) $(SRAM_LIBS) --work $(CHECKS_DIR)/clock_slew

# Run 40's 29 register clock pins at 152 ps
clock-slew-bad:
	$(call expect-failure,$(CLOCK_SLEW) --report tests/cases/clock_slew_run40.log,$(CHECKS_DIR)/clock_slew_bad.log,FAIL  clock slew: 29 register clock pins over 150 ps)

# Idle standard-cell power over the workload's, from the testbench on the final netlist.
# The routed layout is measured with the parasitics that the flow extracts at its end, the
# placed one with placement estimates.
IDLE_POWER = $(PYTHON) scripts/idle_power.py --timer '$(CHECK_TIMER)' --bench-files $(BENCH_FILE)
FINAL_PARASITICS = $(if $(findstring 6_final,$(FINAL_DEF)),--clock-tree --spef $(FINAL_NETLIST:.v=.spef))

idle-power: $(BENCH_FILE)
	@test -n "$(FINAL_NETLIST)" || { echo "no final or placed netlist in $(ORFS_RESULTS)"; exit 1; }
	$(IDLE_POWER) --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --rc-script $(RC_SCRIPT) $(FINAL_PARASITICS) \
	  --lefs $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --libs $(TYPICAL_LIB) $(SRAM_LIBS) \
	  --cell-models $(CELL_MODELS) --sram-models $(SRAM_MODELS) \
	  --simulator '$(CHECK_BENCH_SIMULATOR)' --work $(CHECKS_DIR)/power

idle-power-bad:
	$(call expect-failure,$(IDLE_POWER) --reports tests/cases/idle_power_ungated.log,$(CHECKS_DIR)/power_bad.log,FAIL  idle power is 22.4%)

# Testbench runs on a netlist in four states: the release's synthesized one, and the routed
# one (or the placed one before it) with gatesim-final
.PHONY: gatesim gatesim-final gatesim-bad
GATESIM = $(PYTHON) scripts/gatesim.py --cell-models $(CELL_MODELS) --sram-models $(SRAM_MODELS) \
  --simulator '$(CHECK_BENCH_SIMULATOR)' --bench-files $(BENCH_FILE)
GATESIM_TESTS ?= rate_switch

gatesim: $(BENCH_FILE) $(ECO_NETLIST)
	$(GATESIM) --tests $(GATESIM_TESTS) --netlist $(ECO_NETLIST) \
	  --work $(CHECKS_DIR)/gatesim_$(basename $(notdir $(ECO_NETLIST)))

gatesim-final: $(BENCH_FILE)
	@test -n "$(FINAL_NETLIST)" || { echo "no final or placed netlist in $(ORFS_RESULTS)"; exit 1; }
	$(GATESIM) --tests $(GATESIM_TESTS) --netlist $(FINAL_NETLIST) --work $(CHECKS_DIR)/gatesim_final

# The rate switch on the routed netlist with the timer's delays at one corner (CORNER=ss or ff).
# Both corners take the parasitics that the flow extracts with the slow corner's rules, as the
# clock script does.
.PHONY: gatesim-sdf gatesim-sdf-bad
CORNER ?= ss
SDF_LIBS_ss = $(SLOW_LIB) $(SRAM_LIBS)
SDF_LIBS_ff = $(FAST_LIB) $(SRAM_LIBS)
GATESIM_SDF = $(PYTHON) scripts/gatesim_sdf.py --netlist $(ORFS_RESULTS)/6_final.v \
  --def $(ORFS_RESULTS)/6_final.def --spef $(ORFS_RESULTS)/6_final.spef \
  --lefs $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --libs $(SDF_LIBS_$(CORNER)) --corner $(CORNER) \
  --timer '$(CHECK_TIMER)' --sdf-options='$(CHECK_SDF_OPTIONS)' --simulator '$(CHECK_SDF_SIMULATOR)' \
  --annotated '$(CHECK_SDF_ANNOTATED)' --cell-models $(CELL_MODELS) --sram-models $(SRAM_MODELS) \
  --bench-files $(BENCH_FILE)

gatesim-sdf: $(BENCH_FILE)
	@test -n "$(SDF_LIBS_$(CORNER))" || { echo "CORNER must be ss or ff, not $(CORNER)"; exit 1; }
	$(GATESIM_SDF) --tests rate_switch --work $(CHECKS_DIR)/gatesim_sdf_$(CORNER)

# The combiner's output rising 1 ns late takes 1 ns from every high pulse of clk_core
gatesim-sdf-bad: $(BENCH_FILE)
	$(call expect-failure,$(GATESIM_SDF) --tests rate_switch --slow-rise u_clocks.u_combine.u_cell=1.0 \
	  --work $(CHECKS_DIR)/gatesim_sdf_bad,$(CHECKS_DIR)/gatesim_sdf_bad.log,clk_core_out high pulses down to)

# The RTL with a clock unit that switches rates through a plain mux
GATESIM_BAD_CLOCKS ?= tests/cases/clocks_plain_mux.sv

gatesim-bad: $(BENCH_FILE)
	$(call expect-failure,$(GATESIM) --tests rate_switch --work $(CHECKS_DIR)/gatesim_bad \
	  --netlist $(filter-out rtl/dsr_clocks.sv,$(RELEASE_FILES)) $(GATESIM_BAD_CLOCKS),$(CHECKS_DIR)/gatesim_bad.log,ERROR: clk_core_out high pulse of 1.000 ns)

# Line and branch coverage of the RTL over the bench runs that design.json lists
.PHONY: coverage coverage-bad

COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_RUNS := $(shell $(PYTHON) -c 'import json; bench = json.load(open("design.json"))["bench"]; print(" ".join(run.replace(" ", ",") for run in bench["plusargs"]))')
# large_frame writes and reads every reorder macro. It runs about 40 s, and on a netlist some
# 12 minutes, so it stays out of design.json's list, which sign-off also runs on the netlists
# and for every mutant, and runs here alone.
COVERAGE_RUNS += +test=large_frame
COVERAGE_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
COVERAGE_CHECK = $(PYTHON) scripts/coverage_check.py --exclusions tb/coverage_exclusions.txt

coverage: $(BENCH_FILE)
	rm -rf $(COVERAGE_DIR)
	mkdir -p $(COVERAGE_DIR)/runs
	$(run-coverage-build)
	@for run in $(COVERAGE_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '_-'); log=$(COVERAGE_DIR)/runs/$$name.log; \
	  $(COVERAGE_DIR)/obj/bench $${run//,/ } +period_ns=$(COVERAGE_PERIOD) \
	    +verilator+coverage+file+$(COVERAGE_DIR)/runs/$$name.dat > $$log 2>&1; \
	  if [ $$? -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    echo "FAIL  coverage run $$run, see $$log"; exit 1; \
	  fi; \
	  echo "run $$run: $$(grep -m1 ' checks, ' $$log)"; \
	done
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/runs/*.dat
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated $(COVERAGE_DIR)/merged.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat
	$(COVERAGE_CHECK) $(COVERAGE_DIR)/merged.info | tee $(COVERAGE_DIR)/report.txt; exit $${PIPESTATUS[0]}

coverage-bad:
	$(call expect-failure,$(COVERAGE_CHECK) tests/cases/coverage_low.info,$(CHECKS_DIR)/coverage_bad.log,FAIL  line coverage 33.3%)

# Routed layout: constraints, placement, supplies, wiring, antennas, router DRC and slack
# at both corners, where signoff/pending lists the known misses
.PHONY: check-route check-route-bad
CHECK_ROUTE = $(PYTHON) scripts/check_route.py

check-route:
	@test -f $(ORFS_RESULTS)/6_final.odb || { echo "no final layout in $(ORFS_RESULTS)"; exit 1; }
	$(run-route-report)
	$(CHECK_ROUTE) $(ORFS_REPORTS)/6_route_check.rpt --pending signoff/pending

# A report with three router DRC violations and a setup miss, judged against an empty list
check-route-bad:
	$(call expect-failure,$(CHECK_ROUTE) tests/cases/route_check_bad.rpt --pending /dev/null,$(CHECKS_DIR)/route_bad.log,FAIL  flow:drc  3  violations)

# Timing models of the routed block: a sample of each model's arcs in every port group,
# re-timed on the routed netlist with the corner's parasitics and the model's own constraints
.PHONY: check-views check-views-bad
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --odb $(FINAL_ODB) \
  --libs '$(STD_LIB_DIR)/sky130_fd_sc_hd__{corner}.lib' $(SRAM_LIBS) \
  --spef '$(VIEWS_DIR)/spef/$(DESIGN_NAME)_{corner}.spef' --sdc '$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_{mode}_model.sdc' \
  --timer '$(CHECK_TIMER)'

check-views: views
	$(CHECK_VIEWS) --models $(VIEW_LIBS) --work $(CHECKS_DIR)/views

# The typical hr model with the latest clock tree delay of clk_hr 0.1 ns late
BAD_VIEW := $(CHECKS_DIR)/views_bad/$(DESIGN_NAME)_hr_tt_025C_1v80.lib

check-views-bad: views
	$(PYTHON) tests/views_bad_model.py $(VIEWS_DIR)/lib/$(DESIGN_NAME)_hr_tt_025C_1v80.lib $(BAD_VIEW)
	$(call expect-failure,$(CHECK_VIEWS) --models $(BAD_VIEW) --work $(CHECKS_DIR)/views_bad,$(CHECKS_DIR)/views_bad.log,FAIL  hr tt_025C_1v80: clk_hr max_clock_tree_path rise from clk_hr is)

# Current in the via4 next to each supply feed, from sign-off's ir check
.PHONY: via-current via-current-bad
VIA_CURRENT = $(PYTHON) scripts/via_current.py --lef $(TECH_LEF)
VIA_CURRENT_IR ?= $(SIGNOFF_WORK)/full/ir

via-current:
	$(VIA_CURRENT) --def $(FINAL_DEF) --ir $(VIA_CURRENT_IR)

# A grid whose only feed via carries 3.1 mA
via-current-bad:
	$(call expect-failure,$(VIA_CURRENT) --def tests/cases/via_current_hot/grid.def --ir tests/cases/via_current_hot,$(CHECKS_DIR)/via_current_bad.log,FAIL  VDD feed vias: worst 3.100 mA)

# Setup endpoints under +1.0 ns with ideal clocks in hr and lr, on the placed database and, where
# it exists, the clock tree step's, with placement estimates as the flow makes them. It fails while
# an endpoint at placement is under the aim of +0.45 ns. CENSUS_BUILD points it at the databases
# and SRAM views of another build, which it only reads.
.PHONY: timing-census timing-census-bad
CENSUS_BUILD ?= $(BUILD)
CENSUS_RESULTS = $(CENSUS_BUILD)/flow/results/sky130hd/$(DESIGN_NAME)/base
CENSUS_LIBS = $(SLOW_LIB) $(SRAM_MACROS:%=$(CENSUS_BUILD)/views/%_TT_1p8V_25C.lib)
TIMING_CENSUS = $(PYTHON) scripts/timing_census.py --timer '$(CENSUS_TIMER)'

timing-census:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.max.calibre \
	$(TIMING_CENSUS) --place $(CENSUS_RESULTS)/3_place.odb \
	  $(if $(wildcard $(CENSUS_RESULTS)/4_cts.odb),--cts $(CENSUS_RESULTS)/4_cts.odb) \
	  --libs $(CENSUS_LIBS) --rc-script tools/parasitics.tcl --paths --work $(CHECKS_DIR)/census

# Run 42's placement in hr cut to its worst endpoints, one of them under 0, beside the whole lr
# report; then the lr report with an endpoint line that lost a field
timing-census-bad:
	$(call expect-failure,$(TIMING_CENSUS) --reports tests/cases/timing_census_hr_place.log tests/cases/timing_census_lr_place.log,$(CHECKS_DIR)/census_bad.log,FAIL  hr place: 1 endpoint under 0 ns)
	$(call expect-failure,$(TIMING_CENSUS) --reports tests/cases/timing_census_hr_place.log tests/cases/timing_census_lr_unparsed.log,$(CHECKS_DIR)/census_bad_line.log,FAIL  timing census: unparsed line at)

# Reach of the spare cells from each unit's registers on the routed layout
.PHONY: spare-distance spare-distance-bad
SPARE_DISTANCE = $(PYTHON) scripts/spare_distance.py --lef $(CELL_LEF) --lib $(TYPICAL_LIB)

spare-distance:
	@test -f $(ORFS_RESULTS)/6_final.def || { echo "no final layout in $(ORFS_RESULTS)"; exit 1; }
	$(SPARE_DISTANCE) --def $(ORFS_RESULTS)/6_final.def --pending signoff/pending

# A configuration register 232 um from the only spare flop
spare-distance-bad:
	$(call expect-failure,$(SPARE_DISTANCE) --def tests/cases/spares_far.def --pending /dev/null,$(CHECKS_DIR)/spare_distance_bad.log,FAIL  cfg: worst register u_cfg.irq_q.* 232.1 um from the nearest spare flop)

# Keep-outs and utilization of the routed layout, with the cells added after placement
.PHONY: check-floorplan-final check-floorplan-final-bad

check-floorplan-final: sram-views
	@test -f $(ORFS_RESULTS)/6_final.def || { echo "no final layout in $(ORFS_RESULTS)"; exit 1; }
	$(FLOORPLAN_CHECK) --final --def $(ORFS_RESULTS)/6_final.def

# A spare gate inside an SRAM keep-out
check-floorplan-final-bad: sram-views
	$(call expect-failure,$(FLOORPLAN_CHECK) --final --def tests/cases/spare_in_keepout.def --pending /dev/null,$(CHECKS_DIR)/floorplan_final_bad.log,FAIL  keepouts .*spare cells inside the keep-out of .*: spare_cfg_0_nand2_0)
