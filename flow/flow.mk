PROJECT_DIR ?= $(CURDIR)
FLOW_DIR    ?= $(PROJECT_DIR)/build/flow
FLOW_LOGS    = $(FLOW_DIR)/logs
FLOW_SDC    ?= $(PROJECT_DIR)/constraints/func.sdc
RTL_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
FLOW_THREADS = 8
FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# Every run uses exactly this many threads, so run times stay comparable.
OPENROAD_RUN = openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

# CONTENT CHECKSUMS
# A stage reruns only when the content of an input changes. Each input has a
# checksum file that is rewritten only when the sum differs, so its time stamp
# moves with the content and not with every touch of the file.
FLOW_SUMS = $(FLOW_DIR)/sums
flow_sum = $(addprefix $(FLOW_SUMS),$(addsuffix .md5,$(abspath $(1))))

$(FLOW_SUMS)/%.md5: /% FORCE
	@mkdir -p $(@D)
	@md5sum < /$* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN instead.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# ORFS names the netlist and the SDC of its Yosys step as two targets of one
# rule, so a parallel make runs Yosys twice over. Its make runs serially.
ORFS_MAKE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(FLOW_DIR)/orfs \
	SDC_FILE=$(FLOW_DIR)/synth.sdc \
	VERILOG_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(ORFS_DONT_USE)"
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/sastamala_ifu/base

SETTINGS_VARS = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
	TAP_CELL_NAME PLACE_SITE MAKE_TRACKS SET_RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	DONT_USE_CELLS

$(FLOW_DIR)/settings.tcl: $(call flow_sum,$(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/flow.mk)
	@mkdir -p $(FLOW_LOGS)
	$(ORFS_MAKE) $(addprefix print-,$(SETTINGS_VARS)) \
		| sed -n 's/^\([A-Z_]*\): *\(.*\)$$/set ::flow(\1) {\2}/p' > $@.new
	test $$(wc -l < $@.new) -eq $(words $(SETTINGS_VARS))
	mv $@.new $@

# ORFS copies the SDC into its results, where the files that it sources can't
# be found, so it gets a one-line SDC that sources ours where it stands.
$(FLOW_DIR)/1_synth.odb: $(call flow_sum,$(RTL_FILES) $(PROJECT_DIR)/flow/config.mk)
	@mkdir -p $(FLOW_LOGS)
	echo "source $(FLOW_SDC)" > $(FLOW_DIR)/synth.sdc
	$(ORFS_MAKE) clean_synth > /dev/null
	$(ORFS_MAKE) synth > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -40 $(FLOW_LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(FLOW_DIR)/reports/synth_cells.txt: $(call flow_sum,$(FLOW_DIR)/1_synth.odb $(FLOW_SCRIPTS)/synth_report.tcl)
	@mkdir -p $(@D)
	INPUT_DB=$(FLOW_DIR)/1_synth.odb REPORT=$@ \
		$(OPENROAD_RUN) $(FLOW_SCRIPTS)/synth_report.tcl > $(FLOW_LOGS)/1_synth_report.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/1_synth_report.log; exit 1; }
	cat $@

# PHYSICAL STAGES
# flow_stage NAME SCRIPT INPUT: runs SCRIPT on INPUT and writes NAME.odb.
FLOW_COMMON = $(FLOW_DIR)/settings.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC)

define flow_stage
$(FLOW_DIR)/$(1).odb: $(call flow_sum,$(FLOW_DIR)/$(3).odb $(FLOW_SCRIPTS)/$(2) $(FLOW_COMMON))
	@mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/reports
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) INPUT_DB=$(FLOW_DIR)/$(3).odb OUTPUT_DB=$$@.new \
		$(OPENROAD_RUN) $(FLOW_SCRIPTS)/$(2) > $(FLOW_LOGS)/$(1).log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/$(1).log; rm -f $$@.new; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_LOGS)/stage_times.txt
	@mv $$@.new $$@
endef

