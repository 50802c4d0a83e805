# ==========================================================================
# own.mk : four-state reset and scan shift simulations
# ==========================================================================

OWN_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OWN_BUILD      ?= $(OWN_ROOT)/build/own
FLOW_HOME      ?= /opt/orfs/flow
OWN_CELL_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

OWN_TESTS    := $(OWN_ROOT)/tests/own
OWN_CASES    := $(OWN_ROOT)/tests/cases
OWN_SIMULATE := tclsh $(OWN_TESTS)/simulate.tcl
OWN_OPENROAD := openroad -exit -no_init -no_splash -threads 4

# built levels, read as they stand
OWN_QUARTER := $(OWN_ROOT)/build/roi_quarter
OWN_TOP     := $(OWN_ROOT)/build/dongola_roi

.PHONY: own own-fails own-xcheck own-xcheck-rtl own-xcheck-netlist own-xcheck-fails \
	own-scan own-scan-quarter own-scan-top own-scan-fails

own: own-xcheck own-scan

own-fails: own-xcheck-fails own-scan-fails

# ==========================================================================
# cell models
# ==========================================================================

# The kit gives RVT models only. The LVT cells of the netlists have the same
# function, so their models are the RVT files with the cell names renamed.
OWN_KIT_MODELS := $(addprefix $(OWN_CELL_MODEL)/, asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
OWN_LVT_MODELS := $(foreach model,$(notdir $(OWN_KIT_MODELS)),$(OWN_BUILD)/cells/$(subst _RVT_,_LVT_,$(model)))
OWN_ICG_MODEL  := $(OWN_CELL_MODEL)/asap7sc7p5t_SEQ_RVT_TT_220101.v
OWN_CELLS       = $(OWN_KIT_MODELS) $(OWN_LVT_MODELS)

$(OWN_BUILD)/cells/%.v:
	@mkdir -p $(dir $@)
	@kit=$(OWN_CELL_MODEL)/$(subst _LVT_,_RVT_,$*).v; \
	  test -f $$kit || { echo "cell model $$kit not found"; exit 1; }; \
	  sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1L/' $$kit > $@

# ==========================================================================
# four-state reset simulation
# ==========================================================================

OWN_RTL := $(addprefix $(OWN_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(OWN_ROOT)/designs/dongola_roi.json))
OWN_FAKERAM := $(OWN_ROOT)/sim/fakeram_256x128.sv
OWN_XCHECK  := $(OWN_TESTS)/xcheck_tb.sv

own-xcheck: own-xcheck-rtl own-xcheck-netlist

# The testbench comes first, so that its timescale covers the sources.
own-xcheck-rtl:
	@test -n "$(OWN_RTL)" || { echo "FAIL xcheck_rtl: no RTL files in designs/dongola_roi.json"; exit 1; }
	@$(OWN_SIMULATE) xcheck_rtl xcheck_tb $(OWN_BUILD)/xcheck 600 \
		$(OWN_XCHECK) $(OWN_RTL) $(OWN_FAKERAM) $(OWN_ICG_MODEL)

# The top's netlist with the quarter's, synthesized or final.
OWN_XCHECK_STAGE ?= synth

own-xcheck-netlist: $(OWN_LVT_MODELS)
	@for netlist in $(OWN_TOP)/$(OWN_XCHECK_STAGE).v $(OWN_QUARTER)/$(OWN_XCHECK_STAGE).v; do \
	  test -f $$netlist || { echo "FAIL xcheck_netlist: netlist $$netlist not built"; exit 1; }; \
	done
	@$(OWN_SIMULATE) xcheck_netlist xcheck_tb $(OWN_BUILD)/xcheck 3600 \
		$(OWN_XCHECK) $(OWN_TOP)/$(OWN_XCHECK_STAGE).v $(OWN_QUARTER)/$(OWN_XCHECK_STAGE).v $(OWN_FAKERAM) $(OWN_CELLS)

# The output register of the packetizer loses the reset of out_last, which
# the check must report as unknown once the core reset has ended.
OWN_XCHECK_BAD := $(OWN_BUILD)/xcheck_bad

own-xcheck-fails:
	@rm -rf $(OWN_XCHECK_BAD)
	@mkdir -p $(OWN_XCHECK_BAD)
	@cp -r $(OWN_ROOT)/rtl $(OWN_XCHECK_BAD)/rtl
	@patch -s -d $(OWN_XCHECK_BAD) -p1 < $(OWN_CASES)/xcheck_out_last_reset.patch
	@! $(OWN_SIMULATE) xcheck_bad xcheck_tb $(OWN_XCHECK_BAD) 600 \
		$(OWN_XCHECK) $(subst $(OWN_ROOT)/rtl/,$(OWN_XCHECK_BAD)/rtl/,$(OWN_RTL)) $(OWN_FAKERAM) $(OWN_ICG_MODEL) \
		> $(OWN_XCHECK_BAD)/result.log 2>&1
	@grep -q "out_last unknown after reset" $(OWN_XCHECK_BAD)/xcheck_bad.run.log
	@grep -m 3 "out_last unknown" $(OWN_XCHECK_BAD)/xcheck_bad.run.log
	@echo "own-xcheck-fails: the missing reset of out_last was found"

# ==========================================================================
# scan shift simulation
# ==========================================================================

# The stitched netlist of a level is written from this stage of its flow.
OWN_SCAN_STAGE ?= detail_place

OWN_SCAN_TB    := $(OWN_TESTS)/scan_shift_tb.sv
OWN_SCAN_TRACE := $(OWN_TESTS)/scan_trace.tcl
OWN_SCAN_CELLS  = $(OWN_CELLS) $(OWN_CELL_MODEL)/empty.v $(OWN_BUILD)/cells/empty.v

OWN_SCAN_QUARTER := $(OWN_BUILD)/scan_roi_quarter
OWN_SCAN_TOP     := $(OWN_BUILD)/scan_dongola_roi

# Netlist and chain map of a level: level, output, database, stitch report,
# hardened blocks with their stage files.
define own_trace
	@mkdir -p $(2)
	@SCAN_LEVEL=$(1) SCAN_OUT=$(2) SCAN_DB=$(3) SCAN_REPORT=$(4) SCAN_BLOCKS="$(5)" \
	  $(OWN_OPENROAD) $(OWN_SCAN_TRACE) > $(2)/trace.log 2>&1 \
	  || { tail -n 20 $(2)/trace.log; echo "FAIL $(notdir $(2)): chain trace failed"; exit 1; }
	@grep "^chain" $(2)/trace.log
endef

own-scan: own-scan-quarter own-scan-top

# chains of the quarter alone
own-scan-quarter: $(OWN_LVT_MODELS) $(OWN_BUILD)/cells/empty.v
	@test -f $(OWN_QUARTER)/$(OWN_SCAN_STAGE).odb \
	  || { echo "FAIL scan_roi_quarter: quarter netlist not stitched ($(OWN_QUARTER)/$(OWN_SCAN_STAGE).odb)"; exit 1; }
	$(call own_trace,roi_quarter,$(OWN_SCAN_QUARTER),$(OWN_QUARTER)/$(OWN_SCAN_STAGE).odb,$(OWN_QUARTER)/reports/scan_chains.txt,)
	@$(OWN_SIMULATE) scan_roi_quarter scan_shift_tb $(OWN_SCAN_QUARTER) 1800 -I $(OWN_SCAN_QUARTER) \
		$(OWN_SCAN_TB) $(OWN_SCAN_QUARTER)/roi_quarter.v $(OWN_FAKERAM) $(OWN_SCAN_CELLS)

# The assembled top, with the quarter's stitched netlist and chain map.
own-scan-top: $(OWN_LVT_MODELS) $(OWN_BUILD)/cells/empty.v
	@test -f $(OWN_TOP)/$(OWN_SCAN_STAGE).odb \
	  || { echo "FAIL scan_dongola_roi: top netlist not stitched ($(OWN_TOP)/$(OWN_SCAN_STAGE).odb)"; exit 1; }
	$(call own_trace,roi_quarter,$(OWN_SCAN_QUARTER),$(OWN_QUARTER)/$(OWN_SCAN_STAGE).odb,$(OWN_QUARTER)/reports/scan_chains.txt,)
	$(call own_trace,dongola_roi,$(OWN_SCAN_TOP),$(OWN_TOP)/$(OWN_SCAN_STAGE).odb,$(OWN_TOP)/reports/scan_chains.txt,\
		roi_quarter $(OWN_SCAN_QUARTER)/roi_quarter_stages.txt)
	@$(OWN_SIMULATE) scan_dongola_roi scan_shift_tb $(OWN_SCAN_TOP) 10800 -I $(OWN_SCAN_TOP) \
		$(OWN_SCAN_TB) $(OWN_SCAN_TOP)/dongola_roi.v $(OWN_SCAN_QUARTER)/roi_quarter.v $(OWN_FAKERAM) $(OWN_SCAN_CELLS)

# A quarter whose 100th flop of chain 2 has its scan enable tied low. Its
# chains trace as before, and the simulation must report chain 2.
OWN_SCAN_BAD      := $(OWN_BUILD)/scan_bad
OWN_SCAN_BAD_BASE ?= $(OWN_QUARTER)/$(OWN_SCAN_STAGE).odb

own-scan-fails: $(OWN_LVT_MODELS) $(OWN_BUILD)/cells/empty.v
	@test -f $(OWN_SCAN_BAD_BASE) || { echo "FAIL scan_bad: $(OWN_SCAN_BAD_BASE) not built"; exit 1; }
	@rm -rf $(OWN_SCAN_BAD)
	@mkdir -p $(OWN_SCAN_BAD)
	@SCAN_BAD_BASE=$(OWN_SCAN_BAD_BASE) SCAN_BAD_DB=$(OWN_SCAN_BAD)/roi_quarter.odb \
	  $(OWN_OPENROAD) $(OWN_CASES)/scan_se_tied.tcl > $(OWN_SCAN_BAD)/case.log 2>&1 \
	  || { tail -n 20 $(OWN_SCAN_BAD)/case.log; echo "FAIL scan_bad: the bad case was not built"; exit 1; }
	$(call own_trace,roi_quarter,$(OWN_SCAN_BAD),$(OWN_SCAN_BAD)/roi_quarter.odb,$(OWN_QUARTER)/reports/scan_chains.txt,)
	@! $(OWN_SIMULATE) scan_bad scan_shift_tb $(OWN_SCAN_BAD) 1800 -I $(OWN_SCAN_BAD) \
		$(OWN_SCAN_TB) $(OWN_SCAN_BAD)/roi_quarter.v $(OWN_FAKERAM) $(OWN_SCAN_CELLS) > $(OWN_SCAN_BAD)/result.log 2>&1
	@grep -q "^ERROR .* shift: chain 2 " $(OWN_SCAN_BAD)/scan_bad.run.log
	@grep "scan enable" $(OWN_SCAN_BAD)/case.log
	@grep -m 3 "shift: chain 2 " $(OWN_SCAN_BAD)/scan_bad.run.log
	@echo "own-scan-fails: the tied scan enable was found"
