# Ponza-PBX build

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
include flow/config.mk

YOSYS      ?= yosys
OPENROAD   ?= openroad
PYTHON     ?= python3
PYTHON_EXE ?= python3
ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_speed.script

RTL_FILES    ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
SDC_FUNC     := constraints/pbx_func.sdc
SDC_CAPTURE  := constraints/pbx_capture.sdc
SDC_SHIFT    := constraints/pbx_shift.sdc
SDC_FILES    := $(SDC_FUNC) $(SDC_CAPTURE) $(SDC_SHIFT) constraints/pbx_common.sdc

# Time a stage's reports in every mode, and fail on a constraint that matches nothing
define report_modes
	for mode in func capture shift; do \
	  STAGE=$(1) MODE=$$mode $(OPENROAD) -exit -no_init flow/report.tcl > $(LOGS)/$(1)_report_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/$(1)_report_$$mode.log; exit 1; }; \
	  if grep -E 'STA-03(49|51|54|61|63|66)' $(LOGS)/$(1)_report_$$mode.log; then \
	    echo "$$mode: a constraint matches nothing"; exit 1; \
	  fi; \
	  cat $(REPORTS)/$(1)_$$mode.timing.txt; \
	done
endef

# Report the clock trees in the modes that run the fast clocks
define report_clock_trees
	for mode in func capture; do \
	  STAGE=$(1) MODE=$$mode $(OPENROAD) -exit -no_init scripts/report_clock_tree.tcl > $(LOGS)/$(1)_clock_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/$(1)_clock_$$mode.log; exit 1; }; \
	  cat $(REPORTS)/$(1)_$$mode.clock_tree.txt; \
	done
endef