$(eval $(call flow_stage,2_1_floorplan,floorplan.tcl,1_synth))
$(eval $(call flow_stage,2_2_macros,macros.tcl,2_1_floorplan))
$(eval $(call flow_stage,2_3_pins,pins.tcl,2_2_macros))
$(eval $(call flow_stage,2_4_taps,taps.tcl,2_3_pins))
$(eval $(call flow_stage,2_5_pdn,pdn.tcl,2_4_taps))
$(eval $(call flow_stage,2_6_scan,scan_swap.tcl,2_5_pdn))
$(eval $(call flow_stage,3_1_global,global_place.tcl,2_6_scan))

# SCAN CHAINS
# Chains are stitched in placement order after global placement. That stage
# reads 3_1_global.odb and writes 3_2_chains.odb, which then becomes the input
# of the detailed placement below.
PLACE_INPUT ?= 3_2_chains
$(eval $(call flow_stage,3_3_place,detail_place.tcl,$(PLACE_INPUT)))

# REPORTS AND CHECKS
$(FLOW_DIR)/reports/place.done: $(call flow_sum,$(FLOW_DIR)/3_3_place.odb $(FLOW_SCRIPTS)/report.tcl $(FLOW_COMMON))
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) INPUT_DB=$(FLOW_DIR)/3_3_place.odb \
		$(OPENROAD_RUN) $(FLOW_SCRIPTS)/report.tcl > $(FLOW_LOGS)/3_4_report.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/3_4_report.log; exit 1; }
	touch $@

# CI places through global placement, which ends legalized, and stitches the
# chains on it. The floorplan check reads that database, chains included.
PLACED_ODB ?= $(FLOW_DIR)/3_1_global.odb
CHECKED_ODB = $(FLOW_DIR)/3_2_chains.odb
FLOOR_CHECK = PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/check_floorplan.tcl

.PHONY: synth floorplan global-place place place-report flow-ci check-floorplan check-floorplan-bad
synth: $(FLOW_DIR)/1_synth.odb $(FLOW_DIR)/reports/synth_cells.txt
floorplan: $(FLOW_DIR)/2_6_scan.odb
global-place: $(FLOW_DIR)/3_1_global.odb
place: $(FLOW_DIR)/3_3_place.odb
place-report: $(FLOW_DIR)/reports/place.done
flow-ci: synth global-place chains

check-floorplan: $(CHECKED_ODB) $(FLOW_DIR)/settings.tcl
	INPUT_DB=$< $(FLOOR_CHECK) > $(FLOW_LOGS)/check_floorplan.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|check_floorplan)' $(FLOW_LOGS)/check_floorplan.log; exit $$status

# The check must fail on a copy of the stitched database with one data macro
# turned, 600 flops of one phase stacked in one bump area and one chain cut.
check-floorplan-bad: $(CHECKED_ODB) $(FLOW_DIR)/settings.tcl
	INPUT_DB=$< OUTPUT_DB=$(FLOW_DIR)/damaged.odb $(OPENROAD_RUN) $(FLOW_SCRIPTS)/damage.tcl \
		> $(FLOW_LOGS)/damage.log 2>&1 || { tail -20 $(FLOW_LOGS)/damage.log; exit 1; }
	@if INPUT_DB=$(FLOW_DIR)/damaged.odb $(FLOOR_CHECK) > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a damaged database"; exit 1; \
	fi
	@grep -E '^FAIL orientation' $(FLOW_LOGS)/check_floorplan_bad.log
	@grep -E '^FAIL phase_balance' $(FLOW_LOGS)/check_floorplan_bad.log
	@grep -E '^FAIL chains' $(FLOW_LOGS)/check_floorplan_bad.log
	@echo "check_floorplan failed on the damaged database, as it must"

# BACK END
# The stages from the scan chains on run on six threads, because the machine
# is shared. load.tcl sets eight, so each of their scripts sets FLOW_THREADS
# again after it.
BACK_THREADS = 6
ROUTE_THREADS = 10
BACK_RUN = openroad -threads $(BACK_THREADS) -no_init -no_splash -exit

