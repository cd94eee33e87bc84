# TIMING CORRELATION AND HOLD BUFFERS
# Both analyses read the databases of a finished run, by default this
# build's own: make correlation hold-classes ANALYSIS_RUN=<build folder>.
# A routed session takes up to 15 GB, so run at most two at once (-j2).
ANALYSIS_RUN ?= $(BUILD)
ANALYSIS_DIR ?= $(BUILD)/analysis
ANALYSIS_PYTHON ?= python3
RUN_CTS_ODB := $(ANALYSIS_RUN)/cts/$(TOP).odb
RUN_GRT_ODB := $(ANALYSIS_RUN)/route/$(TOP).grt.odb
RUN_ROUTED_ODB := $(ANALYSIS_RUN)/route/$(TOP).odb
RUN_ECO_ODB := $(ANALYSIS_RUN)/route/$(TOP).eco.odb
RUN_FINAL_ODB := $(ANALYSIS_RUN)/final/$(TOP).odb
RUN_FINAL_SPEF := $(ANALYSIS_RUN)/final/$(TOP).spef

.PHONY: correlation hold-classes

# WIRE RC OF THE DETAILED ROUTE
# The routed database before the ECO is extracted and set against its own
# global route, net by net, and the layer values that remove the bias are
# fitted from it. The calibrated estimate is then compared the same way.
$(ANALYSIS_DIR)/routed.extracted.spef: $(RUN_ROUTED_ODB) scripts/wire_rc.tcl | $(LIB_STAMP)
	@mkdir -p $(@D)
	FLOW_INPUT_ODB=$< FLOW_CORNERS=SS WIRE_RC_OUTPUT=$(@D)/routed \
	  $(RUN_OPENROAD) -log $(@D)/wire_rc.log scripts/wire_rc.tcl > /dev/null

# The values are written only when they change, so that the calibrated
# sessions do not run again for a change elsewhere in the script.
$(ANALYSIS_DIR)/layer_rc.tcl: $(ANALYSIS_DIR)/routed.extracted.spef scripts/analysis_tables.py
	$(ANALYSIS_PYTHON) scripts/analysis_tables.py fit $(@D)/routed.lengths.csv $(@D)/routed.estimate.spef $< $@.new \
	  > $(@D)/layer_rc.txt
	cat $(@D)/layer_rc.txt
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ANALYSIS_DIR)/calibrated.estimate.spef: $(ANALYSIS_DIR)/layer_rc.tcl | $(LIB_STAMP)
	FLOW_INPUT_ODB=$(RUN_ROUTED_ODB) FLOW_CORNERS=SS WIRE_RC_OUTPUT=$(@D)/calibrated WIRE_RC_LAYER_RC=$< \
	  $(RUN_OPENROAD) -log $(@D)/wire_rc.calibrated.log scripts/wire_rc.tcl > /dev/null
	$(ANALYSIS_PYTHON) scripts/analysis_tables.py check $(@D)/routed.lengths.csv $@ $(@D)/calibrated.extracted.spef \
	  > $(@D)/layer_rc.calibrated.txt
	cat $(@D)/layer_rc.calibrated.txt

# ENDPOINT SLACK
# One session a view, mode and corner: setup at SS, hold at SS and FF.
# Paths are marked where a later stage changed one of their cells.
CORRELATION_VIEWS := placement global routed final calibrated
CORRELATION_SESSIONS := func.SS capture.SS func.FF capture.FF shift.FF

view_odb.placement := $(RUN_CTS_ODB)
view_odb.global := $(RUN_GRT_ODB)
view_odb.routed := $(RUN_ROUTED_ODB)
view_odb.final := $(RUN_FINAL_ODB)
view_odb.calibrated := $(RUN_GRT_ODB)
view_parasitics.placement := placement
view_parasitics.global := global_routing
view_parasitics.routed := $(ANALYSIS_DIR)/routed.extracted.spef
view_parasitics.final := $(RUN_FINAL_SPEF)
view_parasitics.calibrated := global_routing
view_references.placement := final $(RUN_ECO_ODB)
view_references.global := final $(RUN_ECO_ODB)
view_references.routed := final $(RUN_ECO_ODB)
view_references.final := placement $(RUN_CTS_ODB) global $(RUN_GRT_ODB)
view_references.calibrated :=
view_inputs.routed := $(ANALYSIS_DIR)/routed.extracted.spef
view_inputs.calibrated := $(ANALYSIS_DIR)/layer_rc.tcl
view_layer_rc.calibrated := CORRELATION_LAYER_RC=$(ANALYSIS_DIR)/layer_rc.tcl

