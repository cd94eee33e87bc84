# CLOCK TREE, ROUTING AND FINISH
ROUTE_SESSION := flow/route_session.tcl flow/timing_summary.tcl flow/layer_rc.tcl

# Each stage hashes only the sections of flow/route_config.tcl that it
# reads (CORNERS always), besides the common sections of flow/config.tcl
# and its own files: $(1) files, $(2) sections of flow/route_config.tcl.
define route_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1); \
	  awk -v keep=" DESIGN PLATFORM LAYERS TIMING " '/^# [A-Z][A-Z ]*$$/ { section = $$2 } index(keep, " " section " ")' flow/config.tcl | sha1sum; \
	  awk -v keep=" CORNERS $(2) " '/^# [A-Z][A-Z ]*$$/ { section = $$2 } index(keep, " " section " ")' flow/route_config.tcl | sha1sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
TREE_ODB := $(BUILD)/cts/$(TOP).tree.odb
CTS_REPAIR_ODB := $(BUILD)/cts/$(TOP).repaired.odb
HOLD_ODB := $(BUILD)/cts/$(TOP).odb
GRT_ODB := $(BUILD)/route/$(TOP).grt.odb
ROUTED_ODB := $(BUILD)/route/$(TOP).odb
FINAL_DIR := $(BUILD)/final
FINAL_ODB := $(FINAL_DIR)/$(TOP).odb
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
VIEWS_DIR := $(BUILD)/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route views clock-report clock-cases clock-stages

cts: $(HOLD_ODB)
route: $(FINAL_GDS) $(foreach mode,$(MODES),$(FINAL_DIR)/timing.$(mode).rpt)

# CLOCK TREE
$(BUILD)/cts/cts.sha1: $(PLACED_ODB) FORCE
	$(call route_stamp,$(PLACED_ODB) flow/cts.tcl flow/clock_spine.tcl flow/clock_arrivals.tcl flow/scan_enable_tree.tcl $(ROUTE_SESSION) $(FUNC_SDC),CLOCK)

$(TREE_ODB): $(BUILD)/cts/cts.sha1 | $(LIB_STAMP)
	FLOW_INPUT_ODB=$(PLACED_ODB) FLOW_OUTPUT_ODB=$@ \
	  $(RUN_OPENROAD) -log $(@D)/cts.log flow/cts.tcl

# REPAIR IN FUNCTIONAL MODE
$(BUILD)/cts/repair.sha1: $(TREE_ODB) FORCE
	$(call route_stamp,$(TREE_ODB) flow/cts_repair.tcl flow/scan_reorder.tcl $(ROUTE_SESSION) $(FUNC_SDC),REPAIR)

$(CTS_REPAIR_ODB): $(BUILD)/cts/repair.sha1 | $(LIB_STAMP)
	FLOW_INPUT_ODB=$(TREE_ODB) FLOW_OUTPUT_ODB=$@ \
	  $(RUN_OPENROAD) -log $(@D)/cts_repair.log flow/cts_repair.tcl

# HOLD IN SHIFT MODE
$(BUILD)/cts/hold.sha1: $(CTS_REPAIR_ODB) FORCE
	$(call route_stamp,$(CTS_REPAIR_ODB) flow/shift_hold.tcl flow/clock_spine.tcl flow/scan_enable_tree.tcl $(ROUTE_SESSION) $(SHIFT_SDC),SCAN REPAIR)

$(HOLD_ODB): $(BUILD)/cts/hold.sha1 | $(LIB_STAMP)
	FLOW_INPUT_ODB=$(CTS_REPAIR_ODB) FLOW_OUTPUT_ODB=$@ \
	  $(RUN_OPENROAD) -log $(@D)/shift_hold.log flow/shift_hold.tcl

# GLOBAL ROUTE
$(BUILD)/route/grt.sha1: $(HOLD_ODB) FORCE
	$(call route_stamp,$(HOLD_ODB) flow/global_route.tcl $(ROUTE_SESSION) $(GATE_SDC),REPAIR GLOBAL)

$(GRT_ODB): $(BUILD)/route/grt.sha1 | $(LIB_STAMP)
	FLOW_INPUT_ODB=$(HOLD_ODB) FLOW_OUTPUT_ODB=$@ \
	  FLOW_CONGESTION_REPORT=$(@D)/congestion.rpt FLOW_PATHS_REPORT=$(@D)/$(TOP).grt_paths.rpt \
	  $(RUN_OPENROAD) -log $(@D)/global_route.log flow/global_route.tcl

