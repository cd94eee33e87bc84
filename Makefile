# Staysail-AWB build, checks and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := staysail_awb
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all ci function occ occ-cases scan-ci size-check size-cases signoff clean

all: place

# FUNCTION
function:
	signoff run $(CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# CLOCK CONTROLLERS
occ:
	OCC_BUILD=$(BUILD)/occ bash tests/occ/run.sh

# Each broken controller in tests/cases must fail the controller simulation.
OCC_CASES := $(wildcard tests/cases/occ_broken/*.v)
occ-cases:
	@for file in $(OCC_CASES); do \
	  name=$$(basename $$file .v); \
	  if OCC_BUILD=$(BUILD)/occ/$$name bash tests/occ/run.sh $$file > $(BUILD)/occ_$$name.log 2>&1; then \
	    echo "case $$name: the controller simulation passed"; exit 1; \
	  fi; \
	  echo "case $$name: $$(grep -m1 FAIL $(BUILD)/occ_$$name.log)"; \
	done

include flow/flow.mk
include flow/route.mk
include tests/sim.mk
include tests/occ/occ.mk
include model/model.mk
include scripts/analysis.mk

# CI runs the shift simulation on the stitched database, before repair.
scan-ci:
	$(MAKE) --no-print-directory scan-shift scan-shift-cases SCAN_SHIFT_ODB=$(BUILD)/place/$(TOP).stitched.odb

ci:
	bash scripts/ci_steps.sh function occ occ-cases xprop xprop-cases flow-ci flow-cases scan-ci size-check size-cases

clean:
	rm -rf $(BUILD)/*

# SIZE
# The planned size is the trial synthesis at OPEN_LINES = 28 (doc/plan.rst);
# the size bar is 1.5 times that.
PLANNED_CELLS := 54000
SIZE_REPORT ?= $(BUILD)/synth/$(TOP).stat.rpt
size-check:
	@cells=$$(awk '/ cells$$/ {print $$1; exit}' $(SIZE_REPORT)); \
	limit=$$(( $(PLANNED_CELLS) * 3 / 2 )); \
	test -n "$$cells" || { echo "FAIL size: no cell count in $(SIZE_REPORT)"; exit 1; }; \
	if [ "$$cells" -le "$$limit" ]; then echo "PASS size: $$cells synthesized cells, at most $$limit"; \
	else echo "FAIL size: $$cells synthesized cells, more than $$limit"; exit 1; fi

# The oversized report in tests/cases must fail the size check.
size-cases:
	@if $(MAKE) --no-print-directory size-check SIZE_REPORT=tests/cases/size_over.rpt; then \
	  echo "case size_over: the size check passed"; exit 1; fi

# SIGN-OFF
# The whole sign-off run on the final database and GDS, then our own
# checks of what signoff does not measure, the controller simulation of
# the final netlist among them. Each part runs even when an
# earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_ARGS ?=
signoff: route views
	@status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_ODB=$(FINAL_ODB) SCAN_SHIFT_CHAINS=$(SCAN_CHAINS) || status=1; \
	$(MAKE) --no-print-directory occ occ-final xprop size-check || status=1; \
	CHECK_ODB=$(FINAL_ODB) CHECK_SCAN_CHAINS=$(SCAN_CHAINS) $(RUN_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) $(RUN_OPENROAD) scripts/check_vt.tcl || status=1; \
	exit $$status