# back_stage NAME SCRIPT INPUT [THREADS]: detailed routing, the longest stage,
# takes ten threads.
define back_stage
$(FLOW_DIR)/$(1).odb: $(call flow_sum,$(FLOW_DIR)/$(3).odb $(FLOW_SCRIPTS)/$(2) $(FLOW_COMMON))
	@mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/reports
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(or $(4),$(BACK_THREADS)) \
	QT_QPA_PLATFORM=offscreen INPUT_DB=$(FLOW_DIR)/$(3).odb OUTPUT_DB=$$@.new \
		openroad -threads $(or $(4),$(BACK_THREADS)) -no_init -no_splash -exit $(FLOW_SCRIPTS)/$(2) > $(FLOW_LOGS)/$(1).log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/$(1).log; rm -f $$@.new; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_LOGS)/stage_times.txt
	@mv $$@.new $$@
endef

# The stitching stage also writes the chain order (3_2_chains.txt) and the
# scan-inserted netlist (3_2_chains.v).
$(eval $(call back_stage,3_2_chains,scan_stitch.tcl,3_1_global))
$(eval $(call back_stage,4_1_cts,cts.tcl,3_3_place))
$(eval $(call back_stage,5_1_grt,global_route.tcl,4_1_cts))
$(eval $(call back_stage,5_2_route,detail_route.tcl,5_1_grt,$(ROUTE_THREADS)))
# The final stage reads the slew stage's output. On the ninth routed
# database the reroute stage took setup at SS from -29.9 to -208.9 ps on the
# banks' rsp_mask into port 3's return register, so it stays outside the build
# (make reroute).
FINAL_INPUT ?= 5_6_slew
$(eval $(call back_stage,6_final,finish.tcl,$(FINAL_INPUT)))