LOGS    := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
TIME    := /usr/bin/time -f '%e s %M kB' -o
LEFS    := $(foreach vt,$(VT_FLAVORS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach macro,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(macro).lef)

export DESIGN MAP_ENTRIES BUILD_DIR THREADS PLATFORM_DIR LIB_DIR TECH_LEF VT_FLAVORS MACRO_MASTERS
export SYNTH_PERIOD_PS FLOP_VT ABC_VT_FLAVORS DONT_USE_CELLS SLVT_SHARE_MAX ABC_SCRIPT RTL_FILES RTL_INCLUDES
export DIE_WIDTH_UM DIE_HEIGHT_UM CORE_UTIL UTIL_BAND ASPECT_RATIO GROWTH_PCT CORE_MARGIN_UM MACRO_HALO_UM PIN_CHANNEL_UM PAIR_GAP_UM
export SPARE_COLUMNS SPARE_CONTROLLER_OFFSET_UM SCAN_ENABLE_LEAF_LOADS SCAN_ENABLE_BRANCH_LOADS SCAN_ENABLE_LEAF_BUFFER \
  SCAN_ENABLE_BRANCH_BUFFER SCAN_ENABLE_ROOT_BUFFER SCAN_ENABLE_TRUNK_LOADS SCAN_ENABLE_TRUNK_BUFFER
export INGEST_BAND_PCT MERGE_BAND_PCT RING_BAND_MIN_UM RING_PIN_PITCH_UM OCC_OFFSET_UM TAP_DISTANCE_UM TOP_ROUTING PLACE_DENSITY SETUP_MARGIN_PS HOLD_MARGIN_PS
export CTS_BUFFERS CTS_ROOT_BUFFER CLOCK_PORT_BUFFER CTS_WIRE_LAYER MACRO_CLOCK_NEAR_UM LEAF_FEED_MAX_UM LEAF_FEED_FANOUT CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER_UM CORE_CHAINS RING_CHAINS
export GRT_ADJUSTMENT SLEW_MARGIN_PCT FILL_CELLS FINAL_FROM CLOCK_PIN_SLEW_PS CLOCK_LEAF_SPAN_UM LAST_SLEW_MARGIN_PCT
export ECO_CLOCK_MARGIN_PS CLOCK_MACRO_FEED_BUFFER CLOCK_MACRO_LATE_BUFFER

.PHONY: all synth floorplan scan place cts grt route eco eco_slew eco_last eco_clock final gds check-floorplan check-floorplan-fault clean-flow
.PHONY: report-place report-cts report-grt report-route report-eco report-eco_slew report-eco_last report-eco_clock report-final

all: gds check-floorplan check-floorplan-fault

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
eco_slew: $(BUILD_DIR)/eco_slew.odb
eco_last: $(BUILD_DIR)/eco_last.odb
eco_clock: $(BUILD_DIR)/eco_clock.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/lib/.done:
	mkdir -p $(BUILD_DIR)/lib/ss $(BUILD_DIR)/lib/ff $(LOGS) $(REPORTS)
	for vt in $(VT_FLAVORS); do \
	  for corner in SS FF; do \
	    dir=$(BUILD_DIR)/lib/$$(echo $$corner | tr A-Z a-z); \
	    for lib in AO_$${vt}VT_$${corner}_nldm_211120 INVBUF_$${vt}VT_$${corner}_nldm_220122 \
	        OA_$${vt}VT_$${corner}_nldm_211120 SIMPLE_$${vt}VT_$${corner}_nldm_211120 SEQ_$${vt}VT_$${corner}_nldm_220123; do \
	      zcat -f $(LIB_DIR)/asap7sc7p5t_$$lib.lib* > $$dir/asap7sc7p5t_$$lib.lib; \
	    done; \
	  done; \
	done
	for macro in $(MACRO_MASTERS); do \
	  cp $(LIB_DIR)/$$macro.lib $(BUILD_DIR)/lib/ss/$$macro.lib; \
	  sed "s/^library($$macro)/library($${macro}_ff)/" $(LIB_DIR)/$$macro.lib > $(BUILD_DIR)/lib/ff/$$macro.lib; \
	done
	touch $@

# Remember the top parameter, so that a new value synthesizes again
$(BUILD_DIR)/synth_parameters: FORCE
	mkdir -p $(BUILD_DIR)
	echo "MAP_ENTRIES=$(MAP_ENTRIES)" | cmp -s - $@ || echo "MAP_ENTRIES=$(MAP_ENTRIES)" > $@

FORCE:

$(BUILD_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl $(BUILD_DIR)/synth_parameters | $(BUILD_DIR)/lib/.done
	$(TIME) $(LOGS)/synth.time $(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -30 $(LOGS)/synth.log; exit 1)
	$(PYTHON) scripts/report_synth.py $(REPORTS)/synth_stat.txt --slvt-max $(SLVT_SHARE_MAX) | tee $(REPORTS)/synth_summary.txt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/common.tcl $(SDC_FILES)
	$(TIME) $(LOGS)/floorplan.time $(OPENROAD) -exit -no_init flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb flow/scan.tcl flow/common.tcl
	$(TIME) $(LOGS)/scan.time $(OPENROAD) -exit -no_init flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/scan.odb flow/place.tcl flow/report.tcl flow/common.tcl $(SDC_FILES)
	$(TIME) $(LOGS)/place.time $(OPENROAD) -exit -no_init flow/place.tcl 2>&1 | tee $(LOGS)/place.log; test $${PIPESTATUS[0]} -eq 0
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/place.log > $(REPORTS)/place_congestion.txt
	$(call report_modes,place)
	$(PYTHON) scripts/plot_layout.py --def $(BUILD_DIR)/place.def $(LEFS) --out $(REPORTS)/place.png

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl flow/report.tcl flow/common.tcl $(SDC_FILES) \
    scripts/report_clock_tree.tcl
	for pass in build shift func; do \
	  CTS_PASS=$$pass $(TIME) $(LOGS)/cts_$$pass.time $(OPENROAD) -exit -no_init flow/cts.tcl 2>&1 \
	    | tee $(LOGS)/cts_$$pass.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(call report_modes,cts)
	$(call report_clock_trees,cts)
	$(PYTHON) scripts/plot_layout.py --def $(BUILD_DIR)/cts.def $(LEFS) --out $(REPORTS)/cts.png

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/cts.odb flow/grt.tcl flow/report.tcl flow/common.tcl $(SDC_FILES)
	for pass in func shift; do \
	  GRT_PASS=$$pass $(TIME) $(LOGS)/grt_$$pass.time $(OPENROAD) -exit -no_init flow/grt.tcl 2>&1 \
	    | tee $(LOGS)/grt_$$pass.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(call report_modes,grt)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/grt.odb flow/route.tcl flow/report.tcl flow/common.tcl $(SDC_FILES)
	$(TIME) $(LOGS)/route.time $(OPENROAD) -exit -no_init flow/route.tcl 2>&1 | tee $(LOGS)/route.log; test $${PIPESTATUS[0]} -eq 0
	$(call report_modes,route)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb flow/eco.tcl flow/report.tcl flow/common.tcl $(SDC_FILES)
	for pass in shift func; do \
	  ECO_PASS=$$pass $(TIME) $(LOGS)/eco_$$pass.time $(OPENROAD) -exit -no_init flow/eco.tcl 2>&1 \
	    | tee $(LOGS)/eco_$$pass.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(call report_modes,eco)

$(BUILD_DIR)/eco_slew.odb: $(BUILD_DIR)/eco.odb flow/eco_slew.tcl flow/report.tcl flow/common.tcl $(SDC_FILES)
	for pass in split shift func; do \
	  ECO_SLEW_PASS=$$pass $(TIME) $(LOGS)/eco_slew_$$pass.time $(OPENROAD) -exit -no_init flow/eco_slew.tcl 2>&1 \
	    | tee $(LOGS)/eco_slew_$$pass.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(call report_modes,eco_slew)

$(BUILD_DIR)/eco_last.odb: $(BUILD_DIR)/eco_slew.odb flow/eco_last.tcl flow/report.tcl flow/common.tcl $(SDC_FILES)
	$(TIME) $(LOGS)/eco_last.time $(OPENROAD) -exit -no_init flow/eco_last.tcl 2>&1 | tee $(LOGS)/eco_last.log; test $${PIPESTATUS[0]} -eq 0
	$(call report_modes,eco_last)

$(BUILD_DIR)/eco_clock.odb: $(BUILD_DIR)/eco_last.odb flow/eco_clock.tcl flow/report.tcl flow/common.tcl $(SDC_FILES)
	for pass in edit repair; do \
	  ECO_CLOCK_PASS=$$pass INSERTION_MAX_PS=$(INSERTION_MAX_PS) $(TIME) $(LOGS)/eco_clock_$$pass.time $(OPENROAD) -exit -no_init flow/eco_clock.tcl 2>&1 \
	    | tee $(LOGS)/eco_clock_$$pass.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(call report_modes,eco_clock)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(FINAL_FROM).odb flow/final.tcl flow/common.tcl
	$(TIME) $(LOGS)/final.time $(OPENROAD) -exit -no_init flow/final.tcl 2>&1 | tee $(LOGS)/final.log; test $${PIPESTATUS[0]} -eq 0
	$(call report_modes,final)
	$(call report_clock_trees,final)
	$(PYTHON) scripts/plot_layout.py --def $(BUILD_DIR)/final.def $(LEFS) --out $(REPORTS)/final.png

# Stream the GDS with the kit's layer map. The register files have no layout and stay empty cells.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	mkdir -p $(BUILD_DIR)/klayout
	cp $(TECH_LEF) $(BUILD_DIR)/klayout/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout/pbx.lyt --reference-dir $(abspath $(BUILD_DIR)) \
	  --lef-files $(abspath $(BUILD_DIR))/klayout/tech.lef $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIME) $(LOGS)/gds.time klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(abspath $(BUILD_DIR))/final.def \
	  -rd in_files="$(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd config_file="" -rd layer_map="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(BUILD_DIR))/klayout/pbx.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	if grep -E '^\[ERROR\]|Traceback' $(LOGS)/gds.log; then exit 1; fi
	grep -c 'WARNING.*ignored' $(LOGS)/gds.log || true

