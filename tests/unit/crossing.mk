# ==========================================================================
# crossing.mk : counter crossing bench and its one-step clear
# ==========================================================================

CROSSING_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CROSSING_BUILD  ?= $(CROSSING_ROOT)/build/unit_crossing
CROSSING_SEED   ?= 1
CROSSING_RESETS ?= 1000
CROSSING_CASE   := $(CROSSING_ROOT)/tests/cases/crossing_clear_one_step.patch

# bench and synchroniser model ahead of the module for their timescale
CROSSING_BENCH := $(CROSSING_ROOT)/tests/unit/table_crossing_tb.sv $(CROSSING_ROOT)/tests/unit/sync_2ff_paths.sv
CROSSING_PASS  := '^table_crossing_tb: [0-9]* passed, 0 failed$$'

# The synchroniser model replaces rtl/sync_2ff.sv in this bench only. It
# is run on Verilator, which takes about 5 s where Icarus takes over a
# minute for the same resets.
CROSSING_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                            --top-module table_crossing_tb -j 4

# Builds the bench on table_crossing.sv in folder $(1) and runs it in $(2).
define crossing_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@verilator $(CROSSING_VERILATOR_FLAGS) --Mdir $(2)/obj -o bench $(CROSSING_BENCH) $(1)/table_crossing.sv \
	  > $(2)/build.log 2>&1 || { tail -n 40 $(2)/build.log; echo "FAIL crossing: bench not built"; exit 1; }
	@timeout 120 $(2)/obj/bench +seed=$(CROSSING_SEED) +resets=$(CROSSING_RESETS) > $(2)/run.log 2>&1; \
	  echo $$? > $(2)/status
endef

.PHONY: unit-crossing unit-crossing-fails

unit-crossing:
	$(call crossing_run,$(CROSSING_ROOT)/rtl,$(CROSSING_BUILD)/good)
	@grep -E "^(FAIL|seed|checks|table_crossing_tb:)" $(CROSSING_BUILD)/good/run.log
	@test "$$(cat $(CROSSING_BUILD)/good/status)" = 0 && grep -q $(CROSSING_PASS) $(CROSSING_BUILD)/good/run.log \
	  || { echo "FAIL crossing: the run did not pass"; exit 1; }

# The earlier crossing cleared its Gray register with the core reset in one
# step and had no flag, so the pclk copy could take a word part old and
# part new. The bench must find such a read as a value never held.
unit-crossing-fails:
	@rm -rf $(CROSSING_BUILD)/bad
	@mkdir -p $(CROSSING_BUILD)/bad
	@cp -r $(CROSSING_ROOT)/rtl $(CROSSING_BUILD)/bad/rtl
	@patch -s -d $(CROSSING_BUILD)/bad -p1 < $(CROSSING_CASE)
	$(call crossing_run,$(CROSSING_BUILD)/bad/rtl,$(CROSSING_BUILD)/bad/run)
	@grep -E "^(seed|checks|table_crossing_tb:)" $(CROSSING_BUILD)/bad/run/run.log
	@test "$$(cat $(CROSSING_BUILD)/bad/run/status)" != 0 && grep -q "^FAIL held " $(CROSSING_BUILD)/bad/run/run.log \
	  || { tail -n 20 $(CROSSING_BUILD)/bad/run/run.log; echo "FAIL crossing: the one-step clear was not caught"; exit 1; }
	@grep -m 3 "^FAIL held " $(CROSSING_BUILD)/bad/run/run.log
	@echo "unit-crossing-fails: the one-step clear gave reads of values never held"
