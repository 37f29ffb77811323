# Top flow on ORFS, from the quadrant's views to GDS

TOP_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD_DIR ?= $(TOP_PROJECT_DIR)/build/flow_top
TOP_CORES ?= 3
TOP_CPUS ?=
TOP_DIR := $(TOP_PROJECT_DIR)/flow/hze_top
TOP_CONFIG := $(TOP_DIR)/config.mk
TOP_RESULTS := $(TOP_BUILD_DIR)/results/ihp-sg13g2/hze_top/base
TOP_OUT := $(TOP_BUILD_DIR)/hze_top
# rtl.mk names the sources under PROJECT_DIR
PROJECT_DIR := $(TOP_PROJECT_DIR)
include $(TOP_DIR)/rtl.mk

# Views of the quadrant. By default they are written from the placed
# quadrant; QUADRANT_VIEWS names a folder with routed ones instead
# (hze_quadrant.lef, hze_quadrant_slow.lib, hze_quadrant_fast.lib).
QUADRANT_SOURCE ?= $(TOP_PROJECT_DIR)/build/flow/results/ihp-sg13g2/hze_quadrant/base/4_cts.odb
TOP_VIEWS_OWN := $(TOP_BUILD_DIR)/quadrant
QUADRANT_VIEWS ?= $(TOP_VIEWS_OWN)
VIEW_FILES := $(addprefix $(QUADRANT_VIEWS)/, hze_quadrant.lef hze_quadrant_slow.lib hze_quadrant_fast.lib)

TOP_PIN := $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))
# the routed quadrant, after its timing ECO
QUADRANT_GDS ?= $(TOP_PROJECT_DIR)/build/flow/results/ihp-sg13g2/hze_quadrant/eco/6_final.gds
# The stock flow's goals of one stage run in order, so its make never joins
# the job server of a parallel make above it.
TOP_ORFS = $(TOP_PIN) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD_DIR) NUM_CORES=$(TOP_CORES) QUADRANT_VIEWS=$(QUADRANT_VIEWS) QUADRANT_GDS=$(QUADRANT_GDS)

