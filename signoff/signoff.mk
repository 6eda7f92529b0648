# Sign-off runs, the floorplan checker and the CI sequence. Included by the root Makefile.

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/crewel_dsr.toml
SIGNOFF_WORK := build/signoff_work
PLACED_DEF := $(ORFS_RESULTS)/3_place.def
TYPICAL_LIB := $(STD_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: bench early check-floorplan check-floorplan-bad signoff ci \
        ci-bench ci-coverage ci-flow ci-route ci-early ci-equiv ci-floorplan ci-floorplan-bad \
        ci-own-checks ci-own-checks-bad

# Bench and mutants on the RTL, with the lock and the design description
bench: bench-copy-check rtl-copy-check sdc-copy-check
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_WORK)/bench

# Constraints and taps of the placed layout in every mode and corner
early:
	@test -f $(PLACED_DEF) || { echo "no placed layout $(PLACED_DEF): run make place first"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_WORK)/early

# Floorplan and scan rules of the placed layout
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --lib $(TYPICAL_LIB) --macro-lef $(SRAM_LEFS) \
  --config flow/config.mk --platform-config $(FLOW_HOME)/platforms/sky130hd/config.mk \
  --rtl $(RTL_FILES) --pending signoff/pending

check-floorplan: sram-views
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --netlist $(NETLIST)

# The checker must reject a layout with sym_valid on the west edge
BAD_FLOORPLAN := tests/cases/floorplan_wrong_side.def

check-floorplan-bad: sram-views
	@mkdir -p $(SIGNOFF_WORK)
	@$(FLOORPLAN_CHECK) --def $(BAD_FLOORPLAN) --only pins > $(SIGNOFF_WORK)/floorplan_bad.log; \
	  status=$$?; cat $(SIGNOFF_WORK)/floorplan_bad.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  pins .*sym_valid is on the west edge' $(SIGNOFF_WORK)/floorplan_bad.log; then \
	    echo "check_floorplan rejected $(BAD_FLOORPLAN) as it should"; \
	  else \
	    echo "check_floorplan did not reject $(BAD_FLOORPLAN) for the west sym_valid pin (exit $$status)"; exit 1; \
	  fi

# Whole sign-off from the routed layout and its views, then the project's own scripts
# SIGNOFF_ARGS=--record keeps the run as a record. Every script runs even when
# sign-off or another script fails, and the target fails if any of them did.
SIGNOFF_SCRIPTS := check-floorplan check-floorplan-final spare-distance check-route scan-shift xcheck gatesim gatesim-final \
                   clock-report clock-slew idle-power check-views check-views-bad check-views-sdc views-sdc-bad via-current
SIGNOFF_ARGS ?=

signoff: bench-copy-check rtl-copy-check sdc-copy-check
	$(MAKE) final
	$(MAKE) views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_WORK)/full || status=1; \
	$(MAKE) -k $(SIGNOFF_SCRIPTS) || status=1; \
	$(MAKE) gatesim-sdf CORNER=ss || status=1; \
	$(MAKE) gatesim-sdf CORNER=ff || status=1; \
	exit $$status

# CI steps. Each one runs under a time limit, and a step that can't run fails.
ci-bench: bench-copy-check rtl-copy-check sdc-copy-check
	timeout --kill-after=60 30m $(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_WORK)/ci/bench

ci-coverage:
	timeout --kill-after=60 10m $(MAKE) coverage

ci-flow:
	timeout --kill-after=60 90m $(MAKE) final

ci-route:
	timeout --kill-after=60 10m $(MAKE) check-route

ci-early:
	@test -f $(PLACED_DEF) || { echo "no placed layout $(PLACED_DEF)"; exit 1; }
	timeout --kill-after=60 20m $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_WORK)/ci/early

ci-equiv:
	timeout --kill-after=60 30m $(MAKE) equiv

ci-floorplan:
	timeout --kill-after=10 5m $(MAKE) check-floorplan check-floorplan-final spare-distance

ci-floorplan-bad:
	timeout --kill-after=10 2m $(MAKE) check-floorplan-bad check-floorplan-final-bad spare-distance-bad bench-copy-check-bad \
	  rtl-copy-check-bad sdc-copy-check-bad

ci-own-checks:
	timeout --kill-after=10 20m $(MAKE) scan-shift xcheck gatesim gatesim-final

ci-own-checks-bad:
	timeout --kill-after=10 10m $(MAKE) scan-shift-bad xcheck-bad clock-report-bad idle-power-bad \
	  check-route-bad gatesim-bad coverage-bad via-current-bad gatesim-sdf-bad clock-slew-bad timing-census-bad \
	  views-sdc-bad

CI_STEPS := ci-bench ci-coverage ci-flow ci-route ci-early ci-equiv ci-floorplan ci-floorplan-bad \
            ci-own-checks ci-own-checks-bad
CI_SUMMARY := $(SIGNOFF_WORK)/ci/summary.txt

ci:
	@mkdir -p $(SIGNOFF_WORK)/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "==== $$result $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_SUMMARY); \
	test $$failed -eq 0
