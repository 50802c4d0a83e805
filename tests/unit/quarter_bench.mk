# ==========================================================================
# quarter_bench.mk : partition bench runs and its bad writer
# ==========================================================================

QUARTER_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
QUARTER_BUILD  ?= $(QUARTER_ROOT)/build/quarter_bench
QUARTER_OUT    := $(abspath $(QUARTER_BUILD))
FLOW_HOME      ?= /opt/orfs/flow
QUARTER_CELLS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
QUARTER_CASE   := $(QUARTER_ROOT)/tests/cases/window_end_group.patch
QUARTER_CONFIG := $(QUARTER_ROOT)/designs/roi_quarter.json
QUARTER_COMMA  := ,

# partition files in their order, then the memory model, the cells and the bench
QUARTER_RTL   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(QUARTER_ROOT)/designs/roi_quarter.json)
QUARTER_BENCH := $(QUARTER_ROOT)/sim/fakeram_256x128.sv $(QUARTER_CELLS) $(QUARTER_ROOT)/tb/roi_quarter_ports_tb.sv

# the runs that sign-off makes, one per line, spaces as commas
QUARTER_RUNS := $(shell python3 -c 'import json, sys; \
                  bench = json.load(open(sys.argv[1]))["bench"]; \
                  runs = bench["plusargs"] if bench["top"] == "roi_quarter_ports_tb" else []; \
                  print(" ".join(r.replace(" ", ",") for r in runs))' $(QUARTER_CONFIG))

# The kit's cell model carries specify blocks that Verilator warns about,
# so those warnings are switched off.
QUARTER_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
                           --timescale 1ns/1ps --top-module roi_quarter_ports_tb -j 4

# Builds the bench on the RTL in folder $(1) into $(2).
define quarter_build
	@test -f "$(QUARTER_CELLS)" || { echo "FAIL quarter_bench: cell model $(QUARTER_CELLS) not found"; exit 1; }
	@test -n "$(QUARTER_RUNS)" || { echo "FAIL quarter_bench: no runs in $(QUARTER_CONFIG)"; exit 1; }
	@rm -rf $(2)/obj
	@mkdir -p $(2)
	@verilator $(QUARTER_VERILATOR_FLAGS) --Mdir $(2)/obj -o bench \
	  $(addprefix $(1)/,$(notdir $(QUARTER_RTL))) $(QUARTER_BENCH) > $(2)/build.log 2>&1 \
	  || { tail -n 40 $(2)/build.log; echo "FAIL quarter_bench: bench not built"; exit 1; }
endef

# Runs $(2) of the bench in $(1), into $(1)/$(2).log and $(1)/$(2).status.
define quarter_run
	@cd $(QUARTER_ROOT) && timeout 60 $(1)/obj/bench $(subst $(QUARTER_COMMA), ,$(2)) +period_ns=1 > $(1)/$(2).log 2>&1; \
	  echo $$? > $(1)/$(2).status

endef

.PHONY: bench-quarter bench-quarter-fails

# the sign-off runs on the design as it stands
bench-quarter:
	$(call quarter_build,$(QUARTER_ROOT)/rtl,$(QUARTER_OUT)/good)
	$(foreach run,$(QUARTER_RUNS),$(call quarter_run,$(QUARTER_OUT)/good,$(run)))
	@for run in $(QUARTER_RUNS); do \
	  grep -E "^INFO|^BENCH" $(QUARTER_OUT)/good/$$run.log; \
	  test "$$(cat $(QUARTER_OUT)/good/$$run.status)" = 0 && grep -q "^BENCH PASS$$" $(QUARTER_OUT)/good/$$run.log \
	    && ! grep -q "^BENCH FAIL" $(QUARTER_OUT)/good/$$run.log \
	    || { tail -n 20 $(QUARTER_OUT)/good/$$run.log; echo "FAIL quarter_bench: run $$run did not pass"; exit 1; }; \
	done

# The last-beat compare of a window range takes the whole 16-beat group of
# win_last, so a row also writes the beats after its window up to the end
# of that group. The top-level bench cannot see these writes, and every
# keep run must fail on a beat that a later row should have left alone.
bench-quarter-fails:
	@rm -rf $(QUARTER_OUT)/bad
	@mkdir -p $(QUARTER_OUT)/bad
	@cp -r $(QUARTER_ROOT)/rtl $(QUARTER_OUT)/bad/rtl
	@patch -s -d $(QUARTER_OUT)/bad -p1 < $(QUARTER_CASE)
	$(call quarter_build,$(QUARTER_OUT)/bad/rtl,$(QUARTER_OUT)/bad)
	@test -n "$(filter +test=keep%,$(QUARTER_RUNS))" || { echo "FAIL quarter_bench: no keep run to try"; exit 1; }
	$(foreach run,$(filter +test=keep%,$(QUARTER_RUNS)),$(call quarter_run,$(QUARTER_OUT)/bad,$(run)))
	@for run in $(filter +test=keep%,$(QUARTER_RUNS)); do \
	  grep -q "^BENCH FAIL" $(QUARTER_OUT)/bad/$$run.log \
	    || { tail -n 20 $(QUARTER_OUT)/bad/$$run.log; echo "FAIL quarter_bench: run $$run missed the bad writer"; exit 1; }; \
	  grep -q "^ERROR cycle [0-9]*: extractor [01]: expected mask" $(QUARTER_OUT)/bad/$$run.log \
	    || { tail -n 20 $(QUARTER_OUT)/bad/$$run.log; echo "FAIL quarter_bench: run $$run failed, but not on a beat"; exit 1; }; \
	  grep -m 2 "^ERROR" $(QUARTER_OUT)/bad/$$run.log; \
	done
	@echo "bench-quarter-fails: the window that runs to the end of its group was found"
