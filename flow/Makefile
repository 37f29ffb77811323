# Quadrant flow on ORFS, from RTL to GDS and timing views

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 6
FLOW_CPUS ?=
LANE_FIFO_DEPTH ?= 16

QUADRANT_DIR := $(PROJECT_DIR)/flow/hze_quadrant
QUADRANT_CONFIG := $(QUADRANT_DIR)/config.mk
QUADRANT_RESULTS := $(BUILD_DIR)/results/ihp-sg13g2/hze_quadrant/base
QUADRANT_OUT := $(BUILD_DIR)/hze_quadrant
include $(QUADRANT_DIR)/rtl.mk

PIN := $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))
# The stock flow's goals of one stage run in order, so its make never joins
# the job server of a parallel make above it.
ORFS = $(PIN) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(QUADRANT_CONFIG) \
  WORK_HOME=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH)

# A stage's key hashes the contents of its inputs and its settings, and takes
# in the key of the stage before. A build folder that comes back with other
# dates is then rebuilt only where something changed.
key = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)
# The views, ECO and hand-off SDC scripts read the finished layout and are no input of the
# stages before it.
# The diodes at the banks' pins come in at global routing.
LIBRARY := $(filter-out %/views.tcl %/eco.tcl %/handoff_sdc.tcl %/balance.tcl %/diodes.tcl,$(wildcard $(PROJECT_DIR)/flow/lib/*.tcl))
SYNTH_KEY := $(call key,$(QUADRANT_RTL) $(QUADRANT_DIR)/rtl.mk $(QUADRANT_CONFIG) \
  $(PROJECT_DIR)/constraints/hze_quadrant.func.sdc,depth $(LANE_FIFO_DEPTH) $(FLOW_HOME))
FLOORPLAN_KEY := $(call key,$(LIBRARY) $(addprefix $(QUADRANT_DIR)/, \
  floorplan.tcl tracks.tcl setup.tcl pdn.tcl pdn_check.tcl),$(SYNTH_KEY))
PLACE_KEY := $(call key,$(LIBRARY) $(addprefix $(QUADRANT_DIR)/, \
  pins.tcl scan_stitch.tcl place_check.tcl),$(FLOORPLAN_KEY))
# QUADRANT_CLOCK_BALANCE=1 builds the tree of trial q-cts-5 (runs/clock-4.rst)
# in place of the signed-off one: long leaves split without a stage, every
# buffer under a clock gate beside it, and delay cells ahead of the early
# leaves. It is off by default, and the default keys are those of release 1.0.
QUADRANT_CLOCK_BALANCE ?= 0
ifeq ($(QUADRANT_CLOCK_BALANCE),1)
CTS_KEY := $(call key,$(addprefix $(QUADRANT_DIR)/, \
  layout.mk clock_pre.tcl clock_post_balanced.tcl clock_balance.tcl) $(PROJECT_DIR)/flow/lib/balance.tcl,$(PLACE_KEY) balance)
CTS_HOOK := POST_CTS_TCL=$(QUADRANT_DIR)/clock_post_balanced.tcl
else
CTS_KEY := $(call key,$(addprefix $(QUADRANT_DIR)/, \
  layout.mk clock_pre.tcl clock_post.tcl),$(PLACE_KEY))
CTS_HOOK :=
endif
# The stock repair at global route fixes hold too. There only misses past
# the margin below are repaired, and the scripted ECO mends the rest against
# sign-off's parasitics. The margin came in when that repair ran at a few
# buffers a minute (q-route-2); the cause was the congestion of the clock
# roots' double-spacing rule, and without it the stage found no hold miss
# (q-route-4).
ROUTE_HOLD_MARGIN := -0.2
ROUTE_KEY := $(call key,$(PROJECT_DIR)/flow/lib/diodes.tcl $(addprefix $(QUADRANT_DIR)/, \
  antenna.tcl post_grt.tcl),$(CTS_KEY) hold margin $(ROUTE_HOLD_MARGIN))
FINAL_KEY := $(call key,/dev/null,$(ROUTE_KEY))
# The ECO repairs against the parasitics that sign-off extracted from the
# database before it, so they are among its inputs. It runs three times:
# the first round (variant eco1) on the final database, the second (eco2)
# on the first round's, since the first round's reroute left setup -0.206 ns
# and hold -0.024 ns where it had met its margins before (signoff-2), and
# the third (eco) on the second's, since the second round's hold buffers
# and reroute left setup -0.042 ns into a bank input in release-5, where
# that round had met its margin.
ECO1_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/hze_quadrant.base/parasitics
ECO2_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/hze_quadrant.eco1/parasitics
ECO_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/hze_quadrant.eco2/parasitics
# The SPEF's *DATE line changes on every extraction, so it is left out.
spef_sum = $(shell for f in $(sort $(wildcard $(1)/*.spef)); do grep -v '^\*DATE' $$f; done | sha256sum | cut -c1-16)
ECO1_KEY = $(call key,$(PROJECT_DIR)/flow/lib/eco.tcl $(PROJECT_DIR)/flow/lib/diodes.tcl,$(FINAL_KEY) $(call spef_sum,$(ECO1_SPEF_DIR)))
ECO2_KEY = $(call key,$(PROJECT_DIR)/flow/lib/eco.tcl $(PROJECT_DIR)/flow/lib/diodes.tcl,$(ECO1_KEY) $(call spef_sum,$(ECO2_SPEF_DIR)))
ECO_KEY = $(call key,$(PROJECT_DIR)/flow/lib/eco.tcl $(PROJECT_DIR)/flow/lib/diodes.tcl,$(ECO2_KEY) $(call spef_sum,$(ECO_SPEF_DIR)))

# ORFS steps of each stage; the place stage ends with its timing repair
SYNTH = $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
FLOORPLAN = $(ORFS) do-floorplan
PLACE = $(ORFS) do-place do-3_6_place_repair_timing && \
  cp $(QUADRANT_RESULTS)/3_6_place_repair_timing.odb $(QUADRANT_OUT)/placed.odb
# The tree starts from the timing-repaired placement, which the stock flow
# keeps beside 3_place.odb.
CTS = cp $(QUADRANT_OUT)/placed.odb $(QUADRANT_RESULTS)/3_place.odb && $(ORFS) $(CTS_HOOK) do-cts
ROUTE = $(ORFS) HOLD_SLACK_MARGIN=$(ROUTE_HOLD_MARGIN) do-route
FINAL = $(ORFS) do-finish && $(ORFS) do-gds
RESULTS_ROOT := $(BUILD_DIR)/results/ihp-sg13g2/hze_quadrant
ECO1_RESULTS := $(RESULTS_ROOT)/eco1
ECO2_RESULTS := $(RESULTS_ROOT)/eco2
ECO_RESULTS := $(RESULTS_ROOT)/eco
# $(call eco_round,VARIANT,FROM,SPEF_DIR): an ECO round on the final
# database of variant FROM, written as variant VARIANT
eco_round = rm -rf $(RESULTS_ROOT)/$(1) && mkdir -p $(RESULTS_ROOT)/$(1) && \
  cp $(RESULTS_ROOT)/$(2)/6_final.odb $(RESULTS_ROOT)/$(2)/6_final.sdc $(RESULTS_ROOT)/$(1)/ && \
  $(ORFS) FLOW_VARIANT=$(1) ECO_SPEF_DIR=$(3) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
  test -f $(RESULTS_ROOT)/$(1)/6_1_fill.odb && \
  $(ORFS) FLOW_VARIANT=$(1) do-6_report && $(ORFS) FLOW_VARIANT=$(1) do-gds

# $(call stage,NAME,KEY,OUTPUT,COMMAND) runs COMMAND unless OUTPUT exists
# and was made with KEY
define stage
	@mkdir -p $(QUADRANT_OUT)
	@if [ -f $(3) ] && [ "$$(cat $(QUADRANT_OUT)/$(1).key 2>/dev/null)" = "$(2)" ]; then \
	  echo "hze_quadrant $(1): up to date"; \
	else \
	  rm -f $(QUADRANT_OUT)/$(1).key; \
	  start=$$(date +%s); \
	  $(4) && \
	  echo "$(2)" > $(QUADRANT_OUT)/$(1).key && \
	  echo "hze_quadrant $(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: quadrant-synth quadrant-floorplan quadrant-place quadrant-cts quadrant-route quadrant-final quadrant-eco1 quadrant-eco2 quadrant-eco \
  quadrant-report quadrant-pictures quadrant-check quadrant-clean

quadrant-synth:
	$(call stage,synth,$(SYNTH_KEY),$(QUADRANT_RESULTS)/1_synth.odb,$(SYNTH))

quadrant-floorplan: quadrant-synth
	$(call stage,floorplan,$(FLOORPLAN_KEY),$(QUADRANT_RESULTS)/2_floorplan.odb,$(FLOORPLAN))

quadrant-place: quadrant-floorplan
	$(call stage,place,$(PLACE_KEY),$(QUADRANT_OUT)/placed.odb,$(PLACE))

quadrant-cts: quadrant-place
	$(call stage,cts,$(CTS_KEY),$(QUADRANT_RESULTS)/4_cts.odb,$(CTS))

quadrant-route: quadrant-cts
	$(call stage,route,$(ROUTE_KEY),$(QUADRANT_RESULTS)/5_route.odb,$(ROUTE))

quadrant-final: quadrant-route
	$(call stage,final,$(FINAL_KEY),$(QUADRANT_RESULTS)/6_final.gds,$(FINAL))

# The top Makefile runs sign-off's extraction before each round.
quadrant-eco1:
	$(call stage,eco1,$(ECO1_KEY),$(ECO1_RESULTS)/6_final.gds,$(call eco_round,eco1,base,$(ECO1_SPEF_DIR)))

quadrant-eco2:
	$(call stage,eco2,$(ECO2_KEY),$(ECO2_RESULTS)/6_final.gds,$(call eco_round,eco2,eco1,$(ECO2_SPEF_DIR)))

quadrant-eco:
	$(call stage,eco,$(ECO_KEY),$(ECO_RESULTS)/6_final.gds,$(call eco_round,eco,eco2,$(ECO_SPEF_DIR)))

quadrant-report: quadrant-place
	for mode in func shift; do \
	  REPORT_ODB=$(QUADRANT_OUT)/placed.odb REPORT_DIR=$(QUADRANT_OUT) REPORT_MODE=$$mode \
	  PROJECT_DIR=$(PROJECT_DIR) $(PIN) openroad -no_splash -threads $(NUM_CORES) -exit \
	    $(QUADRANT_DIR)/report.tcl > $(QUADRANT_OUT)/report_$$mode.log 2>&1 || exit 1; \
	  cat $(QUADRANT_OUT)/place_$$mode.txt; \
	done
	REPORT_ODB=$(QUADRANT_OUT)/placed.odb REPORT_IMAGE=$(QUADRANT_OUT)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_splash -no_settings -gui $(QUADRANT_DIR)/image.tcl > $(QUADRANT_OUT)/image.log 2>&1
	python3 $(PROJECT_DIR)/scripts/png_palette.py $(QUADRANT_OUT)/placed_full.png $(BUILD_DIR)/hze_quadrant_placed.png

# pictures of the routed quadrant after its ECO: the layout and its clock nets
quadrant-pictures:
	REPORT_ODB=$(ECO_RESULTS)/6_final.odb REPORT_IMAGE=$(QUADRANT_OUT)/final_full.png QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_splash -no_settings -gui $(QUADRANT_DIR)/image.tcl > $(QUADRANT_OUT)/image_final.log 2>&1
	python3 $(PROJECT_DIR)/scripts/png_palette.py $(QUADRANT_OUT)/final_full.png $(BUILD_DIR)/hze_quadrant_routed.png
	REPORT_ODB=$(ECO_RESULTS)/6_final.odb REPORT_IMAGE=$(QUADRANT_OUT)/clock_full.png REPORT_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_splash -no_settings -gui $(PROJECT_DIR)/scripts/clock_image.tcl > $(QUADRANT_OUT)/clock_image.log 2>&1
	python3 $(PROJECT_DIR)/scripts/png_palette.py $(QUADRANT_OUT)/clock_full.png $(BUILD_DIR)/hze_quadrant_clock.png

quadrant-check: quadrant-place
	$(PIN) openroad -python -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
	  $(QUADRANT_OUT)/placed.odb $(QUADRANT_CONFIG)

quadrant-clean:
	rm -rf $(BUILD_DIR)/results/ihp-sg13g2/hze_quadrant $(BUILD_DIR)/logs/ihp-sg13g2/hze_quadrant \
	  $(BUILD_DIR)/reports/ihp-sg13g2/hze_quadrant $(BUILD_DIR)/objects/ihp-sg13g2/hze_quadrant $(QUADRANT_OUT)