report-place report-cts report-grt report-route report-eco report-eco_slew report-eco_last report-eco_clock report-final: report-%:
	$(call report_modes,$*)

check-floorplan: $(BUILD_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/place.def --chains $(BUILD_DIR)/scan_chains.txt \
	  --config flow/config.mk $(LEFS)

# The check must fail on a floorplan with one macro turned away from its pair, and
# on the same floorplan's die, which is larger than the frozen outline
check-floorplan-fault:
	mkdir -p $(LOGS)
	if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_unfaced_macro.def --config flow/config.mk \
	    $(LEFS) --checks macros > $(LOGS)/check_floorplan_fault.log; then \
	  cat $(LOGS)/check_floorplan_fault.log; echo "check_floorplan passed a deliberate fault"; exit 1; \
	fi
	grep "FAIL  macros face each other" $(LOGS)/check_floorplan_fault.log
	if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_unfaced_macro.def --config flow/config.mk \
	    $(LEFS) --checks outline > $(LOGS)/check_floorplan_outline_fault.log; then \
	  cat $(LOGS)/check_floorplan_outline_fault.log; echo "check_floorplan passed a die off the frozen outline"; exit 1; \
	fi
	grep "FAIL  die 209.52 x 130.95 um, frozen at 207.36 x 129.60 um" $(LOGS)/check_floorplan_outline_fault.log

# Layout checks, on the routed database unless given another
ODB        ?= $(BUILD_DIR)/final.odb
DEF        ?= $(BUILD_DIR)/final.def
CHAINS     ?= $(BUILD_DIR)/scan_chains.txt
SPEF       ?= $(BUILD_DIR)/final.spef
CHECKS_DIR ?= build/checks
CHECK_LEFS := --lef $(TECH_LEF) $(LEFS)

.PHONY: picture report-scan-enable check-layout-all check-chains check-clock-tree check-routed-layout check-slvt check-power-sources power-sources
.PHONY: check-layout-faults check-chains-fault check-clock-tree-fault check-routed-layout-fault check-slvt-fault \
  check-power-sources-fault

check-layout-all: check-chains check-routed-layout check-slvt check-power-sources check-clock-tree
check-layout-faults: check-chains-fault check-clock-tree-fault check-routed-layout-fault check-slvt-fault \
  check-power-sources-fault

# Run a check on a deliberate fault, and pass only if it fails on that fault
define expect_fault
	mkdir -p $(CHECKS_DIR)
	if $(3) > $(CHECKS_DIR)/$(1).log 2>&1; then \
	  cat $(CHECKS_DIR)/$(1).log; echo "$(1): the check passed a deliberate fault"; exit 1; \
	fi
	cat $(CHECKS_DIR)/$(1).log
	grep -q "$(2)" $(CHECKS_DIR)/$(1).log || { echo "$(1): the check failed, but not on the fault"; exit 1; }
	echo "$(1): the check failed on its fault"
endef

check-chains:
	$(PYTHON) scripts/check_scan_chains.py --def $(DEF) --chains $(CHAINS) $(CHECK_LEFS) \
	  --core-chains $(CORE_CHAINS) --ring-chains $(RING_CHAINS)

check-chains-fault:
	$(call expect_fault,chains_fault,FAIL  every flop on a chain of its clock's domain,\
	  $(PYTHON) scripts/check_scan_chains.py --def tests/cases/chains_mixed_domain.def \
	  --chains tests/cases/chains_mixed_domain.txt $(CHECK_LEFS) --core-chains 1 --ring-chains 1)
	$(call expect_fault,chains_spare_fault,FAIL  no spare cell on a chain,\
	  $(PYTHON) scripts/check_scan_chains.py --def tests/cases/chains_spare_stitched.def \
	  --chains tests/cases/chains_spare_stitched.txt $(CHECK_LEFS) --core-chains 1 --ring-chains 1)

# Clock budgets at SS
INSERTION_MAX_PS ?= 350
SKEW_MAX_PS      ?= 80
MACRO_CLOCK_PINS ?= 42

check-clock-tree:
	mkdir -p $(CHECKS_DIR)
	for mode in func capture; do \
	  rm -f $(CHECKS_DIR)/clock_tree_$$mode.txt; \
	  ODB=$(ODB) SPEF=$(SPEF) MODE=$$mode THREADS=2 REPORT=$(CHECKS_DIR)/clock_tree_$$mode.txt \
	    $(OPENROAD) -exit -no_init scripts/measure_clock_tree.tcl 2>&1 | tee $(CHECKS_DIR)/clock_tree_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(PYTHON) scripts/check_clock_tree.py $(CHECKS_DIR)/clock_tree_func.txt $(CHECKS_DIR)/clock_tree_capture.txt \
	  --insertion-max $(INSERTION_MAX_PS) --skew-max $(SKEW_MAX_PS) --macro-pins $(MACRO_CLOCK_PINS)

check-clock-tree-fault:
	$(call expect_fault,clock_tree_fault,FAIL  func core_clk,\
	  $(PYTHON) scripts/check_clock_tree.py tests/cases/clock_tree_late_sink.txt --modes func \
	  --insertion-max $(INSERTION_MAX_PS) --skew-max $(SKEW_MAX_PS) --macro-pins $(MACRO_CLOCK_PINS))

# Crossing bounds of the synthesized netlist in every mode, against the launching period less the skew target
CROSSING_FAULT_DIR    := $(CHECKS_DIR)/crossing_bounds_fault
CHECK_CROSSING_BOUNDS := THREADS=2 SKEW_PS=$(SKEW_MAX_PS) $(OPENROAD) -exit -no_init scripts/check_crossing_bounds.tcl

.PHONY: check-crossing-bounds check-crossing-bounds-fault

check-crossing-bounds:
	$(CHECK_CROSSING_BOUNDS)

# The check must fail on crossings bounded to the capturing period, 1000 ps from core_clk into ring_clk
check-crossing-bounds-fault:
	mkdir -p $(CROSSING_FAULT_DIR)
	cp $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(CROSSING_FAULT_DIR)/
	sed -f tests/cases/pbx_common_long_crossing.sed constraints/pbx_common.sdc > $(CROSSING_FAULT_DIR)/pbx_common.sdc
	$(call expect_fault,crossing_bounds_fault,FAIL  func core_clk to ring_clk: [0-9]* of [0-9]* endpoints over,\
	  SDC_DIR=$(CROSSING_FAULT_DIR) $(CHECK_CROSSING_BOUNDS))

# Scan enable tree from its port to every SE pin, at SS and FF
report-scan-enable:
	mkdir -p $(CHECKS_DIR)
	for corner in ss ff; do \
	  ODB=$(ODB) SPEF=$(SPEF) CORNER=$$corner THREADS=2 REPORT=$(CHECKS_DIR)/scan_enable_$$corner.txt \
	    $(OPENROAD) -exit -no_init scripts/report_scan_enable.tcl > $(CHECKS_DIR)/scan_enable_$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/scan_enable_$$corner.log; exit 1; }; \
	  cat $(CHECKS_DIR)/scan_enable_$$corner.txt; \
	done

# Layout picture of the final database with the spare groups and the ten worst setup paths of each mode
PICTURE_WIDTH ?= 1000

picture:
	mkdir -p $(CHECKS_DIR)
	for mode in func capture shift; do \
	  ODB=$(ODB) SPEF=$(SPEF) MODE=$$mode COUNT=10 THREADS=2 REPORT=$(CHECKS_DIR)/worst_paths_$$mode.txt \
	    $(OPENROAD) -exit -no_init scripts/worst_paths.tcl > $(CHECKS_DIR)/worst_paths_$$mode.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/worst_paths_$$mode.log; exit 1; }; \
	done
	cat $(CHECKS_DIR)/worst_paths_func.txt $(CHECKS_DIR)/worst_paths_capture.txt $(CHECKS_DIR)/worst_paths_shift.txt \
	  > $(CHECKS_DIR)/worst_paths.txt
	cut -d' ' -f1-3 $(CHECKS_DIR)/worst_paths.txt
	$(PYTHON) scripts/plot_layout.py --def $(DEF) $(LEFS) --paths $(CHECKS_DIR)/worst_paths.txt \
	  --width $(PICTURE_WIDTH) --out $(CHECKS_DIR)/final_paths.png

