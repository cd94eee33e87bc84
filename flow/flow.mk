# TOOLS AND PATHS
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_DIR := $(BUILD)/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := $(wildcard sdc/*.sdc sdc/*.tcl)
# Each stage's stamp names the constraint files that its script reads.
SDC_COMMON := sdc/clocks.tcl sdc/ports.tcl
FUNC_SDC := sdc/func.sdc $(SDC_COMMON)
SHIFT_SDC := sdc/shift.sdc $(SDC_COMMON)
GATE_SDC := sdc/func.sdc sdc/capture.sdc $(SDC_COMMON)
SESSION := flow/open.tcl

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).synth.v
FLOORPLAN_ODB := $(BUILD)/floorplan/$(TOP).floorplan.odb
SCAN_ODB := $(BUILD)/floorplan/$(TOP).scan.odb
PDN_ODB := $(BUILD)/floorplan/$(TOP).pdn.odb
GLOBAL_ODB := $(BUILD)/place/$(TOP).global.odb
STITCH_ODB := $(BUILD)/place/$(TOP).stitched.odb
PLACED_ODB := $(BUILD)/place/$(TOP).odb

RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit

# STAMPS
# Each stage depends on a stamp that holds the hashes of its files and of
# the sections of flow/config.tcl that it reads. The stamp is rewritten only
# when a hash changes, so a stage reruns when the content of an input
# changes and never for a date alone. A stamp waits for the stage before
# it, whose output it hashes.
define stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1); awk -v keep=" DESIGN PLATFORM LAYERS $(2) " \
	    '/^# [A-Z][A-Z ]*$$/ { section = $$2 } index(keep, " " section " ")' flow/config.tcl | sha1sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place flow-ci flow-checks flow-cases FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(PDN_ODB)
place: $(PLACED_ODB)

# LIBERTY
# Uncompressed copies, because ABC reads no gzip.
LIB_STAMP := $(FLOW_DIR)/lib/unpacked
$(LIB_STAMP):
	@mkdir -p $(@D)
	for file in $(PLATFORM_LIB)/asap7sc7p5t_{AO,OA,SIMPLE}_{L,SL,R}VT_{SS,TT,FF}_nldm_211120.lib.gz $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_{L,SL,R}VT_{SS,TT,FF}_nldm_220122.lib.gz $(PLATFORM_LIB)/asap7sc7p5t_SEQ_{L,SL,R}VT_{SS,TT,FF}_nldm_220123.lib $(PLATFORM_LIB)/fakeregfile_{128,64}x64.lib; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gzip -dc $$file > $(@D)/$$name ;; *) cp $$file $(@D)/$$name ;; esac; \
	done
	touch $@

# SYNTHESIS
$(BUILD)/synth/synth.sha1: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,SYNTHESIS)

$(SYNTH_NETLIST): $(BUILD)/synth/synth.sha1 | $(LIB_STAMP)
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) RTL_FILES="$(RTL_FILES)" \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

# FLOORPLAN
$(BUILD)/floorplan/floorplan.sha1: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(SESSION),FLOORPLAN TAPS)

$(FLOORPLAN_ODB): $(BUILD)/floorplan/floorplan.sha1
	FLOW_INPUT_NETLIST=$(SYNTH_NETLIST) FLOW_OUTPUT_ODB=$@ \
	  $(RUN_OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

# SCAN FLOPS
$(BUILD)/floorplan/scan.sha1: $(FLOORPLAN_ODB) FORCE
	$(call stamp,$(FLOORPLAN_ODB) flow/scan_replace.tcl $(SESSION),SCAN)

$(SCAN_ODB): $(BUILD)/floorplan/scan.sha1
	FLOW_INPUT_ODB=$(FLOORPLAN_ODB) FLOW_OUTPUT_ODB=$@ \
	  $(RUN_OPENROAD) -log $(@D)/scan_replace.log flow/scan_replace.tcl

# POWER GRID
$(BUILD)/floorplan/pdn.sha1: $(SCAN_ODB) FORCE
	$(call stamp,$(SCAN_ODB) flow/pdn.tcl $(SESSION),POWER TAPS)

$(PDN_ODB): $(BUILD)/floorplan/pdn.sha1
	FLOW_INPUT_ODB=$(SCAN_ODB) FLOW_OUTPUT_ODB=$@ \
	  $(RUN_OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

# GLOBAL PLACEMENT
$(BUILD)/place/global.sha1: $(PDN_ODB) FORCE
	$(call stamp,$(PDN_ODB) flow/place.tcl $(FUNC_SDC) $(SESSION),PLACEMENT)

$(GLOBAL_ODB): $(BUILD)/place/global.sha1
	FLOW_INPUT_ODB=$(PDN_ODB) FLOW_OUTPUT_ODB=$@ \
	  $(RUN_OPENROAD) -log $(@D)/global_place.log flow/place.tcl

# SCAN CHAINS
SCAN_CHAINS := $(BUILD)/place/$(TOP).scan_chains.tsv
SCAN_ORDER := $(BUILD)/place/$(TOP).scan_order.tsv

$(BUILD)/place/stitch.sha1: $(GLOBAL_ODB) FORCE
	$(call stamp,$(GLOBAL_ODB) flow/scan_stitch.tcl $(SESSION),SCAN)

$(STITCH_ODB): $(BUILD)/place/stitch.sha1
	FLOW_INPUT_ODB=$(GLOBAL_ODB) FLOW_OUTPUT_ODB=$@ FLOW_SCAN_CHAINS=$(SCAN_CHAINS) FLOW_SCAN_ORDER=$(SCAN_ORDER) \
	  $(RUN_OPENROAD) -log $(@D)/scan_stitch.log flow/scan_stitch.tcl

# REPAIR AND DETAILED PLACEMENT
$(BUILD)/place/detail.sha1: $(STITCH_ODB) FORCE
	$(call stamp,$(STITCH_ODB) flow/detail_place.tcl $(FUNC_SDC) $(SESSION),PLACEMENT TIMING)

$(PLACED_ODB): $(BUILD)/place/detail.sha1
	FLOW_INPUT_ODB=$(STITCH_ODB) FLOW_OUTPUT_ODB=$@ \
	  FLOW_TIMING_REPORT=$(@D)/$(TOP).timing.rpt FLOW_PATHS_REPORT=$(@D)/$(TOP).paths.rpt \
	  $(RUN_OPENROAD) -log $(@D)/detail_place.log flow/detail_place.tcl

# CONTINUOUS INTEGRATION
# The flow through global placement and stitching, the constraints of every
# mode on that database, the early sign-off run, and the floorplan, scan
# and threshold checks. Each step's time goes to ci_times.txt.
MODES := func shift capture
CI_TIMES := $(FLOW_DIR)/ci_times.txt
CHECK_ENV := CHECK_ODB=$(STITCH_ODB) CHECK_SCAN_CHAINS=$(SCAN_CHAINS)
timed = { start=$$(date +%s); $(2); status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s" >> $(CI_TIMES); [ $$status -eq 0 ]; }

flow-ci: | $(LIB_STAMP)
	@mkdir -p $(FLOW_DIR)
	@echo "flow-ci" > $(CI_TIMES)
	@$(call timed,synthesis,$(MAKE) --no-print-directory $(SYNTH_NETLIST))
	@$(call timed,floorplan,$(MAKE) --no-print-directory $(PDN_ODB))
	@$(call timed,placement,$(MAKE) --no-print-directory $(STITCH_ODB))
	@failed=""; \
	$(call timed,constraints,$(MAKE) --no-print-directory flow-checks) || failed="$$failed constraints"; \
	$(call timed,early,signoff run $(CONFIG) --early $(STITCH_ODB) --out $(FLOW_DIR)/early) || failed="$$failed early"; \
	$(call timed,floorplan_check,$(CHECK_ENV) $(RUN_OPENROAD) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl \
	  | grep -E '^(note|FAIL|check_)') || failed="$$failed floorplan_check"; \
	$(call timed,vt_check,$(CHECK_ENV) $(RUN_OPENROAD) -log $(FLOW_DIR)/check_vt.log scripts/check_vt.tcl \
	  | grep -E '^(Cells|FAIL|check_)') || failed="$$failed vt_check"; \
	cat $(CI_TIMES); \
	if [ -n "$$failed" ]; then echo "flow-ci failed:$$failed"; exit 1; fi

flow-checks: $(STITCH_ODB) | $(LIB_STAMP)
	@for mode in $(MODES); do \
	  FLOW_INPUT_ODB=$(STITCH_ODB) FLOW_MODE=$$mode $(RUN_OPENROAD) -log $(FLOW_DIR)/checks.$$mode.log flow/ci_checks.tcl \
	    | grep -E '^(PASS|FAIL)' || exit 1; \
	done

# CHECK CASES
# Each input under tests/cases must make one of the flow's own checks fail.
CASE_DIR := $(FLOW_DIR)/cases
DAMAGE_CASES := $(basename $(notdir $(wildcard tests/cases/floorplan_*.tcl tests/cases/vt_*.tcl tests/cases/ci_*.tcl)))
SDC_CASES := $(basename $(notdir $(wildcard tests/cases/ci_*.sdc)))

define expect_failure
	if $(2) > $(CASE_DIR)/$(1).log 2>&1; then echo "case $(1): the check passed"; exit 1; fi; \
	grep -h -m2 FAIL $(CASE_DIR)/$(1).log | sed "s/^/case $(1): /"
endef

flow-cases: $(STITCH_ODB) | $(LIB_STAMP)
	@mkdir -p $(CASE_DIR)
	@for name in $(DAMAGE_CASES); do \
	  CASE_INPUT=$(STITCH_ODB) CASE_OUTPUT=$(CASE_DIR)/$$name.odb \
	    $(RUN_OPENROAD) -log $(CASE_DIR)/$$name.build.log tests/cases/$$name.tcl > /dev/null || exit 1; \
	  case $$name in \
	    floorplan_*) check="env CHECK_ODB=$(CASE_DIR)/$$name.odb CHECK_SCAN_CHAINS=$(SCAN_CHAINS) $(RUN_OPENROAD) scripts/check_floorplan.tcl" ;; \
	    vt_*) check="env CHECK_ODB=$(CASE_DIR)/$$name.odb $(RUN_OPENROAD) scripts/check_vt.tcl" ;; \
	    ci_*) check="env FLOW_INPUT_ODB=$(CASE_DIR)/$$name.odb FLOW_MODE=func $(RUN_OPENROAD) flow/ci_checks.tcl" ;; \
	  esac; \
	  $(call expect_failure,$$name,$$check); \
	done
	@for name in $(SDC_CASES); do \
	  check="env FLOW_INPUT_ODB=$(STITCH_ODB) FLOW_MODE=func FLOW_SDC=tests/cases/$$name.sdc $(RUN_OPENROAD) flow/ci_checks.tcl"; \
	  $(call expect_failure,$$name,$$check); \
	done
