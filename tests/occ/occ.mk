.PHONY: occ-final occ-final-cases

# CLOCK CONTROLLERS OF THE FINAL NETLIST
# The final database is read as it stands and never rebuilt here, so
# FINAL_DIR may name the final folder of another build.
OCC_FINAL_DIR := $(BUILD)/occ_final
OCC_FINAL_SPEF = $(FINAL_DIR)/$(TOP).spef
OCC_FINAL_NETLIST = $(FINAL_DIR)/$(TOP).v

occ-final: | $(LIB_STAMP)
	@mkdir -p $(OCC_FINAL_DIR)
	OCC_BUILD=$(OCC_FINAL_DIR) bash tests/occ/run_final.sh $(FINAL_ODB) $(OCC_FINAL_SPEF) $(OCC_FINAL_NETLIST) \
	  | tee $(OCC_FINAL_DIR)/occ_final.log

# The broken case replaces each clock gate with an AND gate in a copy of
# the final database and must fail the simulation of both controllers.
OCC_BROKEN_DIR := $(OCC_FINAL_DIR)/broken
occ-final-cases: | $(LIB_STAMP)
	@mkdir -p $(OCC_BROKEN_DIR)
	OCC_BROKEN_INPUT=$(FINAL_ODB) OCC_BROKEN_SPEF_INPUT=$(OCC_FINAL_SPEF) \
	  OCC_BROKEN_OUTPUT=$(OCC_BROKEN_DIR)/$(TOP).odb OCC_BROKEN_NETLIST=$(OCC_BROKEN_DIR)/$(TOP).v \
	  OCC_BROKEN_SPEF=$(OCC_BROKEN_DIR)/$(TOP).spef \
	  $(RUN_OPENROAD) -log $(OCC_BROKEN_DIR)/make.log tests/cases/occ_broken_gate.tcl > /dev/null
	@log=$(OCC_BROKEN_DIR)/occ_final.log; \
	if OCC_BUILD=$(OCC_BROKEN_DIR) bash tests/occ/run_final.sh $(OCC_BROKEN_DIR)/$(TOP).odb \
	    $(OCC_BROKEN_DIR)/$(TOP).spef $(OCC_BROKEN_DIR)/$(TOP).v > $$log 2>&1; then \
	  echo "case occ_broken_gate: the controller simulation passed"; exit 1; \
	fi; \
	for run in "core controller at SS" "host controller at SS" "core controller at FF" "host controller at FF"; do \
	  grep -q "^FAIL: $$run" $$log || { echo "case occ_broken_gate: $$run did not fail its simulation"; tail -5 $$log; exit 1; }; \
	done; \
	grep -E '^(SS|FF) +(core|host) ' $$log | sed 's/^/case occ_broken_gate: /'
