# Pattie-HZE: checks, flows and models
#   make check      what CI runs on every landing
#   make model      Murphi models of the bank pipeline and lane arbitration (outside CI)

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := build
THREADS ?= 6
LANE_FIFO_DEPTH ?= 16
export TMPDIR ?= /tmp

SIGNOFF = signoff run -j 8
QUADRANT_PLACED := $(BUILD_DIR)/flow/hze_quadrant/placed.odb
TOP_SYNTH := $(BUILD_DIR)/hze_top/synth/hze_top.v

.PHONY: check model model-test function function-quadrant function-top \
  quadrant-place quadrant-cts quadrant-route quadrant-final quadrant-parasitics quadrant-eco1 \
  quadrant-eco1-parasitics quadrant-eco2 quadrant-eco2-parasitics quadrant-eco \
  quadrant-signoff quadrant-eco-parasitics quadrant-views \
  quadrant-report quadrant-pictures quadrant-check top-synth early early-quadrant early-top \
  floorplan-check script-tests four-state scan-flush-quadrant flat-timing crossing-skew idle-power latchup-top \
  antenna-quadrant antenna-top top-final top-parasitics top-eco top-report top-signoff scan-flush-top signoff handoff clean

# Every step runs even when one before it failed, so that a landing shows all
# of its misses; the testbench and the flow run side by side.
CHECK_STEPS := model-test script-tests four-state function-quadrant function-top quadrant-place early-quadrant early-top floorplan-check

check:
	@mkdir -p $(BUILD_DIR)/check
	@$(MAKE) --no-print-directory model-test > $(BUILD_DIR)/check/model-test.log 2>&1; echo $$? > $(BUILD_DIR)/check/model-test.rc
	@$(MAKE) --no-print-directory four-state > $(BUILD_DIR)/check/four-state.log 2>&1; echo $$? > $(BUILD_DIR)/check/four-state.rc
	@( $(MAKE) --no-print-directory function-quadrant > $(BUILD_DIR)/check/function-quadrant.log 2>&1; echo $$? > $(BUILD_DIR)/check/function-quadrant.rc; \
	   $(MAKE) --no-print-directory function-top > $(BUILD_DIR)/check/function-top.log 2>&1; echo $$? > $(BUILD_DIR)/check/function-top.rc ) & \
	 $(MAKE) --no-print-directory quadrant-place > $(BUILD_DIR)/check/quadrant-place.log 2>&1; echo $$? > $(BUILD_DIR)/check/quadrant-place.rc; \
	 wait
	@$(MAKE) --no-print-directory early-quadrant > $(BUILD_DIR)/check/early-quadrant.log 2>&1; echo $$? > $(BUILD_DIR)/check/early-quadrant.rc
	@$(MAKE) --no-print-directory early-top > $(BUILD_DIR)/check/early-top.log 2>&1; echo $$? > $(BUILD_DIR)/check/early-top.rc
	@$(MAKE) --no-print-directory floorplan-check > $(BUILD_DIR)/check/floorplan-check.log 2>&1; echo $$? > $(BUILD_DIR)/check/floorplan-check.rc
	@$(MAKE) --no-print-directory script-tests > $(BUILD_DIR)/check/script-tests.log 2>&1; echo $$? > $(BUILD_DIR)/check/script-tests.rc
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
	$(SIGNOFF) signoff/hze_quadrant.toml --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff/hze_quadrant.function

function-top:
	$(SIGNOFF) signoff/hze_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff/hze_top.function

# quadrant flow, stage by stage
quadrant-place quadrant-cts quadrant-route quadrant-final quadrant-report quadrant-pictures quadrant-check:
	$(MAKE) -C flow $@ NUM_CORES=$(THREADS) LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH)