define endpoint_session
$(ANALYSIS_DIR)/endpoints.$(1).$(2).tsv: $(view_odb.$(1)) $(view_inputs.$(1)) scripts/correlation.tcl $(SDC_FILES) | $(LIB_STAMP)
	@mkdir -p $$(@D)
	FLOW_INPUT_ODB=$(view_odb.$(1)) FLOW_CORNERS=$(word 2,$(subst ., ,$(2))) CORRELATION_MODE=$(word 1,$(subst ., ,$(2))) \
	  CORRELATION_PARASITICS=$(view_parasitics.$(1)) CORRELATION_REFERENCES="$(view_references.$(1))" $(view_layer_rc.$(1)) \
	  CORRELATION_OUTPUT=$$@ $(RUN_OPENROAD) -log $$(@:.tsv=.log) scripts/correlation.tcl > /dev/null
endef
$(foreach view,$(CORRELATION_VIEWS),$(foreach session,$(CORRELATION_SESSIONS),$(eval $(call endpoint_session,$(view),$(session)))))
ENDPOINT_TABLES := $(foreach view,$(CORRELATION_VIEWS),$(foreach session,$(CORRELATION_SESSIONS),$(ANALYSIS_DIR)/endpoints.$(view).$(session).tsv))

correlation: $(ENDPOINT_TABLES) $(ANALYSIS_DIR)/calibrated.estimate.spef
	$(ANALYSIS_PYTHON) scripts/analysis_tables.py report $(ANALYSIS_DIR) > $(ANALYSIS_DIR)/correlation.txt
	cat $(ANALYSIS_DIR)/correlation.txt

# HOLD BUFFERS BY CLASS
# Each stage's new hold buffers, against the database before it, timed at
# FF in the mode that repaired them; the stage's log gives the order of its
# repairs.
HOLD_STAGES := tree.func shift.shift global.func eco.func eco.shift
hold_before.tree := $(ANALYSIS_RUN)/cts/$(TOP).tree.odb
hold_after.tree := $(ANALYSIS_RUN)/cts/$(TOP).repaired.odb
hold_log.tree := $(ANALYSIS_RUN)/cts/cts_repair.log
hold_log_modes.tree := func
hold_parasitics.tree := placement
hold_before.shift := $(ANALYSIS_RUN)/cts/$(TOP).repaired.odb
hold_after.shift := $(RUN_CTS_ODB)
hold_log.shift := $(ANALYSIS_RUN)/cts/shift_hold.log
hold_log_modes.shift := shift
hold_parasitics.shift := placement
hold_before.global := $(RUN_CTS_ODB)
hold_after.global := $(RUN_GRT_ODB)
hold_log.global := $(ANALYSIS_RUN)/route/global_route.log
hold_log_modes.global := func
hold_parasitics.global := global_routing
# The ECO's buffers are judged on the final database, which holds the same
# cells with fill and has its extraction.
hold_before.eco := $(RUN_ROUTED_ODB)
hold_after.eco := $(RUN_FINAL_ODB)
hold_log.eco := $(ANALYSIS_RUN)/route/eco.log
hold_log_modes.eco := func shift
hold_parasitics.eco := $(RUN_FINAL_SPEF)

define hold_session
$(ANALYSIS_DIR)/hold.$(1).$(2).tsv: $(hold_before.$(1)) $(hold_after.$(1)) scripts/hold_classes.tcl $(SDC_FILES) | $(LIB_STAMP)
	@mkdir -p $$(@D)
	FLOW_INPUT_ODB=$(hold_after.$(1)) FLOW_CORNERS=FF HOLD_BEFORE_ODB=$(hold_before.$(1)) HOLD_STAGE=$(1) HOLD_MODE=$(2) \
	  HOLD_LOG=$(hold_log.$(1)) HOLD_LOG_MODES="$(hold_log_modes.$(1))" HOLD_PARASITICS=$(hold_parasitics.$(1)) \
	  HOLD_SCAN_ORDER=$(ANALYSIS_RUN)/place/$(TOP).scan_order.tsv HOLD_OUTPUT=$$@ HOLD_HOPS=$$(@D)/hops.$(1).$(2).tsv \
	  $(RUN_OPENROAD) -log $$(@:.tsv=.log) scripts/hold_classes.tcl > /dev/null
endef
$(foreach stage,$(HOLD_STAGES),$(eval $(call hold_session,$(word 1,$(subst ., ,$(stage))),$(word 2,$(subst ., ,$(stage))))))
HOLD_TABLES := $(foreach stage,$(HOLD_STAGES),$(ANALYSIS_DIR)/hold.$(stage).tsv)

hold-classes: $(HOLD_TABLES)
	$(ANALYSIS_PYTHON) scripts/analysis_tables.py holds $(HOLD_TABLES) > $(ANALYSIS_DIR)/hold_classes.txt
	cat $(ANALYSIS_DIR)/hold_classes.txt