ASPECT_TOLERANCE_PCT ?= 1

check-routed-layout:
	$(PYTHON) scripts/check_routed_layout.py --def $(DEF) $(CHECK_LEFS) --util-target $(CORE_UTIL) \
	  --util-band $(UTIL_BAND) --aspect-ratio $(ASPECT_RATIO) --aspect-tolerance $(ASPECT_TOLERANCE_PCT) \
	  --limits signoff/pbx.limits.toml

check-routed-layout-fault:
	$(call expect_fault,routed_layout_fault,FAIL  no signal wire or pin above M7: wires on M8,\
	  $(PYTHON) scripts/check_routed_layout.py --def tests/cases/layout_wire_on_m8.def $(CHECK_LEFS) \
	  --util-target $(CORE_UTIL) --util-band $(UTIL_BAND) --aspect-ratio $(ASPECT_RATIO) \
	  --limits signoff/pbx.limits.toml)
	grep -q "FAIL  no signal wire on M1" $(CHECKS_DIR)/routed_layout_fault.log

check-slvt:
	$(PYTHON) scripts/check_slvt_share.py --def $(DEF) $(CHECK_LEFS) --max $(SLVT_SHARE_MAX)

check-slvt-fault:
	$(call expect_fault,slvt_fault,FAIL  SLVT 2 of 4 standard cells,\
	  $(PYTHON) scripts/check_slvt_share.py --def tests/cases/slvt_heavy.def $(CHECK_LEFS) --max $(SLVT_SHARE_MAX))

