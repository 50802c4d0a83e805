# ==========================================================================
# reports.mk : flat timing, clock, area and slew reports
# ==========================================================================

REPORT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Final outputs of each level. Another folder with final.odb, final.v and
# final.spef can stand in for a level.
REPORT_QUARTER_DIR ?= $(REPORT_ROOT)/build/roi_quarter
REPORT_TOP_DIR     ?= $(REPORT_ROOT)/build/dongola_roi
REPORT_OUT         ?= $(REPORT_TOP_DIR)/reports
REPORT_LIB_DIR     ?= $(REPORT_ROOT)/build/lib
REPORT_BAD         ?= $(REPORT_ROOT)/build/reports_dev/bad

# A session that hangs is stopped after an hour and fails.
REPORT_TIMEOUT  ?= 3600
REPORT_SCRIPTS  := $(REPORT_ROOT)/flow/reports
REPORT_CASES    := $(REPORT_ROOT)/tests/cases
REPORT_STA      := timeout $(REPORT_TIMEOUT) sta -no_init -no_splash -exit
REPORT_OPENROAD := timeout $(REPORT_TIMEOUT) openroad -exit -no_init -no_splash -threads 4

# SLVT libraries are read too, so that a netlist with SLVT cells links and
# the area report can judge their share.
REPORT_VT       ?= LVT RVT SLVT
REPORT_MACRO    := fakeram_256x128
REPORT_QUARTERS := u_quarter0 u_quarter1 u_quarter2 u_quarter3

# limits of the block specification, in ps and percent, the planned
# latency to a quarter's clock pin at SS, and the spread allowed between
# the quarters' clock pins at SS
REPORT_INSERTION  := 600
REPORT_SKEW       := 100
REPORT_HOLD       := 10
REPORT_SLVT       := 35
REPORT_PIN_BUDGET := 230
REPORT_PIN_SPREAD := 15

.PHONY: reports reports-fails report-flat report-clocks report-area report-slew \
	report-flat-fails report-clocks-fails report-area-fails report-slew-fails

reports: report-flat report-clocks report-area report-slew

reports-fails: report-flat-fails report-clocks-fails report-area-fails report-slew-fails

# ==========================================================================
# flat sessions
# ==========================================================================

# Inputs of a flat session: both netlists, the top's parasitics, and the
# quarter's for each of its copies. Settings placed after these win.
report_flat_env = TOP_DESIGN=dongola_roi QUARTER_DESIGN=roi_quarter QUARTER_INSTANCES="$(REPORT_QUARTERS)" \
	TOP_NETLIST=$(REPORT_TOP_DIR)/final.v TOP_SPEF=$(REPORT_TOP_DIR)/final.spef \
	QUARTER_NETLIST=$(REPORT_QUARTER_DIR)/final.v QUARTER_SPEF=$(REPORT_QUARTER_DIR)/final.spef \
	LIB_DIR=$(REPORT_LIB_DIR) VT_FLAVOURS="$(REPORT_VT)" \
	MACRO_LIB=$(REPORT_LIB_DIR)/$(REPORT_MACRO).lib MACRO_CELLS=$(REPORT_MACRO) \
	CLOCK=clk QUARTER_CLOCK_PIN=clk INSERTION_LIMIT=$(REPORT_INSERTION) SKEW_LIMIT=$(REPORT_SKEW) \
	PIN_BUDGET=$(REPORT_PIN_BUDGET) PIN_SPREAD=$(REPORT_PIN_SPREAD)

# One session: script, mode, corner, report, then settings of a bad case.
report_session = $(report_flat_env) MODE=$(2) CORNER=$(3) SDC=$(REPORT_ROOT)/flow/constraints/dongola_roi_$(2).sdc \
	REPORT=$(4) $(5) $(REPORT_STA) $(REPORT_SCRIPTS)/$(1).tcl

# The sessions of one report run side by side, one thread each: script and
# mode/corner pairs. Each writes SCRIPT_MODE_CORNER.txt and .log, and
# SCRIPT.txt joins them. A session that stopped shows the end of its log.
define report_sessions
	@mkdir -p $(REPORT_OUT)
	@pids=""; \
	for pair in $(2); do \
	  mode=$${pair%/*}; \
	  corner=$${pair#*/}; \
	  section=$(REPORT_OUT)/$(1)_$${mode}_$${corner}; \
	  rm -f $$section.txt; \
	  $(call report_session,$(1),$$mode,$$corner,$$section.txt) > $$section.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	for pair in $(2); do \
	  section=$(REPORT_OUT)/$(1)_$${pair%/*}_$${pair#*/}; \
	  if grep -q "^RESULT" $$section.txt 2>/dev/null; then \
	    cat $$section.txt; \
	  else \
	    echo "RESULT $(1) $${pair%/*} $${pair#*/}: FAIL, stopped before its end"; \
	    tail -n 3 $$section.log; \
	  fi; \
	  echo; \
	done > $(REPORT_OUT)/$(1).txt; \
	cat $(REPORT_OUT)/$(1).txt; \
	exit $$status
