# Hand-off views of both levels, collected from the sign-off runs
#   make handoff    build/handoff/hze_quadrant and build/handoff/hze_top, with manifest.tsv

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CPUS ?=
HANDOFF_PIN = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))

# where the runs put their results
HANDOFF_QUADRANT_RUN = $(BUILD_DIR)/flow/results/ihp-sg13g2/hze_quadrant/eco
HANDOFF_TOP_RUN = $(BUILD_DIR)/flow_top/results/ihp-sg13g2/hze_top/eco
HANDOFF_QUADRANT_VIEWS = $(BUILD_DIR)/views/hze_quadrant
HANDOFF_QUADRANT_SIGNOFF = $(BUILD_DIR)/signoff/hze_quadrant
HANDOFF_TOP_SIGNOFF = $(BUILD_DIR)/signoff/hze_top
FLAT_CLOCKS_DIR ?= $(BUILD_DIR)/flat/clocks
POWER_DIR ?= $(BUILD_DIR)/power
# the steps' results of make signoff, which the manifest carries
HANDOFF_RESULTS ?= $(BUILD_DIR)/signoff/steps/results.tsv

KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Inputs of the sessions below and of the copies. They are checked all
# together first, so that one run names everything that is missing.
HANDOFF_INPUTS = $(HANDOFF_QUADRANT_RUN)/6_final.gds $(HANDOFF_TOP_RUN)/6_final.gds \
  $(HANDOFF_QUADRANT_VIEWS)/hze_quadrant.lef \
  $(foreach corner,slow typ fast,$(HANDOFF_QUADRANT_VIEWS)/hze_quadrant_$(corner).lib) \
  $(foreach level,$(HANDOFF_QUADRANT_SIGNOFF) $(HANDOFF_TOP_SIGNOFF), \
    $(level)/layout/final.v $(level)/layout/final.pg.v \
    $(foreach corner,$(KIT_CORNERS),$(level)/parasitics/$(corner).spef)) \
  $(HANDOFF_QUADRANT_SIGNOFF)/layout/final.odb $(HANDOFF_TOP_SIGNOFF)/layout/final.odb \
  $(foreach corner,slow fast,$(FLAT_CLOCKS_DIR)/func_$(corner).log $(FLAT_CLOCKS_DIR)/func_$(corner).sinks.csv \
    $(FLAT_CLOCKS_DIR)/func_$(corner).crossings.csv) \
  $(POWER_DIR)/idle_power.rpt $(HANDOFF_RESULTS)

# The reports must come from the final netlists and parasitics that are
# handed off, so none may be older than these.
HANDOFF_REPORTED = $(foreach level,$(HANDOFF_QUADRANT_SIGNOFF) $(HANDOFF_TOP_SIGNOFF), \
  $(level)/layout/final.v $(level)/parasitics/typ_1p20V_25C.spef)