# Bump plan of each rail
BUMP_PITCH_UM  ?= 40
BUMP_OFFSET_UM ?= 20
BUMP_PAD_UM    ?= 20
FEED_LAYER     ?= M9
POWER_SOURCES  := signoff/pbx.power.toml

# Write the feed points again whenever the outline or the power grid changes
power-sources:
	$(PYTHON) scripts/power_sources.py --def $(DEF) --layer $(FEED_LAYER) --pitch $(BUMP_PITCH_UM) \
	  --offset $(BUMP_OFFSET_UM) --pad $(BUMP_PAD_UM) --out $(POWER_SOURCES)

check-power-sources:
	$(PYTHON) scripts/power_sources.py --def $(DEF) --layer $(FEED_LAYER) --pitch $(BUMP_PITCH_UM) \
	  --offset $(BUMP_OFFSET_UM) --pad $(BUMP_PAD_UM) --check $(POWER_SOURCES)

check-power-sources-fault:
	$(call expect_fault,power_sources_fault,FAIL  VDD: 2 feed points,\
	  $(PYTHON) scripts/power_sources.py --def tests/cases/power_grid_straps.def --layer $(FEED_LAYER) \
	  --pitch $(BUMP_PITCH_UM) --offset $(BUMP_OFFSET_UM) --pad $(BUMP_PAD_UM) --check tests/cases/power_sources_off_strap.toml)

clean-flow:
	rm -rf $(BUILD_DIR)

# Placed database: legal macros and cells, supplies on the grid, and in each mode
# every constraint matching an object and no unconstrained endpoint
PLACED_ODB   ?= $(BUILD_DIR)/place.odb
PLACED_DIR   ?= $(CHECKS_DIR)/placed
PLACED_PARTS ?= layout func capture shift
CHECK_PLACED := $(OPENROAD) -exit -no_init scripts/check_placed.tcl

.PHONY: check-placed check-placed-faults check-placed-unmatched-fault check-placed-unconstrained-fault \
  check-placed-macro-fault check-placed-supply-fault

check-placed-faults: check-placed-unmatched-fault check-placed-unconstrained-fault check-placed-macro-fault \
  check-placed-supply-fault

check-placed:
	mkdir -p $(PLACED_DIR)
	failed=""; \
	for part in $(PLACED_PARTS); do \
	  ODB=$(PLACED_ODB) PART=$$part REPORT_DIR=$(PLACED_DIR) $(CHECK_PLACED) 2>&1 | tee $(PLACED_DIR)/$$part.log; \
	  test $${PIPESTATUS[0]} -eq 0 || failed="$$failed $$part"; \
	done; \
	test -z "$$failed" || { echo "check_placed failed in:$$failed"; exit 1; }

# The check must fail on a false path from a misspelled port
check-placed-unmatched-fault:
	$(call expect_fault,placed_unmatched_fault,FAIL  func: no warning while reading the constraints,\
	  ODB=$(PLACED_ODB) PART=func SDC=tests/cases/pbx_func_unmatched_port.sdc \
	  REPORT_DIR=$(CHECKS_DIR)/placed_unmatched_fault $(CHECK_PLACED))
	grep -q "port 'core_reset_n' not found" $(CHECKS_DIR)/placed_unmatched_fault.log

# The check must fail on an output without its output delay
check-placed-unconstrained-fault:
	$(call expect_fault,placed_unconstrained_fault,FAIL  func: every data endpoint constrained for setup,\
	  ODB=$(PLACED_ODB) PART=func SDC=tests/cases/pbx_func_open_output.sdc \
	  REPORT_DIR=$(CHECKS_DIR)/placed_unconstrained_fault $(CHECK_PLACED))
	grep -q -E "FAIL  func: every data endpoint .*: ring_error$$" $(CHECKS_DIR)/placed_unconstrained_fault.log

