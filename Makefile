# Elver-DRE

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
JOBS ?= 8
CI_OUT := $(ROOT)/build/ci

include $(ROOT)/flow.mk

.PHONY: all lint bench mutants model formal early ci ci-function ci-flow ci-early ci-checks clean help
.PHONY: flat-timing hold-summary area-report clocks-final checks signoff
.PHONY: scan-shift lane-scan-shift top-scan-shift four-state

all: lint bench

help:
	@echo "make lint        Verilator lint of both levels"
	@echo "make bench       lock, design and bench checks of both levels"
	@echo "make mutants     lock, design, bench, coverage and mutants of the top"
	@echo "make model       region-lock Murphi models (outside CI)"
	@echo "make lane-place  lane flow through placement (also lane-synth, lane-floorplan, lane-pdn)"
	@echo "make lane-cts    lane clock trees, then lane-views, lane-clocks, lane-check, lane-image"
	@echo "make top-place   top flow through placement, then top-check, top-image"
	@echo "make early       signoff --early on both levels"
	@echo "make signoff     both levels to GDS, whole sign-off, then every own check"
	@echo "make checks      own checks on the routed levels (scan shift, four-state, flat timing, hold, area, clocks)"
	@echo "make ci          everything that CI runs"

# Lint every RTL file of the top, lanes included
LINT_FILES = $(sort $(wildcard rtl/common/elv_pkg.sv)) \
  $(filter-out rtl/common/elv_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard macros/*.sv))
# The clock-gate cell is the kit's, so lint sees it as a port-only stub written to build/
LINT_STUB := build/lint/ICGx1_ASAP7_75t_R.sv
lint:
	@echo "lint: elver_dre"
	@mkdir -p build/lint
	@printf '%s\n' '/* verilator lint_off UNUSEDSIGNAL */' \
	  'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  assign GCLK = CLK & (ENA | SE);' 'endmodule' > $(LINT_STUB)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module elver_dre $(LINT_FILES) $(LINT_STUB)

# Function checks, each level in its own output folder
bench:
	$(SIGNOFF) run signoff/vault_lane.toml --only lock,design,bench -j $(JOBS) --out $(CI_OUT)/vault_lane-function
	$(SIGNOFF) run signoff/elver_dre.toml --only lock,design,bench -j $(JOBS) --out $(CI_OUT)/elver_dre-function

mutants:
	$(SIGNOFF) run signoff/elver_dre.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(CI_OUT)/elver_dre-mutants

# Writer preparation proof; the wrong and unheld tasks must fail
formal:
	@mkdir -p build/formal
	cd formal && sby -f --prefix $(ROOT)/build/formal/lane_writer_prep lane_writer_prep.sby

# Region-lock models
model:
	$(MAKE) -C murphi all

# Constraints and taps before routing: the lane on its placed database, the top on its netlist
early: lane-place top-synth
	$(SIGNOFF) run signoff/vault_lane.toml --early build/vault_lane/4_place.odb -j $(JOBS) --out $(CI_OUT)/vault_lane-early
	$(SIGNOFF) run signoff/elver_dre.toml --early build/elver_dre/1_synth.v -j $(JOBS) --out $(CI_OUT)/elver_dre-early

# Continuous integration
# The seven steps stop make at their first failure, so the summary prints only when all have passed
ci: ci-function ci-flow ci-early ci-checks
	@echo "ci: 7 passed, 0 failed"

ci-function: mutants
	$(SIGNOFF) run signoff/vault_lane.toml --only lock,design,bench,coverage -j $(JOBS) --out $(CI_OUT)/vault_lane-function

ci-flow: lane-place lane-check

ci-early: early

ci-checks: four-state formal

# Scan shift through every chain of the final netlists
lane-scan-shift: lane-final
	python3 scripts/scan_shift.py vault_lane --out $(ROOT)/build/checks/scan_shift/vault_lane

top-scan-shift: top-final lane-final
	python3 scripts/scan_shift.py elver_dre --out $(ROOT)/build/checks/scan_shift/elver_dre

scan-shift: lane-scan-shift top-scan-shift

# Control outputs known after reset, on the RTL and the synthesized netlists
four-state: lane-synth top-synth
	OUT=$(ROOT)/build/checks/four_state scripts/four_state.sh

# Checks beyond sign-off, on the routed levels
# Flat timing comes before the hold summary, which reads its results.
flat-timing:
	scripts/flat_timing.sh

hold-summary:
	scripts/hold_summary.sh

area-report:
	@status=0; for level in vault_lane elver_dre; do \
	  LEVEL=$$level BUILD_DIR=$(ROOT)/build/$$level $(OPENROAD) -no_init -no_splash -exit \
	    $(ROOT)/scripts/area_report.tcl || status=1; \
	done; exit $$status

clocks-final:
	@status=0; \
	LEVEL=vault_lane BUILD_DIR=$(LANE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(LANE_BUILD)/1_synth.v \
	  SDC_FILE=$(LANE_SDC) NUM_CORES=4 CLOCK_DB=$(LANE_BUILD)/6_final.odb SPEF_FILE=$(LANE_BUILD)/6_final.spef \
	  REPORT=$(LANE_BUILD)/reports/clocks_final.txt $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	LEVEL=elver_dre BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(TOP_BUILD)/1_synth.v \
	  SDC_FILE=$(TOP_SDC) NUM_CORES=4 CLOCK_DB=$(TOP_BUILD)/6_final.odb SPEF_FILE=$(TOP_BUILD)/6_final.spef \
	  REPORT=$(TOP_BUILD)/reports/clocks_final.txt $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	exit $$status

checks:
	@status=0; \
	for target in lane-check top-check clocks-final scan-shift four-state flat-timing hold-summary area-report formal; do \
	  echo "checks: $$target"; $(MAKE) --no-print-directory $$target || { echo "checks: $$target FAILED"; status=1; }; \
	done; exit $$status

# Whole sign-off of both levels from a clean checkout, then the project's own checks
# The lane's run stays in build/signoff, where the top's levels check reads it.
signoff: lane-gds lane-views top-gds lane-route-image top-route-image
	@status=0; \
	$(SIGNOFF) run signoff/vault_lane.toml -j $(JOBS) || status=1; \
	$(SIGNOFF) run signoff/elver_dre.toml -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

clean:
	rm -rf build/vault_lane build/elver_dre build/ci build/murphi build/signoff