# DETAILED ROUTE
$(BUILD)/route/drt.sha1: $(GRT_ODB) FORCE
	$(call route_stamp,$(GRT_ODB) flow/detail_route.tcl $(ROUTE_SESSION),DETAILED)

$(ROUTED_ODB): $(BUILD)/route/drt.sha1 | $(LIB_STAMP)
	FLOW_INPUT_ODB=$(GRT_ODB) FLOW_OUTPUT_ODB=$@ FLOW_DRC_REPORT=$(@D)/drc.rpt \
	  $(RUN_OPENROAD) -log $(@D)/detail_route.log flow/detail_route.tcl

# ECO
# Repair on the extracted routed database for the last violations.
ECO_ODB := $(BUILD)/route/$(TOP).eco.odb
.PHONY: eco
eco: $(ECO_ODB)

$(BUILD)/route/eco.sha1: $(ROUTED_ODB) FORCE
	$(call route_stamp,$(ROUTED_ODB) flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/via_rc.tcl $(ROUTE_SESSION) $(SDC_FILES),REPAIR GLOBAL DETAILED ECO)

# The routed database is extracted in a session of its own, whose
# database is not kept. The repair writes the edited database, and each
# detailed route runs in a session of its own on a working copy of it:
# again after a DRT-1231 stop (status 3), and in full from the kept guides
# when the incremental route leaves violations (status 4), at most
# $(ECO_ROUTE_SESSIONS) sessions in all.
ECO_ROUTE_SESSIONS := 8
$(ECO_ODB): $(BUILD)/route/eco.sha1 | $(LIB_STAMP)
	FLOW_INPUT_ODB=$(ROUTED_ODB) FLOW_ECO_SPEF=$(@D)/$(TOP).eco.spef \
	  $(RUN_OPENROAD) -log $(@D)/eco_extract.log flow/eco_extract.tcl
	FLOW_INPUT_ODB=$(ROUTED_ODB) FLOW_OUTPUT_ODB=$(@D)/$(TOP).eco_edit.odb FLOW_CORNERS="SS TT FF" FLOW_ECO_SPEF=$(@D)/$(TOP).eco.spef \
	  $(RUN_OPENROAD) -log $(@D)/eco.log flow/eco.tcl
	rm -f $(@D)/eco_route.*.log
	cp $(@D)/$(TOP).eco_edit.odb $(@D)/$(TOP).eco_work.odb
	@route=incremental; session=0; \
	while :; do \
	  session=$$((session + 1)); \
	  if [ $$session -gt $(ECO_ROUTE_SESSIONS) ]; then echo "ECO: no clean route in $(ECO_ROUTE_SESSIONS) sessions"; exit 1; fi; \
	  echo "ECO route session $$session: $$route"; \
	  FLOW_INPUT_ODB=$(@D)/$(TOP).eco_work.odb FLOW_OUTPUT_ODB=$@ FLOW_ECO_ROUTE=$$route FLOW_DRC_REPORT=$(@D)/eco_drc.rpt \
	    $(RUN_OPENROAD) -log $(@D)/eco_route.$$session.log flow/eco_route.tcl > /dev/null \
	    && status=0 || status=$$?; \
	  case $$status in \
	    0) break ;; \
	    3) ;; \
	    4) if [ $$route = full ]; then exit 1; fi; route=full; cp $(@D)/$(TOP).eco_edit.odb $(@D)/$(TOP).eco_work.odb ;; \
	    *) echo "ECO: route session $$session failed with status $$status"; rm -f $@; exit 1 ;; \
	  esac; \
	done; \
	grep -h '^ECO:' $(@D)/eco_route.*.log

# FILL, FINAL DATABASE AND EXTRACTION
# The final database takes the ECO's result; ECO=0 finishes the routed
# database as it is.
ECO ?= 1
FINISH_INPUT := $(if $(filter 1,$(ECO)),$(ECO_ODB),$(ROUTED_ODB))

$(FINAL_DIR)/finish.sha1: $(FINISH_INPUT) FORCE
	$(call route_stamp,$(FINISH_INPUT) flow/finish.tcl flow/via_rc.tcl $(ROUTE_SESSION),FINISH)

$(FINAL_ODB): $(FINAL_DIR)/finish.sha1 | $(LIB_STAMP)
	FLOW_INPUT_ODB=$(FINISH_INPUT) FLOW_OUTPUT_ODB=$@ FLOW_OUTPUT_DEF=$(@D)/$(TOP).def \
	  FLOW_OUTPUT_NETLIST=$(@D)/$(TOP).v FLOW_OUTPUT_SPEF=$(@D)/$(TOP).spef \
	  $(RUN_OPENROAD) -log $(@D)/finish.log flow/finish.tcl