# The check must fail on a macro off its site, one turned to S, one over another and one outside the core
check-placed-macro-fault:
	mkdir -p $(CHECKS_DIR)
	ODB=$(PLACED_ODB) FAULT_ODB=$(CHECKS_DIR)/placed_illegal_macros.odb $(OPENROAD) -exit -no_init \
	  tests/cases/placed_illegal_macros.tcl
	$(call expect_fault,placed_macro_fault,FAIL  macros on the site and row grid: u_loopback,\
	  ODB=$(CHECKS_DIR)/placed_illegal_macros.odb PART=layout REPORT_DIR=$(CHECKS_DIR)/placed_macro_fault $(CHECK_PLACED))
	grep -q "FAIL  macros in N or FN: u_loopback" $(CHECKS_DIR)/placed_macro_fault.log
	grep -q "FAIL  macros apart: u_loopback" $(CHECKS_DIR)/placed_macro_fault.log
	grep -q "FAIL  macros inside the core: g_queue" $(CHECKS_DIR)/placed_macro_fault.log
	grep -q "FAIL  legal cell placement" $(CHECKS_DIR)/placed_macro_fault.log
	rm -f $(CHECKS_DIR)/placed_illegal_macros.odb

# The check must fail on a ground pin off its net and a cut VDD rail
check-placed-supply-fault:
	mkdir -p $(CHECKS_DIR)
	ODB=$(PLACED_ODB) FAULT_ODB=$(CHECKS_DIR)/placed_supply_cut.odb $(OPENROAD) -exit -no_init tests/cases/placed_supply_cut.tcl
	$(call expect_fault,placed_supply_fault,FAIL  grid of VDD reaches every cell,\
	  ODB=$(CHECKS_DIR)/placed_supply_cut.odb PART=layout REPORT_DIR=$(CHECKS_DIR)/placed_supply_fault $(CHECK_PLACED))
	grep -q -E "FAIL  [0-9]+ supply pins on VDD and VSS: .*/VSS" $(CHECKS_DIR)/placed_supply_fault.log
	rm -f $(CHECKS_DIR)/placed_supply_cut.odb

# Checks
SIGNOFF_CONFIG := signoff/pbx.toml
UNIT_TESTS     := fifo prefetch reset ingest merge ring

.PHONY: unit occ model bench signoff-function signoff-early ci

unit: occ
	for test in $(UNIT_TESTS); do \
	  echo "unit $$test"; \
	  bash tests/unit/$$test/run.sh $(BUILD_DIR)/unit/$$test || exit 1; \
	done

occ:
	bash tests/occ/run.sh $(BUILD_DIR)/occ

# Controllers of a netlist, four-state reset and scan shift, and their deliberate faults
NETLIST     ?= build/pbx/final.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SIM_DIR     ?= build/sim

.PHONY: occ-netlist occ-fault occ-netlist-fault sim-reset sim-reset-fault sim-scan sim-scan-fault

occ-netlist:
	OCC_NETLIST=$(NETLIST) bash tests/occ/run.sh $(SIM_DIR)/occ_netlist

# The check must fail on a controller without the quiet guard and on one that gives three pulses
occ-fault:
	mkdir -p $(SIM_DIR)
	for fault in pbx_occ_no_guard:'low phase of|neither a PLL nor a scan pulse' pbx_occ_three_pulses:'gave 3 PLL pulses'; do \
	  name=$${fault%%:*}; \
	  OCC_NETLIST= OCC=tests/cases/$$name.sv bash tests/occ/run.sh $(SIM_DIR)/occ_fault_$$name 2>&1 | tee $(SIM_DIR)/occ_fault_$$name.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "the controller check passed a deliberate fault: $$name"; exit 1; fi; \
	  grep -q -E "$${fault#*:}" $(SIM_DIR)/occ_fault_$$name.log || { echo "$$name failed for another reason"; exit 1; }; \
	  echo "$$name: failed as it must"; \
	done

# The check must fail on netlist controllers whose PLL gate is always enabled
occ-netlist-fault:
	mkdir -p $(SIM_DIR)
	OCC_NETLIST=$(NETLIST) CUT_FAULT=tests/cases/occ_cut_pll_gate_open.sed bash tests/occ/run.sh $(SIM_DIR)/occ_netlist_fault \
	  2>&1 | tee $(SIM_DIR)/occ_netlist_fault.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "the controller check passed a deliberate fault"; exit 1; fi
	grep -q -E 'low phase of|neither a PLL nor a scan pulse' $(SIM_DIR)/occ_netlist_fault.log
	echo "occ_cut_pll_gate_open: failed as it must"

sim-reset:
	bash tests/sim/reset.sh $(SIM_DIR)/reset

# The check must fail on a receiver whose ring_error has no reset
sim-reset-fault:
	mkdir -p $(SIM_DIR)
	RESET_REPLACE=rtl/pbx_receiver.sv=tests/cases/pbx_receiver_error_no_reset.sv bash tests/sim/reset.sh $(SIM_DIR)/reset_fault \
	  2>&1 | tee $(SIM_DIR)/reset_fault.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "the reset check passed a deliberate fault"; exit 1; fi
	grep -q 'unknown.*ring_error' $(SIM_DIR)/reset_fault.log
	echo "pbx_receiver_error_no_reset: failed as it must"

