# ==========================================================================
# scheduler.mk : unit testbench of the ROI scheduler
# ==========================================================================

SCHED_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCHED_BUILD     ?= $(SCHED_ROOT)/build/unit_scheduler
FLOW_HOME       ?= /opt/orfs/flow
ASAP7_SEQ_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# testbench ahead of the modules for its timescale
SCHED_TB  := $(SCHED_ROOT)/tests/unit/roi_scheduler_tb.sv
SCHED_RTL ?= $(addprefix $(SCHED_ROOT)/rtl/, \
               roi_pkg.sv clock_gate.sv sync_2ff.sv apb_regs.sv table_crossing.sv \
               table_copies.sv roi_sorter.sv window_builder.sv commit_control.sv \
               row_framing.sv bank_tracker.sv task_source.sv roi_scheduler.sv)
SCHED_SRC  = $(firstword $(SCHED_RTL)) $(SCHED_TB) $(wordlist 2,$(words $(SCHED_RTL)),$(SCHED_RTL)) $(ASAP7_SEQ_MODEL)
SCHED_PASS := '^roi_scheduler_tb: [0-9]* passed, 0 failed$$'

# The kit's cell models carry specify blocks and UDPs that Verilator warns
# about, so those warnings are switched off.
SCHED_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
                         --timescale 1ns/1ps --top-module roi_scheduler_tb -j 4

.PHONY: unit-scheduler unit-scheduler-verilator unit-scheduler-icarus

unit-scheduler: unit-scheduler-verilator unit-scheduler-icarus

unit-scheduler-verilator:
	@test -f "$(ASAP7_SEQ_MODEL)" || { echo "unit-scheduler: cell model $(ASAP7_SEQ_MODEL) not found"; exit 1; }
	@rm -rf $(SCHED_BUILD)/verilator
	@mkdir -p $(SCHED_BUILD)/verilator
	verilator $(SCHED_VERILATOR_FLAGS) --Mdir $(SCHED_BUILD)/verilator $(SCHED_SRC) > $(SCHED_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 40 $(SCHED_BUILD)/verilator/build.log; exit 1; }
	timeout 900 $(SCHED_BUILD)/verilator/Vroi_scheduler_tb > $(SCHED_BUILD)/verilator/run.log 2>&1; \
	  status=$$?; tail -n 30 $(SCHED_BUILD)/verilator/run.log; \
	  test $$status -eq 0 && grep -q $(SCHED_PASS) $(SCHED_BUILD)/verilator/run.log

unit-scheduler-icarus:
	@test -f "$(ASAP7_SEQ_MODEL)" || { echo "unit-scheduler: cell model $(ASAP7_SEQ_MODEL) not found"; exit 1; }
	@rm -rf $(SCHED_BUILD)/icarus
	@mkdir -p $(SCHED_BUILD)/icarus
	iverilog -g2012 -s roi_scheduler_tb -o $(SCHED_BUILD)/icarus/roi_scheduler_tb.vvp $(SCHED_SRC) \
	  > $(SCHED_BUILD)/icarus/build.log 2>&1 || { cat $(SCHED_BUILD)/icarus/build.log; exit 1; }
	timeout 1800 vvp -n $(SCHED_BUILD)/icarus/roi_scheduler_tb.vvp > $(SCHED_BUILD)/icarus/run.log 2>&1; \
	  status=$$?; tail -n 30 $(SCHED_BUILD)/icarus/run.log; \
	  test $$status -eq 0 && grep -q $(SCHED_PASS) $(SCHED_BUILD)/icarus/run.log