# GDS
# KLayout reads the DEF with every LEF named in full and merges the cells'
# layouts; the register files have none.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(FINAL_GDS): $(FINAL_ODB) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FINAL_DIR)/$(TOP).def -rd gds=$@ -rd top=$(TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty='fakeregfile.*' > $(FINAL_DIR)/stream_gds.log 2>&1 || { tail $(FINAL_DIR)/stream_gds.log; rm -f $@; exit 1; }

# FINAL TIMING
# One session a mode, with both corners on the extracted parasitics.
$(FINAL_DIR)/timing.%.rpt: $(FINAL_ODB) flow/final_timing.tcl sdc/%.sdc | $(LIB_STAMP)
	FLOW_INPUT_ODB=$(FINAL_ODB) FLOW_MODE=$* FLOW_SPEF=$(FINAL_DIR)/$(TOP).spef FLOW_TIMING_REPORT=$@ \
	  $(RUN_OPENROAD) -log $(FINAL_DIR)/timing.$*.log flow/final_timing.tcl

# CLOCK SKEW AND INSERTION
clock-report: $(FINAL_ODB) | $(LIB_STAMP)
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_DIR)/$(TOP).spef $(RUN_OPENROAD) scripts/clock_report.tcl | tee $(FINAL_DIR)/clock_report.txt

# Each case under tests/cases damages the tree and must fail the report.
CLOCK_CASES := $(basename $(notdir $(wildcard tests/cases/clock_*.tcl)))
clock-cases: $(HOLD_ODB) | $(LIB_STAMP)
	@mkdir -p $(FLOW_DIR)/cases
	@for name in $(CLOCK_CASES); do \
	  CASE_INPUT=$(HOLD_ODB) CASE_OUTPUT=$(FLOW_DIR)/cases/$$name.odb \
	    $(RUN_OPENROAD) -log $(FLOW_DIR)/cases/$$name.build.log tests/cases/$$name.tcl > /dev/null || exit 1; \
	  check="env CLOCK_ODB=$(FLOW_DIR)/cases/$$name.odb CLOCK_MODES=func CLOCK_CORNERS=SS $(RUN_OPENROAD) scripts/clock_report.tcl"; \
	  $(call expect_failure,$$name,$$check); \
	done

# HAND-OFF VIEWS
# Every view comes from the final database. The kit has one set of
# extraction rules, so each corner's SPEF is a copy of the one extraction.
# A writer that reports an error fails its view, even when it exits 0.
VIEW_CORNERS := SS TT FF
VIEW_THREADS := 4
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .v .lef \
  $(foreach corner,$(VIEW_CORNERS),.$(corner).lib .$(corner).spef) $(foreach mode,$(MODES),.$(mode).sdc))
run_view = FLOW_INPUT_ODB=$(FINAL_ODB) FLOW_SPEF=$(FINAL_DIR)/$(TOP).spef FLOW_THREADS=$(VIEW_THREADS) $(1) \
  $(RUN_OPENROAD) -log $(2) flow/views.tcl && ! grep '\[ERROR' $(2)

.PHONY: views-cases

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_ODB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(TOP).v $@