endef

# setup and hold in both modes at both corners, against zero slack
report-flat:
	$(call report_sessions,flat_timing,func/slow func/fast shift/slow shift/fast)

# latency and skew of clk from its port to every flop and macro
report-clocks:
	$(call report_sessions,clock_tree,func/slow func/fast)

# slew at every pin of the clock trees against its limit, at each corner
# and in each mode
report-slew:
	$(call report_sessions,clock_slew,func/slow func/typical func/fast shift/slow shift/typical shift/fast)

# ==========================================================================
# area
# ==========================================================================

# utilization, channels, hold buffers and SLVT share of each level
report-area:
	@status=0; \
	for level in $(REPORT_QUARTER_DIR) $(REPORT_TOP_DIR); do \
	  mkdir -p $$level/reports; \
	  rm -f $$level/reports/area.txt; \
	  DESIGN_DB=$$level/final.odb REPORT=$$level/reports/area.txt HOLD_LIMIT=$(REPORT_HOLD) SLVT_LIMIT=$(REPORT_SLVT) \
	    $(REPORT_OPENROAD) $(REPORT_SCRIPTS)/area.tcl > $$level/reports/area.log 2>&1 || status=1; \
	  if grep -q "^RESULT" $$level/reports/area.txt 2>/dev/null; then \
	    cat $$level/reports/area.txt; \
	  else \
	    echo "RESULT area $$level: FAIL, stopped before its end"; \
	    tail -n 3 $$level/reports/area.log; \
	  fi; \
	  echo; \
	done; \
	exit $$status

# ==========================================================================
# bad inputs
# ==========================================================================

# A missing SPEF stops the flat session, a quarter SPEF without one data
# net leaves a loaded driver in each copy unannotated, and a clock gate
# whose arcs are disabled leaves its registers untimed, which stops the
# session.
report-flat-fails:
	@mkdir -p $(REPORT_BAD)
	@! $(call report_session,flat_timing,func,slow,$(REPORT_BAD)/flat_missing.txt,QUARTER_SPEF=$(REPORT_BAD)/absent.spef) \
		> $(REPORT_BAD)/flat_missing.log 2>&1
	@grep "input QUARTER_SPEF is missing" $(REPORT_BAD)/flat_missing.log
	@python3 $(REPORT_CASES)/reports_spef_defect.py cut $(REPORT_QUARTER_DIR)/final.spef $(REPORT_BAD)/cut.spef
	@! $(call report_session,flat_timing,func,slow,$(REPORT_BAD)/flat_cut.txt,QUARTER_SPEF=$(REPORT_BAD)/cut.spef) \
		> $(REPORT_BAD)/flat_cut.log 2>&1
	@grep -E "^parasitics +[1-9][0-9]* loaded drivers unannotated.* FAIL$$" $(REPORT_BAD)/flat_cut.txt
	@grep "^RESULT" $(REPORT_BAD)/flat_cut.txt
	@cp $(REPORT_ROOT)/flow/constraints/dongola_roi_shift.sdc $(REPORT_BAD)/shift_gate_off.sdc
	@echo 'set_disable_timing [get_cells {u_apb/g_entry[0].u_cols_gate.u_icg}]' >> $(REPORT_BAD)/shift_gate_off.sdc
	@! $(call report_session,flat_timing,shift,fast,$(REPORT_BAD)/flat_gate_off.txt,SDC=$(REPORT_BAD)/shift_gate_off.sdc) \
		> $(REPORT_BAD)/flat_gate_off.log 2>&1
	@grep -E "[1-9][0-9]* unconstrained endpoints in mode shift" $(REPORT_BAD)/flat_gate_off.log | cut -c1-80
	@echo "report-flat-fails: the missing SPEF, the cut net and the registers of a disabled clock gate were found"

# One clock leaf net of the quarter with 400 times its resistance and 10
# times its capacitance: its flops become the latest sinks.
$(REPORT_BAD)/detour.spef: $(REPORT_QUARTER_DIR)/final.spef $(REPORT_CASES)/reports_spef_defect.py
	@mkdir -p $(REPORT_BAD)
	@python3 $(REPORT_CASES)/reports_spef_defect.py detour $< $@ > $(REPORT_BAD)/detour.txt
	@head -n 2 $(REPORT_BAD)/detour.txt
	@sed -n 's/^detoured sink //p' $(REPORT_BAD)/detour.txt > $(REPORT_BAD)/detour_sinks.txt