# insertion of every clock at its registers, by level, from the sinks that
# scripts/clock_report.tcl writes: sinks, earliest and latest arrival (ns)
define HANDOFF_SINKS_AWK
BEGIN { FS = "," }
NR > 1 {
  part = ($2 ~ /^u_quad[0-9]+\//) ? substr($2, 1, index($2, "/") - 1) : level
  key = $1 " " part
  if (!(key in count)) {
    order[++keys] = key
    early_min[key] = $3; early_max[key] = $3; late_min[key] = $4; late_max[key] = $4
  }
  count[key]++
  if ($3 < early_min[key]) early_min[key] = $3
  if ($3 > early_max[key]) early_max[key] = $3
  if ($4 < late_min[key]) late_min[key] = $4
  if ($4 > late_max[key]) late_max[key] = $4
}
END {
  printf "  %-10s %-13s %7s %10s %10s %10s %10s\n", "clock", "registers of", "sinks", "early min", "early max", "late min", "late max"
  for (i = 1; i <= keys; i++) {
    split(order[i], name, " ")
    key = order[i]
    printf "  %-10s %-13s %7d %10.3f %10.3f %10.3f %10.3f\n", name[1], name[2], count[key], early_min[key], early_max[key], late_min[key], late_max[key]
  }
}
endef

.PHONY: handoff handoff-inputs handoff-views handoff-sdc handoff-clocks handoff-reports handoff-collect

handoff: handoff-collect

handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	for file in $(HANDOFF_REPORTED); do \
	  for report in $(FLAT_CLOCKS_DIR)/func_slow.log $(FLAT_CLOCKS_DIR)/func_fast.log $(POWER_DIR)/idle_power.rpt \
	    $(HANDOFF_RESULTS); do \
	    if [ -s $$file ] && [ -s $$report ] && [ $$report -ot $$file ]; then \
	      echo "handoff: $$report is older than $$file"; missing=1; \
	    fi; \
	  done; \
	done; \
	if [ $$missing != 0 ]; then echo "handoff: FAIL, inputs missing or stale"; exit 1; fi
	rm -rf $(HANDOFF_DIR)/hze_quadrant $(HANDOFF_DIR)/hze_top $(HANDOFF_WORK) $(HANDOFF_DIR)/manifest.tsv
	mkdir -p $(HANDOFF_DIR)/hze_quadrant $(HANDOFF_DIR)/hze_top $(HANDOFF_WORK)/views $(HANDOFF_WORK)/clocks

# top Liberty at each corner, one corner a session, and its LEF
handoff-views: handoff-inputs
	for corner in slow typ fast; do \
	  $(VIEW_KITS); \
	  VIEW_NAME=hze_top VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR)/hze_top VIEW_ODB=$(HANDOFF_TOP_SIGNOFF)/layout/final.odb \
	  VIEW_LIBERTY="$(VIEW_CELLS)_$$kit.lib $(VIEW_SRAM)_$$sram.lib $(HANDOFF_QUADRANT_VIEWS)/hze_quadrant_$$corner.lib" \
	  VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$kit.spef VIEW_SDC=$(PROJECT_DIR)/constraints/hze_top.func.sdc \
	  $(HANDOFF_PIN) openroad -no_splash -exit $(VIEW_SCRIPT) > $(HANDOFF_WORK)/views/$$corner.log 2>&1 \
	    || { echo "handoff: the top's $$corner view failed, see $(HANDOFF_WORK)/views/$$corner.log"; exit 1; }; \
	  if grep -q '^\[ERROR' $(HANDOFF_WORK)/views/$$corner.log; then \
	    echo "handoff: errors in $(HANDOFF_WORK)/views/$$corner.log"; exit 1; fi; \
	done

# SDC of each level, mode and corner with every port budget's reference
# register named, written on the final layout with that corner's
# parasitics, as sign-off reads it, so that the files need nothing but
# themselves (flow/lib/handoff_sdc.tcl). The register nearest the mean
# arrival differs between corners, hence a file for each.
HANDOFF_SDC_SCRIPT := $(PROJECT_DIR)/flow/lib/handoff_sdc.tcl
handoff-sdc: handoff-inputs
	mkdir -p $(HANDOFF_WORK)/sdc
	for corner in slow typ fast; do \
	  $(VIEW_KITS); \
	  for level in hze_quadrant hze_top; do \
	    case $$level in \
	      hze_quadrant) run=$(HANDOFF_QUADRANT_SIGNOFF); libs="$(VIEW_CELLS)_$$kit.lib $(VIEW_SRAM)_$$sram.lib";; \
	      *) run=$(HANDOFF_TOP_SIGNOFF); libs="$(VIEW_CELLS)_$$kit.lib $(VIEW_SRAM)_$$sram.lib $(HANDOFF_QUADRANT_VIEWS)/hze_quadrant_$$corner.lib";; \
	    esac; \
	    for mode in func shift; do \
	      log=$(HANDOFF_WORK)/sdc/$$level.$$mode.$$corner.log; out=$(HANDOFF_DIR)/$$level/$$level.$$mode.$$corner.sdc; \
	      SDC_LEVEL=$$level SDC_MODE=$$mode SDC_ODB=$$run/layout/final.odb SDC_LIBERTY="$$libs" \
	      SDC_SPEF=$$run/parasitics/$$kit.spef SDC_IN=$(PROJECT_DIR)/constraints/$$level.$$mode.sdc SDC_OUT=$$out \
	      $(HANDOFF_PIN) openroad -no_splash -exit $(HANDOFF_SDC_SCRIPT) > $$log 2>&1 \
	        || { echo "handoff: the $$level $$mode $$corner SDC failed, see $$log"; exit 1; }; \
	      if grep -q '^\[ERROR' $$log; then echo "handoff: errors in $$log"; exit 1; fi; \
	      if [ ! -s $$out ]; then echo "handoff: no SDC from $$log"; exit 1; fi; \
	    done; \
	  done; \
	done

