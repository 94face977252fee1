PROJECT_DIR ?= $(CURDIR)
FLOW_DIR    ?= $(PROJECT_DIR)/build/flow
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
VIEWS_DIR   ?= $(HANDOFF_DIR)
VIEWS_OUT   ?= $(PROJECT_DIR)/build/checks/views
VIEWS_DEF   ?= $(FLOW_DIR)/6_final.def
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The layout side reads the GDS in KLayout, then every other view in OpenSTA.
# The timing side runs flat timing of the netlist once for each corner.
VIEWS_SCRIPTS = $(PROJECT_DIR)/checks/views
VIEWS_STA = FLOW_DIR=$(FLOW_DIR) sta -no_init -no_splash -exit -threads 4

# views_layout DIR OUT: the GDS, LEF, DEF, netlist and chain order of DIR.
define views_layout
rm -f $(2)/gds_pins.txt; \
$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/gds_pins.py $(1)/sastamala_ifu.gds $(FLOW_DIR)/klayout.lyt $(2)/gds_pins.txt \
	> $(2)/gds_pins.log 2>&1 || { echo "FAIL gds_pins: $$(tail -1 $(2)/gds_pins.log)"; status=1; }; \
VIEWS_DIR=$(1) DEF=$(VIEWS_DEF) GDS_PINS=$(2)/gds_pins.txt $(VIEWS_STA) $(VIEWS_SCRIPTS)/structure.tcl \
	> $(2)/structure.log 2>&1 || status=1; \
grep -E '^(PASS|FAIL|INFO)' $(2)/structure.log; \
grep -qE '^check_views: ' $(2)/structure.log || { tail -5 $(2)/structure.log; status=1; }
endef

# views_timing DIR OUT CORNER: the Liberty model of CORNER against flat timing.
define views_timing
CORNER=$(3) VIEWS_DIR=$(1) $(VIEWS_STA) $(VIEWS_SCRIPTS)/timing.tcl > $(2)/timing_$(3).log 2>&1 || status=1; \
grep -E '^(PASS|FAIL|INFO)' $(2)/timing_$(3).log; \
grep -qE "^check_views_$(3): " $(2)/timing_$(3).log || { tail -5 $(2)/timing_$(3).log; status=1; }
endef

# The targets name no view as a prerequisite, so that a check never starts
# the flow or the hand-off. A missing view fails the check.
.PHONY: check-views check-views-bad check-views-bad-liberty handoff-sims

# HAND-OFF VIEWS
check-views:
	@mkdir -p $(VIEWS_OUT)
	@status=0; \
	$(call views_layout,$(VIEWS_DIR),$(VIEWS_OUT)); \
	for corner in slow fast; do \
		$(call views_timing,$(VIEWS_DIR),$(VIEWS_OUT),$$corner); \
	done; \
	exit $$status

# The layout side must fail on a copy of the views whose LEF has one pin on
# the south edge instead of the north.
BAD_LEF_PIN ?= cu2_req_valid

check-views-bad:
	@rm -rf $(VIEWS_OUT)/bad && mkdir -p $(VIEWS_OUT)/bad/views
	@for view in $(VIEWS_DIR)/sastamala_ifu*; do ln -s $$view $(VIEWS_OUT)/bad/views/; done
	rm $(VIEWS_OUT)/bad/views/sastamala_ifu.lef
	tclsh $(VIEWS_SCRIPTS)/damage.tcl flip-pin $(VIEWS_DIR)/sastamala_ifu.lef $(BAD_LEF_PIN) \
		$(VIEWS_OUT)/bad/views/sastamala_ifu.lef
	@status=0; { $(call views_layout,$(VIEWS_OUT)/bad/views,$(VIEWS_OUT)/bad); } > $(VIEWS_OUT)/bad/result.txt; \
	cat $(VIEWS_OUT)/bad/result.txt; \
	if [ $$status -eq 0 ]; then echo "check_views passed a LEF with a pin on the wrong side"; exit 1; fi
	@grep -q '^FAIL lef_pins: .*$(BAD_LEF_PIN) (.*side LEF S, DEF N, GDS N' $(VIEWS_OUT)/bad/result.txt
	@test $$(grep -c '^FAIL' $(VIEWS_OUT)/bad/result.txt) -eq 1
	@echo "check_views failed on the LEF with $(BAD_LEF_PIN) moved, as it must"

