# ==========================================================================
# issue.mk : segment issue unit bench and top smoke test
# ==========================================================================

ISSUE_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ISSUE_BUILD     ?= $(ISSUE_ROOT)/build/issue_rtl
FLOW_HOME       ?= /opt/orfs/flow
ASAP7_SEQ_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# segment issue sources, the testbench after the package for its timescale
ISSUE_TB   := $(ISSUE_ROOT)/tests/unit/segment_issue_tb.sv
ISSUE_RTL  ?= $(addprefix $(ISSUE_ROOT)/rtl/, roi_pkg.sv clock_gate.sv haul_pipe.sv stream_sequencer.sv segment_issue.sv)
ISSUE_SRC   = $(firstword $(ISSUE_RTL)) $(ISSUE_TB) $(wordlist 2,$(words $(ISSUE_RTL)),$(ISSUE_RTL)) $(ASAP7_SEQ_MODEL)
ISSUE_PASS := '^PASS segment_issue_tb$$'

# top sources, taken from the design description
TOP_TB   := $(ISSUE_ROOT)/tests/unit/top_smoke_tb.sv
TOP_RTL  ?= $(addprefix $(ISSUE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              $(ISSUE_ROOT)/designs/dongola_roi.json))
TOP_SIM  := $(ISSUE_ROOT)/sim/fakeram_256x128.sv
TOP_SRC   = $(firstword $(TOP_RTL)) $(TOP_TB) $(wordlist 2,$(words $(TOP_RTL)),$(TOP_RTL)) $(TOP_SIM) $(ASAP7_SEQ_MODEL)
TOP_PASS := '^PASS top_smoke_tb$$'

# The kit's cell models carry specify blocks and UDPs that Verilator warns
# about, so those warnings are switched off.
ISSUE_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
                         --timescale 1ns/1ps -j 4

.PHONY: unit-issue unit-issue-verilator unit-issue-icarus unit-top unit-top-verilator unit-top-icarus

unit-issue: unit-issue-verilator unit-issue-icarus

unit-top: unit-top-verilator unit-top-icarus

# ==========================================================================
# segment issue
# ==========================================================================

unit-issue-verilator:
	@rm -rf $(ISSUE_BUILD)/issue_verilator
	@mkdir -p $(ISSUE_BUILD)/issue_verilator
	verilator $(ISSUE_VERILATOR_FLAGS) --top-module segment_issue_tb --Mdir $(ISSUE_BUILD)/issue_verilator $(ISSUE_SRC) \
	  > $(ISSUE_BUILD)/issue_verilator/build.log 2>&1 || { tail -n 40 $(ISSUE_BUILD)/issue_verilator/build.log; exit 1; }
	timeout 600 $(ISSUE_BUILD)/issue_verilator/Vsegment_issue_tb > $(ISSUE_BUILD)/issue_verilator/run.log 2>&1; \
	  status=$$?; tail -n 30 $(ISSUE_BUILD)/issue_verilator/run.log; \
	  test $$status -eq 0 && grep -q $(ISSUE_PASS) $(ISSUE_BUILD)/issue_verilator/run.log

unit-issue-icarus:
	@rm -rf $(ISSUE_BUILD)/issue_icarus
	@mkdir -p $(ISSUE_BUILD)/issue_icarus
	iverilog -g2012 -gsupported-assertions -s segment_issue_tb -o $(ISSUE_BUILD)/issue_icarus/segment_issue_tb.vvp $(ISSUE_SRC) \
	  > $(ISSUE_BUILD)/issue_icarus/build.log 2>&1 || { cat $(ISSUE_BUILD)/issue_icarus/build.log; exit 1; }
	timeout 1800 vvp -n $(ISSUE_BUILD)/issue_icarus/segment_issue_tb.vvp > $(ISSUE_BUILD)/issue_icarus/run.log 2>&1; \
	  status=$$?; tail -n 30 $(ISSUE_BUILD)/issue_icarus/run.log; \
	  test $$status -eq 0 && grep -q $(ISSUE_PASS) $(ISSUE_BUILD)/issue_icarus/run.log

# ==========================================================================
# top smoke test
# ==========================================================================

unit-top-verilator:
	@test -n "$(TOP_RTL)" || { echo "unit-top: no RTL files from designs/dongola_roi.json"; exit 1; }
	@test -f "$(ASAP7_SEQ_MODEL)" || { echo "unit-top: cell model $(ASAP7_SEQ_MODEL) not found"; exit 1; }
	@rm -rf $(ISSUE_BUILD)/top_verilator
	@mkdir -p $(ISSUE_BUILD)/top_verilator
	verilator $(ISSUE_VERILATOR_FLAGS) --top-module top_smoke_tb --Mdir $(ISSUE_BUILD)/top_verilator $(TOP_SRC) \
	  > $(ISSUE_BUILD)/top_verilator/build.log 2>&1 || { tail -n 40 $(ISSUE_BUILD)/top_verilator/build.log; exit 1; }
	timeout 600 $(ISSUE_BUILD)/top_verilator/Vtop_smoke_tb > $(ISSUE_BUILD)/top_verilator/run.log 2>&1; \
	  status=$$?; tail -n 30 $(ISSUE_BUILD)/top_verilator/run.log; \
	  test $$status -eq 0 && grep -q $(TOP_PASS) $(ISSUE_BUILD)/top_verilator/run.log

unit-top-icarus:
	@test -n "$(TOP_RTL)" || { echo "unit-top: no RTL files from designs/dongola_roi.json"; exit 1; }
	@test -f "$(ASAP7_SEQ_MODEL)" || { echo "unit-top: cell model $(ASAP7_SEQ_MODEL) not found"; exit 1; }
	@rm -rf $(ISSUE_BUILD)/top_icarus
	@mkdir -p $(ISSUE_BUILD)/top_icarus
	iverilog -g2012 -gsupported-assertions -s top_smoke_tb -o $(ISSUE_BUILD)/top_icarus/top_smoke_tb.vvp $(TOP_SRC) \
	  > $(ISSUE_BUILD)/top_icarus/build.log 2>&1 || { cat $(ISSUE_BUILD)/top_icarus/build.log; exit 1; }
	timeout 1800 vvp -n $(ISSUE_BUILD)/top_icarus/top_smoke_tb.vvp > $(ISSUE_BUILD)/top_icarus/run.log 2>&1; \
	  status=$$?; tail -n 30 $(ISSUE_BUILD)/top_icarus/run.log; \
	  test $$status -eq 0 && grep -q $(TOP_PASS) $(ISSUE_BUILD)/top_icarus/run.log