# Clock insertion of each level at slow and fast. The top's functional mode
# comes from the crossing-skew run; its shift mode and the quadrant alone
# get sessions of their own with the same script.
handoff-clocks: handoff-inputs
	-$(HANDOFF_PIN) python3 scripts/flat_sta.py --design hze_quadrant --check clocks --modes func shift \
	  --netlist $(HANDOFF_QUADRANT_SIGNOFF)/layout/final.v \
	  --spef '$(HANDOFF_QUADRANT_SIGNOFF)/parasitics/{kit_corner}.spef' \
	  --sdc 'constraints/hze_quadrant.{mode}.sdc' --out $(HANDOFF_WORK)/clocks/hze_quadrant \
	  > $(HANDOFF_WORK)/clocks/hze_quadrant.log 2>&1
	-$(HANDOFF_PIN) python3 scripts/flat_sta.py --design hze_top --check clocks --modes shift \
	  --netlist $(HANDOFF_TOP_SIGNOFF)/layout/final.v --netlist $(HANDOFF_QUADRANT_SIGNOFF)/layout/final.v \
	  --spef '$(HANDOFF_TOP_SIGNOFF)/parasitics/{kit_corner}.spef' \
	  --spef 'u_quad*=$(HANDOFF_QUADRANT_SIGNOFF)/parasitics/{kit_corner}.spef' \
	  --sdc 'constraints/hze_top.{mode}.sdc' --out $(HANDOFF_WORK)/clocks/hze_top \
	  > $(HANDOFF_WORK)/clocks/hze_top.log 2>&1
	mkdir -p $(HANDOFF_WORK)/clocks/hze_top
	cp $(FLAT_CLOCKS_DIR)/func_slow.sinks.csv $(FLAT_CLOCKS_DIR)/func_fast.sinks.csv \
	  $(FLAT_CLOCKS_DIR)/func_slow.log $(FLAT_CLOCKS_DIR)/func_fast.log $(HANDOFF_WORK)/clocks/hze_top/
	$(file >$(HANDOFF_WORK)/clocks/sinks.awk,$(value HANDOFF_SINKS_AWK))
	@for level in hze_quadrant hze_top; do \
	  for run in func_slow func_fast shift_slow shift_fast; do \
	    if [ ! -s $(HANDOFF_WORK)/clocks/$$level/$$run.sinks.csv ]; then \
	      echo "handoff: no clock sinks for $$level $$run, see $(HANDOFF_WORK)/clocks/$$level.log"; exit 1; fi; \
	  done; \
	done

# text reports, each naming its inputs, corner and run
handoff-reports: handoff-clocks
	@for level in hze_quadrant hze_top; do \
	  report=$(HANDOFF_DIR)/$$level/$${level}_clock_insertion.rpt; \
	  { echo "Clock insertion of $$level at its registers, from its clock pins (ns)"; \
	    echo "netlists: $(HANDOFF_TOP_SIGNOFF)/layout/final.v (top) and $(HANDOFF_QUADRANT_SIGNOFF)/layout/final.v"; \
	    echo "parasitics: parasitics/<corner>.spef of each level's sign-off run"; \
	    echo "constraints: constraints/$$level.<mode>.sdc, propagated clocks, 5% derates"; \
	    for run in func_slow func_fast shift_slow shift_fast; do \
	      case $$run in *slow) corner="slow (1.08 V, 125 C)";; *) corner="fast (1.32 V, -40 C)";; esac; \
	      folder=$(HANDOFF_WORK)/clocks/$$level; \
	      if [ $$level = hze_top ] && [ $${run%_*} = func ]; then folder=$(FLAT_CLOCKS_DIR); fi; \
	      echo; echo "$${run%_*} mode, $$corner corner, run $$folder"; \
	      awk -v level=$$level -f $(HANDOFF_WORK)/clocks/sinks.awk $(HANDOFF_WORK)/clocks/$$level/$$run.sinks.csv; \
	      grep -E '^(clock|clk_|scan_clk|win_clk)' $(HANDOFF_WORK)/clocks/$$level/$$run.log | sed 's/^/  /'; \
	    done; } > $$report; \
	done
	@{ echo "Crossing skew between clk_tdc and the divided clocks at their crossing registers, functional mode"; \
	  echo "netlists: $(HANDOFF_TOP_SIGNOFF)/layout/final.v and $(HANDOFF_QUADRANT_SIGNOFF)/layout/final.v on u_quad0 to u_quad3"; \
	  echo "parasitics: $(HANDOFF_TOP_SIGNOFF)/parasitics/<corner>.spef, $(HANDOFF_QUADRANT_SIGNOFF)/parasitics/<corner>.spef"; \
	  echo "constraints: constraints/hze_top.func.sdc"; \
	  echo "run: $(FLAT_CLOCKS_DIR) (make crossing-skew, scripts/flat_sta.py with scripts/clock_report.tcl)"; \
	  for corner in slow fast; do \
	    case $$corner in slow) label="slow_1p08V_125C";; *) label="fast_1p32V_m40C";; esac; \
	    echo; echo "corner $$label"; sed 's/^/  /' $(FLAT_CLOCKS_DIR)/func_$$corner.log; \
	  done; } > $(HANDOFF_DIR)/hze_top/hze_top_crossing_skew.rpt