sim-scan:
	bash tests/sim/scan.sh $(NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan

# The check must fail on a chain list that is one stage short
sim-scan-fault:
	mkdir -p $(SIM_DIR)
	CHAINS_FAULT=tests/cases/scan_chains_short_ring2.sed bash tests/sim/scan.sh $(NETLIST) $(SCAN_CHAINS) \
	  $(SIM_DIR)/scan_fault 2>&1 | tee $(SIM_DIR)/scan_fault.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "the scan check passed a deliberate fault"; exit 1; fi
	grep -q -E '^ring2 .*FAIL' $(SIM_DIR)/scan_fault.log
	echo "scan_chains_short_ring2: failed as it must"

# Sustained workload and a ring full of pass-through flits, on the netlist with the kit's cell models
.PHONY: sim-netlist-rates sim-netlist-rates-fault

sim-netlist-rates:
	bash tests/sim/netlist_rates.sh $(NETLIST) $(SIM_DIR)/netlist_rates

# The runs must fail on a netlist whose ring output bits 40 and 41 are swapped
sim-netlist-rates-fault:
	mkdir -p $(SIM_DIR)
	NETLIST_FAULT=tests/cases/netlist_ring_out_swapped.sed BENCH_RUNS=workload bash tests/sim/netlist_rates.sh \
	  $(NETLIST) $(SIM_DIR)/netlist_rates_fault 2>&1 | tee $(SIM_DIR)/netlist_rates_fault.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "the netlist runs passed a deliberate fault"; exit 1; fi
	grep -q -E '^BENCH FAIL .*(pass-through flit|record [0-9a-f]+ to die)' $(SIM_DIR)/netlist_rates_fault.log
	echo "netlist_ring_out_swapped: failed as it must"

model:
	MODEL_BUILD=$(BUILD_DIR)/model bash model/run_models.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Whole sign-off from the sources: the layout to GDS, every signoff check, then the project's own
# checks and their deliberate faults. It takes hours and runs outside CI.
OWN_CHECKS ?= check-floorplan check-placed check-crossing-bounds check-chains check-routed-layout check-slvt check-power-sources check-clock-tree \
  report-scan-enable check-abstract check-views occ occ-netlist sim-reset sim-scan sim-netlist-rates \
  check-floorplan-fault check-placed-faults check-crossing-bounds-fault check-layout-faults check-abstract-fault check-views-fault occ-fault \
  occ-netlist-fault sim-reset-fault sim-scan-fault sim-netlist-rates-fault

.PHONY: signoff
signoff:
	$(PYTHON) scripts/run_signoff.py --config $(SIGNOFF_CONFIG) --checks $(OWN_CHECKS) $(SIGNOFF_ARGS)

signoff-early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.odb --out build/signoff/early

# CI runs the function checks and the flow through placement side by side. The flow's thread
# count is pinned, so that the placement and the run time compare between landings.
CI_THREADS ?= 3

ci:
	python3 scripts/run_ci.py --threads $(CI_THREADS)

# Hand-off views of the final database: abstract, timing models, netlists, parasitics, constraints and GDS.
# The target never starts a flow stage: it stops when a final view is missing. The kit has one RC rule
# set, so the one extraction is handed over under the name of each corner.
VIEWS_DIR     := $(BUILD_DIR)/views
VIEWS_MODES   := func shift capture
VIEWS_CORNERS := ss tt ff
VIEWS_JOBS    ?= 2
VIEWS_THREADS ?= 2
VIEWS_LOAD_FF ?= 4
# The 5% OCV of constraints/pbx_common.sdc, on the change of an output arc away from the flat load
VIEWS_OCV     ?= 0.05
VIEWS_SESSIONS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_RUN     := $(OPENROAD) -exit -no_init flow/views.tcl
CHECK_ABSTRACT := PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) $(OPENROAD) -exit -no_init scripts/check_abstract.tcl

.PHONY: views views-update check-abstract check-abstract-fault check-views check-views-fault

# Typical corner of the cells. The register files have one typical view, which every corner uses.
$(BUILD_DIR)/lib/tt/.done:
	mkdir -p $(@D)
	for vt in $(VT_FLAVORS); do \
	  for lib in AO_$${vt}VT_TT_nldm_211120 INVBUF_$${vt}VT_TT_nldm_220122 OA_$${vt}VT_TT_nldm_211120 \
	      SIMPLE_$${vt}VT_TT_nldm_211120 SEQ_$${vt}VT_TT_nldm_220123; do \
	    zcat -f $(LIB_DIR)/asap7sc7p5t_$$lib.lib* > $(@D)/asap7sc7p5t_$$lib.lib; \
	  done; \
	done
	for macro in $(MACRO_MASTERS); do cp $(LIB_DIR)/$$macro.lib $(@D)/$$macro.lib; done
	touch $@