# The ECO stage repairs the routed database on its own extraction and routes
# the changed nets again. It also sources the clock and port edits.
$(eval $(call back_stage,5_3_eco,eco.tcl,5_2_route,$(ROUTE_THREADS)))
$(FLOW_DIR)/5_3_eco.odb: $(call flow_sum,$(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/eco_clock.tcl $(FLOW_SCRIPTS)/clock_procs.tcl $(FLOW_SCRIPTS)/spef_drop.py)

# The reroute stage takes the wires off the ECO stage's nets that are routed
# far round, gives them the guides of a fresh global route, repairs what is
# left and routes the changed nets again.
$(eval $(call back_stage,5_4_reroute,eco_reroute.tcl,5_3_eco,$(ROUTE_THREADS)))
$(FLOW_DIR)/5_4_reroute.odb: $(call flow_sum,$(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/clock_procs.tcl $(FLOW_SCRIPTS)/spef_drop.py)

# The clean-up stage works on the ECO stage's routed database and its
# extraction: a clk port buffer, one more delay ahead of the earliest register
# groups, leaf drivers sized against 70 ps, unloaded clock buffers removed,
# and the electrical, setup and hold repairs once more.
$(eval $(call back_stage,5_5_clean,eco_clean.tcl,5_3_eco,$(ROUTE_THREADS)))
$(FLOW_DIR)/5_5_clean.odb: $(call flow_sum,$(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/eco_clock.tcl $(FLOW_SCRIPTS)/clock_procs.tcl $(FLOW_SCRIPTS)/spef_drop.py)

# The slew stage splits the clean-up stage's nets that are routed far round
# and come near the slew limit, and routes them again.
$(eval $(call back_stage,5_6_slew,eco_slew.tcl,5_5_clean,$(ROUTE_THREADS)))
$(FLOW_DIR)/5_6_slew.odb: $(call flow_sum,$(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/clock_procs.tcl $(FLOW_SCRIPTS)/spef_drop.py)

# The tree stage and the global route share the clock procedures, and the
# global route balances the leaves with the ECO stage's clock edits.
$(FLOW_DIR)/4_1_cts.odb: $(call flow_sum,$(FLOW_SCRIPTS)/clock_procs.tcl)
$(FLOW_DIR)/5_1_grt.odb: $(call flow_sum,$(FLOW_SCRIPTS)/eco_clock.tcl $(FLOW_SCRIPTS)/clock_procs.tcl)

# The phase lists of the scan ports are generated from the chain order and
# committed, so that the shift constraints need no flow database.
scan-phases: $(FLOW_DIR)/3_2_chains.odb
	tclsh $(FLOW_SCRIPTS)/scan_phases.tcl $(FLOW_DIR)/3_2_chains.txt > $(FLOW_DIR)/scan_chains.tcl
	mv $(FLOW_DIR)/scan_chains.tcl $(PROJECT_DIR)/constraints/scan_chains.tcl

.PHONY: chains cts global-route route eco clean-eco slew-eco reroute final scan-phases
chains: $(FLOW_DIR)/3_2_chains.odb
cts: $(FLOW_DIR)/4_1_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
clean-eco: $(FLOW_DIR)/5_5_clean.odb
slew-eco: $(FLOW_DIR)/5_6_slew.odb
reroute: $(FLOW_DIR)/5_4_reroute.odb
final: $(FLOW_DIR)/6_final.odb


# The sub-tree balance must stop (FLW-0121) where its edit misses routes.
# The bad input is the global route stage's sequence with the balance's edit
# routed by a second plain global_route (PLAIN_ROUTE=1 in
# flow/balance_stop_bad.tcl), which must stop; the same balance with the
# stage's incremental route (PLAIN_ROUTE=0) must not.
BALANCE_STOP_RUN = PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	FLOW_THREADS=$(BACK_THREADS) INPUT_DB=$(FLOW_DIR)/5_1_grt.odb
.PHONY: balance-stop-bad
balance-stop-bad: $(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/settings.tcl
	@mkdir -p $(FLOW_LOGS)
	@if ! $(BALANCE_STOP_RUN) PLAIN_ROUTE=1 $(BACK_RUN) $(FLOW_SCRIPTS)/balance_stop_bad.tcl \
		> $(FLOW_LOGS)/balance_stop_bad.log 2>&1; then \
		tail -20 $(FLOW_LOGS)/balance_stop_bad.log; \
		echo "the balance did not stop on an edit that misses routes"; exit 1; \
	fi
	@grep -E 'balance round|balance stopped' $(FLOW_LOGS)/balance_stop_bad.log | tail -4
	@echo "the balance stopped with FLW-0121, as it must"
	@$(BALANCE_STOP_RUN) PLAIN_ROUTE=0 $(BACK_RUN) $(FLOW_SCRIPTS)/balance_stop_bad.tcl \
		> $(FLOW_LOGS)/balance_stop_good.log 2>&1; \
	if ! grep -q '^balance_sub_trees ended without a stop' $(FLOW_LOGS)/balance_stop_good.log; then \
		tail -20 $(FLOW_LOGS)/balance_stop_good.log; \
		echo "the balance stopped on the stage's incremental route"; exit 1; \
	fi
	@echo "the balance with the stage's incremental route did not stop, as it must not"

# BUMP FEED POINTS
# signoff/bumps.toml gives sign-off the bump feed points on the M9 straps. It is
# generated from the grid of the floorplan and committed.
.PHONY: bumps
bumps: $(FLOW_DIR)/2_5_pdn.odb $(FLOW_DIR)/settings.tcl
	FLOW_DIR=$(FLOW_DIR) INPUT_DB=$< OUTPUT=$(PROJECT_DIR)/signoff/bumps.toml \
		$(OPENROAD_RUN) $(FLOW_SCRIPTS)/bump_sources.tcl > $(FLOW_LOGS)/bumps.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/bumps.log; exit 1; }

# HAND-OFF VIEWS
# GDS, abstract LEF, SPEF, a Liberty model for each corner, the SDC of each
# mode, the final netlist and the chain order, all in build/handoff and all
# from the final database. The functional SDC is written first, because the
# timing models are written from a copy of it.
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_RUN = PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(BACK_THREADS) \
	HANDOFF_DIR=$(HANDOFF_DIR) INPUT_DB=$(FLOW_DIR)/6_final.odb $(BACK_RUN) $(FLOW_SCRIPTS)/handoff.tcl

# handoff_view LOG: runs one session of handoff.tcl with the view's variables
# set before it, and prints the tail of its log when it fails.
define handoff_view
$(HANDOFF_RUN) > $(FLOW_LOGS)/handoff_$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/handoff_$(1).log; exit 1; }
endef

.PHONY: handoff
handoff: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/3_2_chains.txt
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	rm -f $(HANDOFF_DIR)/sastamala_ifu* $(HANDOFF_DIR)/README.md $(HANDOFF_DIR)/md5sums.txt
	@start=$$(date +%s); \
	VIEW=physical $(call handoff_view,physical); \
	for mode in func shift capture bist; do \
		VIEW=sdc MODE=$$mode $(call handoff_view,$$mode); \
	done; \
	for corner in slow fast; do \
		VIEW=liberty CORNER=$$corner $(call handoff_view,$$corner); \
	done; \
	VIEW=readme $(call handoff_view,readme); \
	echo "handoff $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/stage_times.txt
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/sastamala_ifu.gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/sastamala_ifu.v
	cp $(FLOW_DIR)/3_2_chains.txt $(HANDOFF_DIR)/sastamala_ifu_chains.txt
	cd $(HANDOFF_DIR) && md5sum sastamala_ifu* > md5sums.txt
	ls -l $(HANDOFF_DIR)

# The ECO stage times its rerouted nets on their global routes and every other
# net on a copy of the extraction without the rerouted nets. The copy's script
# must leave out exactly the named nets of a small SPEF, and fail on one whose
# last net is cut off.
SPEF_CASES = $(PROJECT_DIR)/tests/cases/spef_drop
.PHONY: check-spef-drop
check-spef-drop:
	@mkdir -p $(PROJECT_DIR)/build/checks
	@dropped=$$(python3 $(FLOW_SCRIPTS)/spef_drop.py $(SPEF_CASES)/small.spef $(SPEF_CASES)/drop.txt \
		$(PROJECT_DIR)/build/checks/spef_drop.spef) || exit 1; \
	nets=$$(grep '^\*D_NET' $(PROJECT_DIR)/build/checks/spef_drop.spef | awk '{print $$2}' | tr '\n' ' '); \
	if [ "$$dropped" != 2 ] || [ "$$nets" != "*3 " ]; then \
		echo "spef_drop left out $$dropped nets and kept $$nets, not 2 and *3"; exit 1; \
	fi
	@if python3 $(FLOW_SCRIPTS)/spef_drop.py $(SPEF_CASES)/truncated.spef $(SPEF_CASES)/drop.txt \
		$(PROJECT_DIR)/build/checks/spef_drop_bad.spef > /dev/null 2>&1; then \
		echo "spef_drop passed a SPEF whose last net is cut off"; exit 1; \
	fi
	@echo "spef_drop left out the two named nets, and failed on the cut-off SPEF, as it must"

# FAILING ENDPOINTS BY CLASS
# make classes STAGE=5_1_grt MODE=func [CLASSES_PARASITICS=placement]: a
# diagnosis report, reports/classes_STAGE_MODE.txt, from a saved stage in one
# mode's constraints; not a check. The variable has a name of its own: as
# PARASITICS, its default of placement was also the own physical checks'
# (checks/phys.mk), which then timed on placement estimates unless told.
STAGE ?= 5_1_grt
MODE ?= func
CLASSES_PARASITICS ?= placement
.PHONY: classes
classes: $(FLOW_DIR)/$(STAGE).odb $(FLOW_DIR)/settings.tcl
	INPUT_DB=$< PARASITICS=$(CLASSES_PARASITICS) TAG=$(STAGE)_$(MODE) PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) \
		FLOW_SDC=$(PROJECT_DIR)/constraints/$(MODE).sdc $(BACK_RUN) $(FLOW_SCRIPTS)/classes.tcl \
		> $(FLOW_LOGS)/classes_$(STAGE)_$(MODE).log 2>&1 || { tail -20 $(FLOW_LOGS)/classes_$(STAGE)_$(MODE).log; exit 1; }
	head -60 $(FLOW_DIR)/reports/classes_$(STAGE)_$(MODE).txt