$(VIEWS_DIR)/$(TOP).%.spef: $(FINAL_ODB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(TOP).spef $@

$(VIEWS_DIR)/$(TOP).lef: $(FINAL_ODB) flow/views.tcl | $(LIB_STAMP)
	@mkdir -p $(@D)
	$(call run_view,FLOW_CORNERS=SS FLOW_VIEW=lef FLOW_VIEW_FILE=$@,$(@D)/lef.log)
	$(call run_view,FLOW_VIEW=lef_check FLOW_VIEW_FILE=$@,$(@D)/lef_check.log)

$(VIEWS_DIR)/$(TOP).%.lib: $(FINAL_ODB) flow/views.tcl $(SDC_FILES) | $(LIB_STAMP)
	@mkdir -p $(@D)
	$(call run_view,FLOW_CORNERS=$* FLOW_MODE=func FLOW_VIEW=liberty FLOW_VIEW_FILE=$@,$(@D)/liberty.$*.log)

# Each mode's SDC is written with every corner loaded and read back on the
# final database, where any warning fails it.
$(VIEWS_DIR)/$(TOP).%.sdc: $(FINAL_ODB) flow/views.tcl $(SDC_FILES) | $(LIB_STAMP)
	@mkdir -p $(@D)
	$(call run_view,FLOW_CORNERS="$(VIEW_CORNERS)" FLOW_MODE=$* FLOW_VIEW=sdc FLOW_VIEW_FILE=$@,$(@D)/sdc.$*.log)
	$(call run_view,FLOW_CORNERS=SS FLOW_VIEW=sdc_check FLOW_VIEW_FILE=$@,$(@D)/sdc_check.$*.log)

# Each bad view under tests/cases must fail its check.
views-cases: $(FINAL_ODB) | $(LIB_STAMP)
	@mkdir -p $(CASE_DIR)
	@for file in $(wildcard tests/cases/views_*.lef tests/cases/views_*.sdc); do \
	  name=$$(basename $$file); \
	  view=$$(case $$file in *.lef) echo lef_check ;; *) echo sdc_check ;; esac); \
	  check="env FLOW_INPUT_ODB=$(FINAL_ODB) FLOW_THREADS=$(VIEW_THREADS) FLOW_CORNERS=SS FLOW_VIEW=$$view FLOW_VIEW_FILE=$$file $(RUN_OPENROAD) flow/views.tcl"; \
	  $(call expect_failure,$$name,$$check); \
	done

# TIMING REPORTS
# One session a mode and corner on the extracted final database: setup at
# SS, hold at SS and FF. The summary joins every session's rows.
REPORTS_DIR := $(BUILD)/reports
REPORT_CORNERS := SS FF
REPORT_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(mode).$(corner)))

.PHONY: reports reports-cases

reports: $(REPORTS_DIR)/summary.txt $(REPORTS_DIR)/clock_report.txt

$(REPORTS_DIR)/rows.%.txt: $(FINAL_ODB) flow/reports.tcl $(SDC_FILES) | $(LIB_STAMP)
	@mkdir -p $(@D)
	FLOW_INPUT_ODB=$(FINAL_ODB) FLOW_SPEF=$(FINAL_DIR)/$(TOP).spef FLOW_THREADS=$(VIEW_THREADS) \
	  FLOW_MODE=$(word 1,$(subst ., ,$*)) FLOW_CORNERS=$(word 2,$(subst ., ,$*)) \
	  FLOW_REPORT=$(@D)/timing.$*.rpt FLOW_SUMMARY=$@ \
	  $(RUN_OPENROAD) -log $(@D)/timing.$*.log flow/reports.tcl > /dev/null && ! grep '\[ERROR' $(@D)/timing.$*.log
	@test -s $@ || { echo "no summary rows for $*"; rm -f $@; exit 1; }

$(REPORTS_DIR)/summary.txt: $(foreach session,$(REPORT_SESSIONS),$(REPORTS_DIR)/rows.$(session).txt)
	{ printf '%-8s %-3s %-6s %-20s %9s %10s %9s\n' mode corner check group "WNS ps" "TNS ps" failing; \
	  cat $^; } > $@
	cat $@

# The clock report of the final database is reused when it is newer than
# the database. Its misses are findings, not a failure of the reports,
# but a report without a verdict for each mode, corner and domain fails.
CLOCK_VERDICTS := 54
clock_report_complete = test "$$(grep -cE '^(PASS|FAIL) ' $(1))" -eq $(CLOCK_VERDICTS) && grep -qE '^clock_report: (PASS|FAIL)$$' $(1)

$(FINAL_DIR)/clock_report.txt: $(FINAL_ODB)
	-$(MAKE) --no-print-directory clock-report

$(REPORTS_DIR)/clock_report.txt: $(FINAL_DIR)/clock_report.txt
	@mkdir -p $(@D)
	@$(call clock_report_complete,$<) || { echo "incomplete clock report $<"; exit 1; }
	cp $< $@

# A clock report cut short must fail the completeness test.
reports-cases:
	@mkdir -p $(CASE_DIR)
	@for file in $(wildcard tests/cases/reports_*.txt); do \
	  name=$$(basename $$file .txt); \
	  if $(call clock_report_complete,$$file); then echo "case $$name: the clock report passed as complete"; exit 1; fi; \
	  echo "case $$name: incomplete clock report refused"; \
	done

# CLOCK STAGES
# The clock path to the latest register of each tree in each mode at SS,
# stage by stage, for the run record.
clock-stages: $(FINAL_ODB) | $(LIB_STAMP)
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_DIR)/$(TOP).spef $(RUN_OPENROAD) scripts/clock_stages.tcl > $(FINAL_DIR)/clock_stages.txt