views: $(BUILD_DIR)/lib/.done $(BUILD_DIR)/lib/tt/.done
	for view in final.odb final.v final.spef final.gds; do \
	  test -f $(BUILD_DIR)/$$view || { echo "views: no $(BUILD_DIR)/$$view, build it with make gds first"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	export VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS); \
	start=$$(date +%s); \
	echo "views: abstract and netlist with supplies"; \
	VIEWS_PASS=abstract $(VIEWS_RUN) > $(VIEWS_DIR)/logs/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }; \
	for session in $(VIEWS_SESSIONS); do echo flat $$session; echo model $$session; done \
	  | xargs -P $(VIEWS_JOBS) -L 1 bash -c 'echo "views: $$0 $$1"; \
	      VIEWS_PASS=$$0 MODE=$${1%_*} CORNER=$${1#*_} $(VIEWS_RUN) > $(VIEWS_DIR)/logs/$$0_$$1.log 2>&1 \
	      || { tail -20 $(VIEWS_DIR)/logs/$$0_$$1.log; echo "views: $$0 $$1 failed"; exit 255; }' || exit 1; \
	echo "views: sessions took $$(( $$(date +%s) - start )) s"
	if grep -l -E 'STA-03(49|51|54|61|63|66)' $(VIEWS_DIR)/logs/*.log; then \
	  echo "views: a constraint matches nothing"; exit 1; \
	fi
	ABSTRACT=$(VIEWS_DIR)/pbx.lef MACRO=$(DESIGN) $(CHECK_ABSTRACT) > $(VIEWS_DIR)/logs/check_abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/check_abstract.log; exit 1; }
	grep "check_abstract: PASS" $(VIEWS_DIR)/logs/check_abstract.log
	for session in $(VIEWS_SESSIONS); do \
	  $(PYTHON) scripts/bound_views.py --raw $(VIEWS_DIR)/work/$$session/model.lib \
	    --figures $(VIEWS_DIR)/work/$$session/flat.txt $(VIEWS_DIR)/work/$$session/pin.txt \
	    --mode $${session%_*} --corner $${session#*_} --load $(VIEWS_LOAD_FF) --ocv $(VIEWS_OCV) \
	    --late $(VIEWS_DIR)/pbx_$${session}_late.lib --early $(VIEWS_DIR)/pbx_$${session}_early.lib || exit 1; \
	done
	$(PYTHON) scripts/compare_views.py --views $(VIEWS_DIR) --sessions $(VIEWS_SESSIONS) --load $(VIEWS_LOAD_FF) \
	  --out $(VIEWS_DIR)/compare.txt
	cp $(BUILD_DIR)/final.spef $(VIEWS_DIR)/pbx_ss.spef
	ln -f $(VIEWS_DIR)/pbx_ss.spef $(VIEWS_DIR)/pbx_tt.spef
	ln -f $(VIEWS_DIR)/pbx_ss.spef $(VIEWS_DIR)/pbx_ff.spef
	cp $(BUILD_DIR)/final.v $(VIEWS_DIR)/pbx.v
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/pbx.gds
	cd $(VIEWS_DIR) && sha256sum pbx* compare.txt > manifest.sha256 && ls -l pbx* compare.txt

# Write the views again and copy the abstract and the timing models into the repository
views-update: views
	mkdir -p views
	rm -f views/pbx.lef views/pbx_*.lib
	cp $(VIEWS_DIR)/pbx.lef $(foreach session,$(VIEWS_SESSIONS),$(VIEWS_DIR)/pbx_$(session)_late.lib \
	  $(VIEWS_DIR)/pbx_$(session)_early.lib) views/
	git status --short views

check-abstract:
	ABSTRACT=$(VIEWS_DIR)/pbx.lef MACRO=$(DESIGN) $(CHECK_ABSTRACT)

# The check must fail on an abstract whose obstruction stands one pitch from a pin
check-abstract-fault:
	$(call expect_fault,abstract_fault,No access point for u_block/a ,\
	  ABSTRACT=tests/cases/abstract_crowded_pin.lef MACRO=crowded $(CHECK_ABSTRACT))

# Every port of the built models against the flat timing, in each mode and at each corner
check-views:
	mkdir -p $(CHECKS_DIR)/views
	$(PYTHON) scripts/compare_views.py --views $(VIEWS_DIR) --work $(CHECKS_DIR)/views --sessions $(VIEWS_SESSIONS) \
	  --load $(VIEWS_LOAD_FF) --out $(CHECKS_DIR)/views/compare.txt

# The comparison must fail on an early model whose bin_valid arc comes later than the flat timing
check-views-fault:
	mkdir -p $(CHECKS_DIR)/views_fault
	cp $(VIEWS_DIR)/pbx_func_ss_late.lib $(CHECKS_DIR)/views_fault/
	sed -f tests/cases/views_early_bin_valid_late.sed $(VIEWS_DIR)/pbx_func_ss_early.lib \
	  > $(CHECKS_DIR)/views_fault/pbx_func_ss_early.lib
	$(call expect_fault,views_fault,FAIL  func_ss bin_valid output_min core_clk rise/rise: model 900.000 ps and 900.000 ps at the top,\
	  $(PYTHON) scripts/compare_views.py --views $(VIEWS_DIR) --libs $(CHECKS_DIR)/views_fault \
	  --work $(CHECKS_DIR)/views_fault --sessions func_ss --load $(VIEWS_LOAD_FF) --out $(CHECKS_DIR)/views_fault/compare.txt)
