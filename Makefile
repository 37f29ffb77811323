# Pattie-HZE: checks, flows and models
#   make check      what CI runs on every landing
#   make model      Murphi models of the bank pipeline and lane arbitration (outside CI)

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := build
THREADS ?= 6
LANE_FIFO_DEPTH ?= 8
export TMPDIR ?= /tmp

SIGNOFF = signoff run -j 8
QUADRANT_PLACED := $(BUILD_DIR)/flow/hze_quadrant/placed.odb
TOP_SYNTH := $(BUILD_DIR)/hze_top/synth/hze_top.v

.PHONY: check model model-test function function-quadrant function-top \
  quadrant-place quadrant-report quadrant-check top-synth early early-quadrant early-top \
  floorplan-check clean

# Every step runs even when one before it failed, so that a landing shows all
# of its misses; the testbench and the flow run side by side.
CHECK_STEPS := model-test function-quadrant function-top quadrant-place early-quadrant early-top floorplan-check

check:
	@mkdir -p $(BUILD_DIR)/check
	@$(MAKE) --no-print-directory model-test > $(BUILD_DIR)/check/model-test.log 2>&1; echo $$? > $(BUILD_DIR)/check/model-test.rc
	@( $(MAKE) --no-print-directory function-quadrant > $(BUILD_DIR)/check/function-quadrant.log 2>&1; echo $$? > $(BUILD_DIR)/check/function-quadrant.rc; \
	   $(MAKE) --no-print-directory function-top > $(BUILD_DIR)/check/function-top.log 2>&1; echo $$? > $(BUILD_DIR)/check/function-top.rc ) & \
	 $(MAKE) --no-print-directory quadrant-place > $(BUILD_DIR)/check/quadrant-place.log 2>&1; echo $$? > $(BUILD_DIR)/check/quadrant-place.rc; \
	 wait
	@$(MAKE) --no-print-directory early-quadrant > $(BUILD_DIR)/check/early-quadrant.log 2>&1; echo $$? > $(BUILD_DIR)/check/early-quadrant.rc
	@$(MAKE) --no-print-directory early-top > $(BUILD_DIR)/check/early-top.log 2>&1; echo $$? > $(BUILD_DIR)/check/early-top.rc
	@$(MAKE) --no-print-directory floorplan-check > $(BUILD_DIR)/check/floorplan-check.log 2>&1; echo $$? > $(BUILD_DIR)/check/floorplan-check.rc
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "==== $$step"; tail -n 25 $(BUILD_DIR)/check/$$step.log; \
	  if [ "$$(cat $(BUILD_DIR)/check/$$step.rc)" = 0 ]; then passed=$$((passed + 1)); echo "$$step: PASS"; \
	  else failed=$$((failed + 1)); echo "$$step: FAIL"; fi; \
	done; \
	echo "check: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# reference model
model-test:
	python3 -m unittest discover -s model -v

model:
	$(MAKE) -C model/murphi model

# testbench on the RTL, and mutants on the top
function: function-quadrant function-top

function-quadrant:
	$(SIGNOFF) signoff/hze_quadrant.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/hze_quadrant.function

function-top:
	$(SIGNOFF) signoff/hze_top.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/hze_top.function

# quadrant flow through global placement
quadrant-place quadrant-report quadrant-check:
	$(MAKE) -C flow $@ NUM_CORES=$(THREADS) LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH)

# top synthesis with the quadrants as black boxes
top-synth: $(TOP_SYNTH)

$(TOP_SYNTH): designs/hze_top.json flow/hze_top/synth.tcl $(wildcard rtl/*.sv)
	mkdir -p $(dir $@)
	TOP_SYNTH_OUT=$(PROJECT_DIR)/$@ yosys -q -l $(dir $@)/synth.log -c flow/hze_top/synth.tcl

# constraints and taps before routing, both levels
early: early-quadrant early-top

early-quadrant: quadrant-place
	$(SIGNOFF) signoff/hze_quadrant.toml --early $(QUADRANT_PLACED) --out $(BUILD_DIR)/signoff/hze_quadrant.early

early-top: top-synth
	$(SIGNOFF) signoff/hze_top.toml --early $(TOP_SYNTH) --out $(BUILD_DIR)/signoff/hze_top.early

# floorplan and scan targets of the placed quadrant, and the checker on a bad input
floorplan-check: quadrant-check
	python3 -m unittest discover -s tests -p 'test_*.py' -v

clean:
	rm -rf $(BUILD_DIR)/*
