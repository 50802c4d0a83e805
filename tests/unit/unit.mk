# ==========================================================================
# unit.mk : unit testbench targets
# ==========================================================================

UNIT_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT_BUILD      ?= $(UNIT_ROOT)/build/unit_quarter
ASAP7_SEQ_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# quarter sources, the testbench ahead of the modules for its timescale
UNIT_QUARTER_PKG := $(UNIT_ROOT)/rtl/roi_pkg.sv
UNIT_QUARTER_TB  := $(UNIT_ROOT)/tests/unit/roi_quarter_tb.sv
UNIT_QUARTER_RTL ?= $(UNIT_ROOT)/rtl/clock_gate.sv \
                    $(UNIT_ROOT)/rtl/sram_256x128.sv \
                    $(UNIT_ROOT)/rtl/row_writer.sv \
                    $(UNIT_ROOT)/rtl/bank_array.sv \
                    $(UNIT_ROOT)/rtl/roi_extractor.sv \
                    $(UNIT_ROOT)/rtl/roi_quarter.sv
UNIT_QUARTER_SIM := $(UNIT_ROOT)/sim/fakeram_256x128.sv
UNIT_QUARTER_SRC  = $(UNIT_QUARTER_PKG) $(UNIT_QUARTER_TB) $(UNIT_QUARTER_RTL) $(UNIT_QUARTER_SIM) $(ASAP7_SEQ_MODEL)

# The kit's cell models carry specify blocks and UDPs that Verilator warns
# about, so those warnings are switched off.
UNIT_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
                        --timescale 1ns/1ps --top-module roi_quarter_tb -j 4

.PHONY: unit-quarter unit-quarter-icarus

unit-quarter:
	@test -f "$(ASAP7_SEQ_MODEL)" || { echo "unit-quarter: cell model $(ASAP7_SEQ_MODEL) not found"; exit 1; }
	@rm -rf $(UNIT_BUILD)/verilator
	@mkdir -p $(UNIT_BUILD)/verilator
	verilator $(UNIT_VERILATOR_FLAGS) --Mdir $(UNIT_BUILD)/verilator $(UNIT_QUARTER_SRC) > $(UNIT_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 40 $(UNIT_BUILD)/verilator/build.log; exit 1; }
	timeout 600 $(UNIT_BUILD)/verilator/Vroi_quarter_tb > $(UNIT_BUILD)/verilator/run.log 2>&1; \
	  status=$$?; cat $(UNIT_BUILD)/verilator/run.log; \
	  test $$status -eq 0 && grep -q '^roi_quarter_tb: [0-9]* passed, 0 failed$$' $(UNIT_BUILD)/verilator/run.log

unit-quarter-icarus:
	@test -f "$(ASAP7_SEQ_MODEL)" || { echo "unit-quarter-icarus: cell model $(ASAP7_SEQ_MODEL) not found"; exit 1; }
	@mkdir -p $(UNIT_BUILD)/icarus
	iverilog -g2012 -s roi_quarter_tb -o $(UNIT_BUILD)/icarus/roi_quarter_tb.vvp $(UNIT_QUARTER_SRC) \
	  > $(UNIT_BUILD)/icarus/build.log 2>&1 || { cat $(UNIT_BUILD)/icarus/build.log; exit 1; }
	timeout 600 vvp -n $(UNIT_BUILD)/icarus/roi_quarter_tb.vvp > $(UNIT_BUILD)/icarus/run.log 2>&1; \
	  status=$$?; cat $(UNIT_BUILD)/icarus/run.log; \
	  test $$status -eq 0 && grep -q '^roi_quarter_tb: [0-9]* passed, 0 failed$$' $(UNIT_BUILD)/icarus/run.log