# The top's wire into the last quarter's clock pin with 100 times its
# resistance: that pin comes late, and the pins' spread fails.
$(REPORT_BAD)/pin_detour.spef: $(REPORT_TOP_DIR)/final.spef $(REPORT_CASES)/reports_spef_defect.py
	@mkdir -p $(REPORT_BAD)
	@python3 $(REPORT_CASES)/reports_spef_defect.py detour $< $@ --load u_quarter3:clk --resistance 100 --capacitance 1

report-clocks-fails: $(REPORT_BAD)/detour.spef $(REPORT_BAD)/pin_detour.spef
	@! $(call report_session,clock_tree,func,slow,$(REPORT_BAD)/clock_tree.txt,QUARTER_SPEF=$<) \
		> $(REPORT_BAD)/clock_tree.log 2>&1
	@grep "^latest sink" $(REPORT_BAD)/clock_tree.txt | grep -F -f $(REPORT_BAD)/detour_sinks.txt
	@grep -E "^all sinks .* FAIL$$" $(REPORT_BAD)/clock_tree.txt
	@! $(call report_session,clock_tree,func,slow,$(REPORT_BAD)/clock_pins.txt,TOP_SPEF=$(REPORT_BAD)/pin_detour.spef) \
		> $(REPORT_BAD)/clock_pins.log 2>&1
	@grep -E "^clock pin spread .* FAIL$$" $(REPORT_BAD)/clock_pins.txt
	@echo "report-clocks-fails: the detoured leaf broke latency and skew, and the detoured pin wire the pins' spread"

# The detoured leaf breaks the slew limit, and a macro view without its
# default max transition leaves the macro clock pins with no limit.
report-slew-fails: $(REPORT_BAD)/detour.spef
	@! $(call report_session,clock_slew,func,slow,$(REPORT_BAD)/clock_slew.txt,QUARTER_SPEF=$<) \
		> $(REPORT_BAD)/clock_slew.log 2>&1
	@grep -E "^u_quarter0 .* FAIL$$" $(REPORT_BAD)/clock_slew.txt | grep -F -f $(REPORT_BAD)/detour_sinks.txt
	@sed '/default_max_transition/d' $(REPORT_LIB_DIR)/$(REPORT_MACRO).lib > $(REPORT_BAD)/$(REPORT_MACRO).lib
	@! $(call report_session,clock_slew,func,slow,$(REPORT_BAD)/clock_slew_limit.txt,MACRO_LIB=$(REPORT_BAD)/$(REPORT_MACRO).lib) \
		> $(REPORT_BAD)/clock_slew_limit.log 2>&1
	@grep -E "^without limit +[1-9][0-9]* +FAIL$$" $(REPORT_BAD)/clock_slew_limit.txt
	@grep -m 1 "no limit: .*/clk$$" $(REPORT_BAD)/clock_slew_limit.txt
	@echo "report-slew-fails: the detoured leaf and the pins without a limit were found"

# The top with hold buffers on 12% of its cell area and two cells in five
# swapped to SLVT.
report-area-fails:
	@mkdir -p $(REPORT_BAD)
	@AREA_BAD_BASE=$(REPORT_TOP_DIR)/final.odb AREA_BAD_DB=$(REPORT_BAD)/area_bad.odb \
		$(REPORT_OPENROAD) $(REPORT_CASES)/reports_area_bad.tcl > $(REPORT_BAD)/area_case.log 2>&1 \
		|| { tail -n 5 $(REPORT_BAD)/area_case.log; exit 1; }
	@grep "^bad case" $(REPORT_BAD)/area_case.log
	@! DESIGN_DB=$(REPORT_BAD)/area_bad.odb REPORT=$(REPORT_BAD)/area.txt HOLD_LIMIT=$(REPORT_HOLD) SLVT_LIMIT=$(REPORT_SLVT) \
		$(REPORT_OPENROAD) $(REPORT_SCRIPTS)/area.tcl > $(REPORT_BAD)/area.log 2>&1
	@grep -E "^hold buffers .* FAIL$$" $(REPORT_BAD)/area.txt
	@grep -E "^SLVT cells .* FAIL$$" $(REPORT_BAD)/area.txt
	@echo "report-area-fails: the hold buffers and the SLVT cells were found"
