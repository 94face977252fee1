PROJECT_DIR ?= $(CURDIR)
RTL_DIR     ?= $(PROJECT_DIR)/rtl
BENCH_DIR   ?= $(PROJECT_DIR)/build/checks/bench
BENCH_JOBS  ?= 4

# Sources in the order of design.json, with the RTL taken from RTL_DIR
BENCH_DESIGN = $(PROJECT_DIR)/design.json
BENCH_RTL    = $(addprefix $(RTL_DIR)/,$(notdir $(shell jq -r '.files[]' $(BENCH_DESIGN))))
BENCH_FILES  = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.bench.files[]' $(BENCH_DESIGN)))
BENCH_TOP    = $(shell jq -r '.bench.top' $(BENCH_DESIGN))
BENCH_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(BENCH_DESIGN))
BENCH_MODELS = $(RTL_DIR)/models/fakeram_256x128.sv $(RTL_DIR)/models/fakeregfile_64x64.sv \
               $(PROJECT_DIR)/checks/bench/kit_cells.sv

.PHONY: late-ready-credit

# LATE READY CREDIT
# The RTL's assertions report through $error, which stops a Verilator run at the first one. The error limit is
# raised so that the bench still reaches its own verdict, and any $error line fails the target as well.
late-ready-credit:
	@mkdir -p $(BENCH_DIR)
	@echo "late-ready-credit: building $(BENCH_TOP) on $(RTL_DIR)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj \
		--top-module $(BENCH_TOP) -o $(BENCH_TOP) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
		> $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m5 '^%Error' $(BENCH_DIR)/build.log; echo "late-ready-credit: the bench did not build"; exit 1; }
	@cd $(PROJECT_DIR) && $(BENCH_DIR)/obj/$(BENCH_TOP) +test=late_ready +period_ns=$(BENCH_PERIOD) \
		+verilator+error+limit+1000 > $(BENCH_DIR)/late_ready.log 2>&1; \
	status=$$?; \
	log=$(BENCH_DIR)/late_ready.log; \
	grep -E '^(late ready|BENCH)|%(Error|Fatal)' $$log | head -80; \
	last=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v '^[[:space:]]*$$' | tail -1); \
	if [ $$status -ne 0 ]; then \
		echo "late-ready-credit: the bench exited with status $$status"; exit 1; \
	elif grep -q -E 'BENCH FAIL|%(Error|Fatal)' $$log; then \
		echo "late-ready-credit: FAIL, see $$log"; exit 1; \
	elif [ "$$last" != "BENCH PASS" ]; then \
		echo "late-ready-credit: the last line is '$$last', not BENCH PASS"; exit 1; \
	fi; \
	echo "late-ready-credit: PASS"