# Keys hash the inputs' contents and settings with the key of the stage
# before, as for the quadrant.
top_key = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)
TOP_LIBRARY := $(filter-out %/views.tcl %/eco.tcl %/handoff_sdc.tcl %/balance.tcl %/diodes.tcl,$(wildcard $(TOP_PROJECT_DIR)/flow/lib/*.tcl))
VIEWS_KEY := $(call top_key,$(TOP_DIR)/quadrant_views.tcl \
  $(TOP_PROJECT_DIR)/constraints/hze_quadrant.func.sdc $(wildcard $(QUADRANT_SOURCE)) \
  $(wildcard $(VIEW_FILES)),$(QUADRANT_VIEWS))
TOP_SYNTH_KEY := $(call top_key,$(TOP_RTL) $(TOP_DIR)/rtl.mk $(TOP_CONFIG) $(TOP_DIR)/flow.sdc \
  $(TOP_PROJECT_DIR)/constraints/hze_top.func.sdc,$(VIEWS_KEY) $(FLOW_HOME))
TOP_FLOORPLAN_KEY := $(call top_key,$(TOP_LIBRARY) $(addprefix $(TOP_DIR)/, \
  floorplan.tcl cells.tcl clock_cells.tcl tracks.tcl setup.tcl pdn.tcl pdn_check.tcl),$(TOP_SYNTH_KEY))
TOP_PLACE_KEY := $(call top_key,$(addprefix $(TOP_DIR)/, \
  pins.tcl scan_stitch.tcl release_fences.tcl place_check.tcl),$(TOP_FLOORPLAN_KEY))
TOP_CTS_KEY := $(call top_key,$(addprefix $(TOP_DIR)/, cells.tcl clock.tcl post_cts.tcl),$(TOP_PLACE_KEY))
TOP_ROUTE_KEY := $(call top_key,$(addprefix $(TOP_DIR)/, antenna.tcl post_grt.tcl setup.tcl) \
  $(TOP_PROJECT_DIR)/flow/lib/diodes.tcl,$(TOP_CTS_KEY))
TOP_FINAL_KEY := $(call top_key,$(wildcard $(QUADRANT_GDS)),$(TOP_ROUTE_KEY))
# The ECO moves the clk_rd gate's clock (eco_clock.tcl), then repairs against
# sign-off's parasitics of the final database, as the quadrant's does; the
# SPEF's *DATE line is left out of its key.
TOP_ECO_SPEF_DIR ?= $(TOP_PROJECT_DIR)/build/signoff/hze_top.base/parasitics
TOP_ECO_SPEF_SUM = $(shell for f in $(sort $(wildcard $(TOP_ECO_SPEF_DIR)/*.spef)); do grep -v '^\*DATE' $$f; done | sha256sum | cut -c1-16)
TOP_ECO_KEY = $(call top_key,$(TOP_DIR)/eco_clock.tcl $(TOP_PROJECT_DIR)/flow/lib/eco.tcl \
  $(TOP_PROJECT_DIR)/flow/lib/diodes.tcl,$(TOP_FINAL_KEY) $(TOP_ECO_SPEF_SUM))

# ORFS steps of each stage
VIEWS = for corner in slow fast; do \
  VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS_OWN) QUADRANT_ODB=$(QUADRANT_SOURCE) PROJECT_DIR=$(TOP_PROJECT_DIR) \
  $(TOP_PIN) openroad -no_splash -threads $(TOP_CORES) -exit $(TOP_DIR)/quadrant_views.tcl \
    > $(TOP_VIEWS_OWN)/views_$$corner.log 2>&1 || exit 1; done
TOP_SYNTH = $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
TOP_FLOORPLAN = $(TOP_ORFS) do-floorplan
TOP_PLACE = $(TOP_ORFS) do-place
TOP_CTS = $(TOP_ORFS) do-cts
TOP_ROUTE = $(TOP_ORFS) do-route
TOP_FINAL = $(TOP_ORFS) do-finish && $(TOP_ORFS) do-gds
TOP_ECO_RESULTS := $(TOP_BUILD_DIR)/results/ihp-sg13g2/hze_top/eco
TOP_ECO = rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS) && \
  cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/ && \
  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_DIR)/eco_clock.tcl RUN_LOG_NAME_STEM=6_eco_clock && \
  $(TOP_ORFS) FLOW_VARIANT=eco ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR) run RUN_SCRIPT=$(TOP_PROJECT_DIR)/flow/lib/eco.tcl \
    RUN_LOG_NAME_STEM=6_eco && \
  test -f $(TOP_ECO_RESULTS)/6_1_fill.odb && \
  $(TOP_ORFS) FLOW_VARIANT=eco do-6_report && $(TOP_ORFS) FLOW_VARIANT=eco do-gds

# $(call top_stage,NAME,KEY,OUTPUT,COMMAND) runs COMMAND unless OUTPUT exists
# and was made with KEY
define top_stage
	@mkdir -p $(TOP_OUT)
	@if [ -f $(3) ] && [ "$$(cat $(TOP_OUT)/$(1).key 2>/dev/null)" = "$(2)" ]; then \
	  echo "hze_top $(1): up to date"; \
	else \
	  rm -f $(TOP_OUT)/$(1).key; \
	  start=$$(date +%s); \
	  $(4) && \
	  echo "$(2)" > $(TOP_OUT)/$(1).key && \
	  echo "hze_top $(1): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_OUT)/runtimes.txt; \
	fi
endef

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-final top-eco top-report top-clean

top-views:
ifeq ($(QUADRANT_VIEWS),$(TOP_VIEWS_OWN))
	@mkdir -p $(TOP_VIEWS_OWN)
	$(call top_stage,views,$(VIEWS_KEY),$(TOP_VIEWS_OWN)/hze_quadrant_fast.lib,$(VIEWS))
else
	@ls $(VIEW_FILES) > /dev/null
endif

top-synth: top-views
	$(call top_stage,synth,$(TOP_SYNTH_KEY),$(TOP_RESULTS)/1_synth.odb,$(TOP_SYNTH))

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_KEY),$(TOP_RESULTS)/2_floorplan.odb,$(TOP_FLOORPLAN))

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_KEY),$(TOP_RESULTS)/3_place.odb,$(TOP_PLACE))

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_KEY),$(TOP_RESULTS)/4_cts.odb,$(TOP_CTS))

top-route: top-cts
	$(call top_stage,route,$(TOP_ROUTE_KEY),$(TOP_RESULTS)/5_route.odb,$(TOP_ROUTE))

top-final: top-route
	$(call top_stage,final,$(TOP_FINAL_KEY),$(TOP_RESULTS)/6_final.gds,$(TOP_FINAL))

# The Makefile above runs sign-off's extraction between the final stage and this one.
top-eco:
	$(call top_stage,eco,$(TOP_ECO_KEY),$(TOP_ECO_RESULTS)/6_final.gds,$(TOP_ECO))

# timing of each mode at both corners, one corner a session, size, picture
top-report:
	for mode in func shift; do for corner in slow fast; do \
	  REPORT_ODB=$(TOP_ECO_RESULTS)/6_final.odb REPORT_SPEF=$(TOP_ECO_RESULTS)/6_final.spef REPORT_DIR=$(TOP_OUT) \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner PROJECT_DIR=$(TOP_PROJECT_DIR) QUADRANT_VIEWS=$(QUADRANT_VIEWS) \
	  $(TOP_PIN) openroad -no_splash -threads $(TOP_CORES) -exit \
	    $(TOP_DIR)/report.tcl > $(TOP_OUT)/report_$${mode}_$$corner.log 2>&1 || exit 1; \
	  cat $(TOP_OUT)/timing_$${mode}_$$corner.txt; \
	done; done
	cat $(TOP_OUT)/size.txt
	REPORT_ODB=$(TOP_ECO_RESULTS)/6_final.odb REPORT_IMAGE=$(TOP_OUT)/final_full.png QT_QPA_PLATFORM=offscreen \
	  $(TOP_PIN) openroad -no_splash -no_settings -gui $(TOP_DIR)/image.tcl > $(TOP_OUT)/image.log 2>&1
	python3 $(TOP_PROJECT_DIR)/scripts/png_palette.py $(TOP_OUT)/final_full.png $(TOP_BUILD_DIR)/hze_top_final.png
	REPORT_ODB=$(TOP_ECO_RESULTS)/6_final.odb REPORT_IMAGE=$(TOP_OUT)/clock_full.png REPORT_WIDTH=1600 REPORT_AREA='0 1010 8241.6 1217.16' QT_QPA_PLATFORM=offscreen \
	  $(TOP_PIN) openroad -no_splash -no_settings -gui $(TOP_PROJECT_DIR)/scripts/clock_image.tcl > $(TOP_OUT)/clock_image.log 2>&1
	python3 $(TOP_PROJECT_DIR)/scripts/png_palette.py $(TOP_OUT)/clock_full.png $(TOP_BUILD_DIR)/hze_top_clock.png

top-clean:
	rm -rf $(TOP_BUILD_DIR)/results/ihp-sg13g2/hze_top $(TOP_BUILD_DIR)/logs/ihp-sg13g2/hze_top \
	  $(TOP_BUILD_DIR)/reports/ihp-sg13g2/hze_top $(TOP_BUILD_DIR)/objects/ihp-sg13g2/hze_top $(TOP_OUT)
