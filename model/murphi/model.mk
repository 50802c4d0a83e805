# ==========================================================================
# model.mk : Murphi protocol models checked with rumur
# ==========================================================================

MODEL_TOP     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODEL_SOURCE  := $(MODEL_TOP)/model/murphi
MODEL_CASES   := $(MODEL_TOP)/tests/cases/murphi
MODEL_BUILD   ?= $(MODEL_TOP)/build/model
MODEL_NAMES   := banks issue_pipeline
MODEL_FAULTS  := $(sort $(basename $(notdir $(wildcard $(MODEL_CASES)/*.patch))))
MODEL_THREADS := 4
MODEL_LIMIT   := 300

# Shell function verify MODEL DIR: generates, compiles and runs the verifier,
# and leaves its exit status in DIR/status (124 when the time limit cuts it).
model_verify = verify() { \
  mkdir -p $$2 && \
  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$2/verifier.c $$1 && \
  cc -O2 -mcx16 -o $$2/verifier $$2/verifier.c -lpthread && \
  { timeout $(MODEL_LIMIT) $$2/verifier > $$2/run.log 2>&1; echo $$? > $$2/status; }; }

# first line of the verifier's error message
model_error = awk '/error trace for the error/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }'

.PHONY: model model-faults model-tools

model-tools:
	@for tool in rumur cc patch timeout; do \
	  command -v $$tool > /dev/null || { echo "model: $$tool not found"; exit 1; }; \
	done

# every model must finish inside the limit without an error
model: model-tools
	@$(model_verify); \
	failed=0; \
	for name in $(MODEL_NAMES); do \
	  dir=$(MODEL_BUILD)/$$name; \
	  verify $(MODEL_SOURCE)/$$name.m $$dir || { echo "$$name: FAIL, verifier not built"; failed=1; continue; }; \
	  status=$$(cat $$dir/status); \
	  summary=$$(grep 'states, ' $$dir/run.log | tr -s ' \t' ' '); \
	  if [ "$$status" = 0 ] && grep -q 'No error found' $$dir/run.log; then \
	    echo "$$name: pass,$$summary"; \
	  elif [ "$$status" = 124 ]; then \
	    echo "$$name: FAIL, no result within $(MODEL_LIMIT) s"; failed=1; \
	  else \
	    echo "$$name: FAIL, $$($(model_error) $$dir/run.log) (see $$dir/run.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# every bad variant must fail with its expected error
model-faults: model-tools
	@$(model_verify); \
	failed=0; \
	for name in $(MODEL_FAULTS); do \
	  case=$(MODEL_CASES)/$$name.patch; \
	  dir=$(MODEL_BUILD)/faults/$$name; \
	  model=$$(sed -n 's|^+++ b/model/murphi/||p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$dir; \
	  mkdir -p $$dir/model/murphi; \
	  cp $(MODEL_SOURCE)/*.m $$dir/model/murphi/; \
	  patch --quiet -p1 -d $$dir < $$case || { echo "$$name: FAIL, patch does not apply"; failed=1; continue; }; \
	  verify $$dir/model/murphi/$$model $$dir || { echo "$$name: FAIL, verifier not built"; failed=1; continue; }; \
	  status=$$(cat $$dir/status); \
	  found=$$($(model_error) $$dir/run.log); \
	  if [ "$$status" != 0 ] && [ "$$status" != 124 ] && [ "$$found" = "$$expect" ]; then \
	    echo "$$name: fails as expected, $$found"; \
	  else \
	    echo "$$name: FAIL, status $$status, found '$$found', expected '$$expect'"; failed=1; \
	  fi; \
	done; \
	exit $$failed