# The timing side must fail on a copy of the slow model with one setup arc
# 30 ps later than written, and on a second copy with the cell rise of one
# output's reset arc 30 ps later.
BAD_LIBERTY_PIN ?= l2_rsp_valid
BAD_COMBINATIONAL_PIN ?= cu0_req_ready

check-views-bad-liberty:
	@rm -rf $(VIEWS_OUT)/bad_liberty && mkdir -p $(VIEWS_OUT)/bad_liberty/views
	@for view in $(VIEWS_DIR)/sastamala_ifu*; do ln -s $$view $(VIEWS_OUT)/bad_liberty/views/; done
	rm $(VIEWS_OUT)/bad_liberty/views/sastamala_ifu_slow.lib
	tclsh $(VIEWS_SCRIPTS)/damage.tcl shift-setup $(VIEWS_DIR)/sastamala_ifu_slow.lib $(BAD_LIBERTY_PIN) \
		$(VIEWS_OUT)/bad_liberty/views/sastamala_ifu_slow.lib
	@status=0; { $(call views_timing,$(VIEWS_OUT)/bad_liberty/views,$(VIEWS_OUT)/bad_liberty,slow); } \
		> $(VIEWS_OUT)/bad_liberty/result.txt; \
	cat $(VIEWS_OUT)/bad_liberty/result.txt; \
	if [ $$status -eq 0 ]; then echo "check_views passed a model with a shifted setup arc"; exit 1; fi
	@grep -q '^FAIL setup_rising_slow: .*$(BAD_LIBERTY_PIN) rise: model' $(VIEWS_OUT)/bad_liberty/result.txt
	@test $$(grep -c '^FAIL' $(VIEWS_OUT)/bad_liberty/result.txt) -eq 1
	@rm -rf $(VIEWS_OUT)/bad_combinational && mkdir -p $(VIEWS_OUT)/bad_combinational/views
	@for view in $(VIEWS_DIR)/sastamala_ifu*; do ln -s $$view $(VIEWS_OUT)/bad_combinational/views/; done
	rm $(VIEWS_OUT)/bad_combinational/views/sastamala_ifu_slow.lib
	tclsh $(VIEWS_SCRIPTS)/damage.tcl shift-combinational $(VIEWS_DIR)/sastamala_ifu_slow.lib $(BAD_COMBINATIONAL_PIN) \
		$(VIEWS_OUT)/bad_combinational/views/sastamala_ifu_slow.lib
	@status=0; { $(call views_timing,$(VIEWS_OUT)/bad_combinational/views,$(VIEWS_OUT)/bad_combinational,slow); } \
		> $(VIEWS_OUT)/bad_combinational/result.txt; \
	cat $(VIEWS_OUT)/bad_combinational/result.txt; \
	if [ $$status -eq 0 ]; then echo "check_views passed a model with a shifted reset arc"; exit 1; fi
	@grep -q '^FAIL combinational_slow: .*$(BAD_COMBINATIONAL_PIN) from rst_n rise: model' $(VIEWS_OUT)/bad_combinational/result.txt
	@test $$(grep -c '^FAIL' $(VIEWS_OUT)/bad_combinational/result.txt) -eq 1
	@echo "check_views failed on the model with the $(BAD_LIBERTY_PIN) setup arc shifted, as it must"
	@echo "check_views failed on the model with the $(BAD_COMBINATIONAL_PIN) reset arc shifted, as it must"

# NETLIST SIMULATIONS OF THE HAND-OFF
# The scan shift, MBIST and four-state reset benches, unchanged, on the
# hand-off netlist and chain order instead of the flow's.
HANDOFF_NETLIST     ?= $(HANDOFF_DIR)/sastamala_ifu.v
HANDOFF_CHAIN_ORDER ?= $(HANDOFF_DIR)/sastamala_ifu_chains.txt
HANDOFF_SIM_DIR     ?= $(PROJECT_DIR)/build/checks/handoff_sims

handoff-sims:
	$(MAKE) --no-print-directory -k scan-shift mbist-netlist reset-x NETLIST=$(HANDOFF_NETLIST) \
		CHAIN_ORDER=$(HANDOFF_CHAIN_ORDER) SIM_DIR=$(HANDOFF_SIM_DIR)
