# ==========================================================================
# case3.mk : late row 0 bench run and its bad writer
# ==========================================================================

ROW_ZERO_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ROW_ZERO_BUILD  ?= $(ROW_ZERO_ROOT)/build/row_zero
ROW_ZERO_OUT    := $(abspath $(ROW_ZERO_BUILD))
FLOW_HOME       ?= /opt/orfs/flow
ROW_ZERO_CELLS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ROW_ZERO_CASE   := $(ROW_ZERO_ROOT)/tests/cases/row_zero_next_frame_mask.patch

# design files in their order, then the memory model, the cells and the bench
ROW_ZERO_RTL   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    $(ROW_ZERO_ROOT)/designs/dongola_roi.json)
ROW_ZERO_BENCH := $(ROW_ZERO_ROOT)/sim/fakeram_256x128.sv $(ROW_ZERO_CELLS) \
                  $(ROW_ZERO_ROOT)/model/roi_model.sv $(ROW_ZERO_ROOT)/tb/dongola_roi_tb.sv

# The kit's cell model carries specify blocks that Verilator warns about,
# so those warnings are switched off. The C++ is built without
# optimisation, which takes under a minute against about seven at -O1,
# and the run then takes about 5 s.
ROW_ZERO_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
                            --timescale 1ns/1ps --top-module dongola_roi_tb -j 4 \
                            -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"

# Builds the bench on the RTL in folder $(1) and runs +test=row_zero in $(2).
define row_zero_run
	@test -f "$(ROW_ZERO_CELLS)" || { echo "FAIL row_zero: cell model $(ROW_ZERO_CELLS) not found"; exit 1; }
	@rm -rf $(2)/obj
	@mkdir -p $(2)
	@verilator $(ROW_ZERO_VERILATOR_FLAGS) --Mdir $(2)/obj -o bench \
	  $(addprefix $(1)/,$(notdir $(ROW_ZERO_RTL))) $(ROW_ZERO_BENCH) > $(2)/build.log 2>&1 \
	  || { tail -n 40 $(2)/build.log; echo "FAIL row_zero: bench not built"; exit 1; }
	@cd $(ROW_ZERO_ROOT) && timeout 300 $(2)/obj/bench +test=row_zero +period_ns=1 > $(2)/run.log 2>&1; \
	  echo $$? > $(2)/status
endef

.PHONY: bench-row-zero bench-row-zero-fails

# the run on the design as it stands
bench-row-zero:
	$(call row_zero_run,$(ROW_ZERO_ROOT)/rtl,$(ROW_ZERO_OUT)/good)
	@grep -E "^INFO row_zero|^BENCH" $(ROW_ZERO_OUT)/good/run.log
	@test "$$(cat $(ROW_ZERO_OUT)/good/status)" = 0 && grep -q "^BENCH PASS$$" $(ROW_ZERO_OUT)/good/run.log \
	  && ! grep -q "^BENCH FAIL" $(ROW_ZERO_OUT)/good/run.log \
	  || { tail -n 20 $(ROW_ZERO_OUT)/good/run.log; echo "FAIL row_zero: the run did not pass"; exit 1; }

# The writer keeps copying the row 0 mask into the next-row mask from the
# frame start until a row start or a next-row update, so a late row 0 is
# written with the mask that a commit built for the next frame in between.
# The twelve runs without this case pass on it, and this one must fail on
# a pixel of row 0.
bench-row-zero-fails:
	@rm -rf $(ROW_ZERO_OUT)/bad
	@mkdir -p $(ROW_ZERO_OUT)/bad
	@cp -r $(ROW_ZERO_ROOT)/rtl $(ROW_ZERO_OUT)/bad/rtl
	@patch -s -d $(ROW_ZERO_OUT)/bad -p1 < $(ROW_ZERO_CASE)
	$(call row_zero_run,$(ROW_ZERO_OUT)/bad/rtl,$(ROW_ZERO_OUT)/bad)
	@grep -q "^BENCH FAIL" $(ROW_ZERO_OUT)/bad/run.log \
	  || { tail -n 20 $(ROW_ZERO_OUT)/bad/run.log; echo "FAIL row_zero: the bad writer was not caught"; exit 1; }
	@grep -q "^ERROR .* row 0 roi .*data beat" $(ROW_ZERO_OUT)/bad/run.log \
	  || { tail -n 20 $(ROW_ZERO_OUT)/bad/run.log; echo "FAIL row_zero: no pixel error on row 0"; exit 1; }
	@grep -m 3 "^ERROR" $(ROW_ZERO_OUT)/bad/run.log
	@echo "bench-row-zero-fails: the late row 0 written with the next frame's mask was found"