handoff-collect: handoff-views handoff-sdc handoff-reports
	@list=$(HANDOFF_WORK)/list.tsv; \
	row() { printf '%s\t%s\t%s\n' "$$1" "$$2" "$$3" >> $$list; }; \
	: > $$list; \
	row hze_quadrant/hze_quadrant.gds $(HANDOFF_QUADRANT_RUN)/6_final.gds $(HANDOFF_QUADRANT_RUN); \
	row hze_quadrant/hze_quadrant.lef $(HANDOFF_QUADRANT_VIEWS)/hze_quadrant.lef $(HANDOFF_QUADRANT_VIEWS); \
	for corner in slow typ fast; do \
	  row hze_quadrant/hze_quadrant_$$corner.lib $(HANDOFF_QUADRANT_VIEWS)/hze_quadrant_$$corner.lib $(HANDOFF_QUADRANT_VIEWS); \
	  row hze_top/hze_top_$$corner.lib $(HANDOFF_DIR)/hze_top/hze_top_$$corner.lib $(HANDOFF_WORK)/views; \
	done; \
	row hze_top/hze_top.lef $(HANDOFF_DIR)/hze_top/hze_top.lef $(HANDOFF_WORK)/views; \
	row hze_top/hze_top.gds $(HANDOFF_TOP_RUN)/6_final.gds $(HANDOFF_TOP_RUN); \
	for level in hze_quadrant hze_top; do \
	  case $$level in hze_quadrant) run=$(HANDOFF_QUADRANT_SIGNOFF);; *) run=$(HANDOFF_TOP_SIGNOFF);; esac; \
	  row $$level/$$level.v $$run/layout/final.v $$run; \
	  row $$level/$$level.pg.v $$run/layout/final.pg.v $$run; \
	  for corner in $(KIT_CORNERS); do row $$level/$${level}_$$corner.spef $$run/parasitics/$$corner.spef $$run; done; \
	  for mode in func shift; do \
	    for corner in slow typ fast; do row $$level/$$level.$$mode.$$corner.sdc $(HANDOFF_DIR)/$$level/$$level.$$mode.$$corner.sdc $(HANDOFF_WORK)/sdc; done; \
	    row $$level/$$level.$$mode.source.sdc $(PROJECT_DIR)/constraints/$$level.$$mode.sdc checkout; \
	  done; \
	  row $$level/$${level}_clock_insertion.rpt $(HANDOFF_DIR)/$$level/$${level}_clock_insertion.rpt $(HANDOFF_WORK)/clocks/$$level; \
	done; \
	row hze_top/hze_top_crossing_skew.rpt $(HANDOFF_DIR)/hze_top/hze_top_crossing_skew.rpt $(FLAT_CLOCKS_DIR); \
	for corner in slow fast; do \
	  row hze_top/hze_top_crossings_$$corner.csv $(FLAT_CLOCKS_DIR)/func_$$corner.crossings.csv $(FLAT_CLOCKS_DIR); \
	done; \
	row hze_top/hze_top_idle_power.rpt $(POWER_DIR)/idle_power.rpt $(POWER_DIR)
	python3 scripts/handoff_manifest.py --list $(HANDOFF_WORK)/list.tsv --results $(HANDOFF_RESULTS) \
	  --out $(HANDOFF_DIR) --root $(PROJECT_DIR)