# The timing ECO repairs the routed quadrant against the parasitics that
# sign-off extracts from it.
# The extraction reruns only when the final database or the configuration
# changes.
QUADRANT_LAYOUTS := $(BUILD_DIR)/flow/results/ihp-sg13g2/hze_quadrant
# $(call layout_key,DATABASE,DESIGN) keys an extraction on the database and
# the level's sign-off configuration
layout_key = $(shell cat $(1) signoff/$(2).toml signoff/$(2).limits.toml | sha256sum | cut -c1-16)
# $(call level_parasitics,DESIGN,VARIANT,FOLDER,KEY) extracts sign-off's
# parasitics of a level's database of VARIANT ahead of an ECO round, unless
# FOLDER has them for KEY
define level_parasitics
	@if [ "$$(cat $(3).key 2>/dev/null)" = "$(4)" ] && \
	  ls $(3)/parasitics/*.spef > /dev/null 2>&1; then \
	  echo "$(1) $(2) parasitics: up to date"; \
	else \
	  rm -f $(3).key && \
	  signoff run signoff/$(1).toml -D variant=$(2) -j $(THREADS) --only parasitics \
	    --out $(3) && \
	  echo "$(4)" > $(3).key; \
	fi
endef

# three ECO rounds, each against the parasitics of the database before it
quadrant-parasitics: quadrant-final
	$(call level_parasitics,hze_quadrant,base,$(BUILD_DIR)/signoff/hze_quadrant.base,$(call layout_key,$(QUADRANT_LAYOUTS)/base/6_final.odb,hze_quadrant))

quadrant-eco1: quadrant-parasitics
	$(MAKE) -C flow $@ NUM_CORES=$(THREADS) LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH)

quadrant-eco1-parasitics: quadrant-eco1
	$(call level_parasitics,hze_quadrant,eco1,$(BUILD_DIR)/signoff/hze_quadrant.eco1,$(call layout_key,$(QUADRANT_LAYOUTS)/eco1/6_final.odb,hze_quadrant))

quadrant-eco2: quadrant-eco1-parasitics
	$(MAKE) -C flow $@ NUM_CORES=$(THREADS) LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH)

quadrant-eco2-parasitics: quadrant-eco2
	$(call level_parasitics,hze_quadrant,eco2,$(BUILD_DIR)/signoff/hze_quadrant.eco2,$(call layout_key,$(QUADRANT_LAYOUTS)/eco2/6_final.odb,hze_quadrant))

quadrant-eco: quadrant-eco2-parasitics
	$(MAKE) -C flow $@ NUM_CORES=$(THREADS) LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH)

# whole sign-off of the quadrant, which the top's levels check reads
QUADRANT_SIGNOFF := $(BUILD_DIR)/signoff/hze_quadrant
# SIGNOFF_RECORD=--record has each level's whole run write its figures to
# runs/signoff.csv, after a change that moved them
SIGNOFF_RECORD ?=
RUN_QUADRANT_SIGNOFF = signoff run signoff/hze_quadrant.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(QUADRANT_SIGNOFF)
quadrant-signoff: quadrant-eco
	$(RUN_QUADRANT_SIGNOFF)

# Timing views from sign-off's parasitics of the ECO'd layout, each corner in
# a session of its own
QUADRANT_VIEWS := $(BUILD_DIR)/views/hze_quadrant
QUADRANT_FINAL := $(BUILD_DIR)/flow/results/ihp-sg13g2/hze_quadrant/eco/6_final.odb
QUADRANT_ECO_PARASITICS := $(BUILD_DIR)/signoff/hze_quadrant.eco_parasitics
RUN_ECO_PARASITICS = signoff run signoff/hze_quadrant.toml -j 2 --only parasitics --out $(QUADRANT_ECO_PARASITICS)
# Liberty of each view corner. The SRAM has no -40 C model, so the fast
# corner takes its -55 C one.
VIEW_SCRIPT := $(PROJECT_DIR)/flow/lib/views.tcl
VIEW_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
VIEW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
VIEW_KITS = case $$corner in \
	    slow) kit=slow_1p08V_125C; sram=slow_1p08V_125C;; \
	    typ) kit=typ_1p20V_25C; sram=typ_1p20V_25C;; \
	    fast) kit=fast_1p32V_m40C; sram=fast_1p32V_m55C;; \
	  esac
RUN_VIEWS = mkdir -p $(QUADRANT_VIEWS) && \
	for corner in slow fast typ; do \
	  $(VIEW_KITS); \
	  VIEW_NAME=hze_quadrant VIEW_CORNER=$$corner VIEW_DIR=$(QUADRANT_VIEWS) VIEW_ODB=$(QUADRANT_FINAL) \
	  VIEW_LIBERTY="$(VIEW_CELLS)_$$kit.lib $(VIEW_SRAM)_$$sram.lib" \
	  VIEW_SPEF=$$(ls $(QUADRANT_ECO_PARASITICS)/parasitics/*$$corner*.spef | head -1) \
	  VIEW_SDC=$(PROJECT_DIR)/flow/hze_quadrant/flow.sdc FUNC_SDC_FILE=$(PROJECT_DIR)/constraints/hze_quadrant.func.sdc \
	  openroad -no_splash -exit $(VIEW_SCRIPT) > $(QUADRANT_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
quadrant-eco-parasitics:
	$(RUN_ECO_PARASITICS)

quadrant-views:
	$(RUN_VIEWS)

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

# floorplan and scan targets of the placed quadrant
floorplan-check: quadrant-check

# the project's own checks, each on its bad inputs; the scan flush test
# reads the placed quadrant
script-tests: quadrant-place
	python3 -m unittest discover -s tests -p 'test_*.py' -v

# no output unknown after reset, in Icarus
four-state:
	python3 scripts/four_state.py

# top flow on the quadrant's views, to GDS
TOP_FINAL_NETLIST := $(BUILD_DIR)/flow_top/results/ihp-sg13g2/hze_top/eco/6_final.v
# The top is laid out on the routed quadrant's views (make quadrant-views),
# the ones that its sign-off compares against. flow/top.mk alone writes
# its own from the quadrant's clock-tree database, for an early start.
TOP_FLOW = $(MAKE) -C flow -f top.mk TOP_CORES=$(THREADS) QUADRANT_VIEWS=$(abspath $(QUADRANT_VIEWS))
top-final top-report:
	$(TOP_FLOW) $@

# The top's timing ECO, as the quadrant's, against sign-off's parasitics of
# its final database
top-parasitics: top-final
	$(call level_parasitics,hze_top,base,$(BUILD_DIR)/signoff/hze_top.base,$(call layout_key,$(BUILD_DIR)/flow_top/results/ihp-sg13g2/hze_top/base/6_final.odb,hze_top))

top-eco: top-parasitics
	$(TOP_FLOW) $@

top-signoff:
	signoff run signoff/hze_top.toml -j $(THREADS) --out $(TOP_SIGNOFF)

scan-flush-top:
	python3 scripts/scan_flush.py hze_top $(TOP_FINAL_NETLIST) $(QUADRANT_NETLIST) --build $(BUILD_DIR)/scan/flush_top

# Every level from the checkout to GDS, the sign-off command on each, and the
# project's own reports. The quadrant flow runs alone on FLOW_THREADS; then
# its whole sign-off run goes side by side with its views and the top flow,
# and the reports that read the top's sign-off run go last. Each step keeps
# its log and exit status in SIGNOFF_STEPS_DIR and ends without error, so
# that a step that fails stops none after it. The target then ends non-zero
# when a step failed, could not run, or missed outside signoff/pending.
FLOW_THREADS ?= 12
SIGNOFF_STEPS_DIR := $(BUILD_DIR)/signoff/steps
SIGNOFF_RESULTS := $(SIGNOFF_STEPS_DIR)/results.tsv
signoff:
	$(MAKE) quadrant-eco THREADS=$(FLOW_THREADS)
	rm -rf $(SIGNOFF_STEPS_DIR)
	-$(MAKE) -k -j 4 signoff-steps
	-python3 scripts/signoff_results.py --steps $(SIGNOFF_STEPS_DIR) --pending signoff/pending --out $(SIGNOFF_RESULTS) \
	  --step quadrant-signoff=$(QUADRANT_SIGNOFF) --step views --step top-final --step top-signoff=$(TOP_SIGNOFF) \
	  --step four-state --step scan-flush-quadrant --step scan-flush-top --step 'flat-timing:flat_timing=^shift slow hold slack$$' \
	  --step 'crossing-skew:insertion_delay=^func slow clk_tdc skew$$' \
	  --step idle-power --step latchup-top --step antenna-quadrant --step antenna-top; \
	  echo $$? > $(SIGNOFF_STEPS_DIR)/results.rc
	$(MAKE) handoff
	@exit $$(cat $(SIGNOFF_STEPS_DIR)/results.rc)

# $(call signoff_step,NAME,COMMAND) runs COMMAND with its log and exit status
# kept under NAME
signoff_step = mkdir -p $(SIGNOFF_STEPS_DIR) && \
  { ( $(2) ); echo $$? > $(SIGNOFF_STEPS_DIR)/$(1).rc; } 2>&1 | tee $(SIGNOFF_STEPS_DIR)/$(1).log

SIGNOFF_STEPS := so-quadrant-signoff so-views so-top-final so-top-signoff so-four-state \
  so-scan-flush-quadrant so-scan-flush-top so-flat-timing so-crossing-skew so-idle-power so-latchup-top \
  so-antenna-quadrant so-antenna-top
.PHONY: signoff-steps $(SIGNOFF_STEPS)
signoff-steps: $(SIGNOFF_STEPS)
so-quadrant-signoff:
	$(call signoff_step,quadrant-signoff,$(RUN_QUADRANT_SIGNOFF))
so-views:
	$(call signoff_step,views,$(RUN_ECO_PARASITICS) && $(RUN_VIEWS))
so-top-final: so-views
	$(call signoff_step,top-final,$(MAKE) top-eco)
so-top-signoff: so-top-final so-quadrant-signoff
	$(call signoff_step,top-signoff,signoff run signoff/hze_top.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(TOP_SIGNOFF))
so-four-state:
	$(call signoff_step,four-state,python3 scripts/four_state.py)
so-scan-flush-quadrant:
	$(call signoff_step,scan-flush-quadrant,python3 scripts/scan_flush.py hze_quadrant $(QUADRANT_NETLIST) --build $(BUILD_DIR)/scan/flush_quadrant)
so-scan-flush-top: so-top-final
	$(call signoff_step,scan-flush-top,python3 scripts/scan_flush.py hze_top $(TOP_FINAL_NETLIST) $(QUADRANT_NETLIST) --build $(BUILD_DIR)/scan/flush_top)
so-flat-timing: so-top-signoff
	$(call signoff_step,flat-timing,$(FLAT) --modes func shift --check timing --out $(BUILD_DIR)/flat/timing)
so-crossing-skew: so-top-signoff
	$(call signoff_step,crossing-skew,$(FLAT) --modes func --check clocks --out $(BUILD_DIR)/flat/clocks)
so-idle-power: so-top-signoff
	$(call signoff_step,idle-power,$(IDLE_POWER))
so-latchup-top: so-top-final
	$(call signoff_step,latchup-top,$(LATCHUP_TOP))
so-antenna-quadrant:
	$(call signoff_step,antenna-quadrant,$(ANTENNA_QUADRANT))
so-antenna-top: so-top-final
	$(call signoff_step,antenna-top,$(ANTENNA_TOP))

# flat timing across both levels and the crossing-skew report, from the
# final netlists and parasitics that each level's sign-off run writes
TOP_SIGNOFF := $(BUILD_DIR)/signoff/hze_top
FLAT := python3 scripts/flat_sta.py --design hze_top --threads $(THREADS) \
  --netlist $(TOP_SIGNOFF)/layout/final.v --netlist $(QUADRANT_SIGNOFF)/layout/final.v \
  --spef '$(TOP_SIGNOFF)/parasitics/{kit_corner}.spef' \
  --spef 'u_quad*=$(QUADRANT_SIGNOFF)/parasitics/{kit_corner}.spef' \
  --sdc 'constraints/hze_top.{mode}.sdc'
flat-timing:
	$(FLAT) --modes func shift --check timing --out $(BUILD_DIR)/flat/timing

crossing-skew:
	$(FLAT) --modes func --check clocks --out $(BUILD_DIR)/flat/clocks

# standard-cell power idle against full load, and the share of gated flops
IDLE_POWER = python3 scripts/idle_power.py $(TOP_SIGNOFF)/layout/final.v $(QUADRANT_SIGNOFF)/layout/final.v \
	  --spef $(TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  $(foreach q,0 1 2 3,--spef u_quad$(q)=$(QUADRANT_SIGNOFF)/parasitics/typ_1p20V_25C.spef) \
	  --out $(BUILD_DIR)/power
idle-power:
	$(IDLE_POWER)

# scan shift through every chain of the routed quadrant
QUADRANT_NETLIST := $(BUILD_DIR)/flow/results/ihp-sg13g2/hze_quadrant/eco/6_final.v
scan-flush-quadrant: quadrant-eco
	python3 scripts/scan_flush.py hze_quadrant $(QUADRANT_NETLIST) --build $(BUILD_DIR)/scan/flush_quadrant

# The kit's LU.c and LU.c1 on the top's own cells, in place of the part of
# the extra DRC rules that does not finish on the whole die (signoff/pending)
TOP_FINAL_GDS := $(BUILD_DIR)/flow_top/results/ihp-sg13g2/hze_top/eco/6_final.gds
LATCHUP_TOP = python3 scripts/latchup_top.py $(TOP_FINAL_GDS) --out $(BUILD_DIR)/latchup/hze_top
latchup-top:
	$(LATCHUP_TOP)

# Antenna ratios of each level's final GDS, a driver or diode counted only
# from the metal that joins it, the blocks' own metal and gates included
QUADRANT_FINAL_GDS := $(BUILD_DIR)/flow/results/ihp-sg13g2/hze_quadrant/eco/6_final.gds
ANTENNA_QUADRANT = python3 scripts/antenna_gds.py $(QUADRANT_FINAL_GDS) --top hze_quadrant --threads 4 \
	  --out $(BUILD_DIR)/antenna/hze_quadrant
ANTENNA_TOP = python3 scripts/antenna_gds.py $(TOP_FINAL_GDS) --top hze_top --threads 4 --out $(BUILD_DIR)/antenna/hze_top
antenna-quadrant:
	$(ANTENNA_QUADRANT)

antenna-top:
	$(ANTENNA_TOP)

# hand-off views of both levels
include handoff.mk

clean:
	rm -rf $(BUILD_DIR)/*
