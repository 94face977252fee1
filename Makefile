# Sastamala IFU: models, bench, flow, sign-off and hand-off views.

CONFIG  := signoff/sastamala_ifu.toml
THREADS ?= 6
SIGNOFF := signoff run $(CONFIG) -j $(THREADS)
# `make signoff SIGNOFF_FLAGS=--record` writes the whole run's figures to
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: test function bench mutants coverage model early signoff

# CI
# The flow is listed first because synthesis, global placement and the early
# run on its database make the longest path. The function checks, coverage
# among them, take the other job slot of make -j2 beside synthesis.
test: flow-ci function early check-floorplan check-floorplan-bad check-spef-drop late-ready-credit
	@echo "$(words $^) passed, 0 failed"

# FUNCTION
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# MODELS
model:
	$(MAKE) -C model

# FLOW
-include flow/flow.mk

# OWN CHECKS
-include checks/*.mk

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB)

# The whole sign-off: every stage from synthesis to GDS, the command, and the
# project's own checks, which all run even when an earlier one fails.
OWN_CHECKS = scan-shift mbist-netlist reset-x check-skew check-shares check-ir-shift

signoff: $(FLOW_DIR)/6_final.odb
	$(SIGNOFF) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# Placed setup slack at the slow corner in each timed mode, from the same database.
place-modes: $(FLOW_DIR)/3_3_place.odb $(FLOW_DIR)/settings.tcl
	for mode in func bist capture; do \
		MODE=$$mode PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc \
		INPUT_DB=$(FLOW_DIR)/3_3_place.odb $(OPENROAD_RUN) $(FLOW_SCRIPTS)/report_modes.tcl \
			> $(FLOW_LOGS)/place_modes_$$mode.log 2>&1 || { tail -20 $(FLOW_LOGS)/place_modes_$$mode.log; exit 1; }; \
		echo "$$mode: $$(tr '\n' ' ' < $(FLOW_DIR)/reports/place_summary_$$mode.txt)"; \
	done
