# Ponza-PBX build

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
include flow/config.mk

YOSYS      ?= yosys
OPENROAD   ?= openroad
PYTHON     ?= python3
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

LOGS    := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
TIME    := /usr/bin/time -f '%e s %M kB' -o
LEFS    := $(foreach vt,$(VT_FLAVORS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach macro,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(macro).lef)

export DESIGN MAP_ENTRIES BUILD_DIR THREADS PLATFORM_DIR LIB_DIR TECH_LEF VT_FLAVORS MACRO_MASTERS
export SYNTH_PERIOD_PS FLOP_VT ABC_VT_FLAVORS DONT_USE_CELLS SLVT_SHARE_MAX ABC_SCRIPT RTL_FILES RTL_INCLUDES
export CORE_UTIL UTIL_BAND ASPECT_RATIO GROWTH_PCT CORE_MARGIN_UM MACRO_HALO_UM PIN_CHANNEL_UM PAIR_GAP_UM
export INGEST_BAND_PCT MERGE_BAND_PCT RING_BAND_MIN_UM RING_PIN_PITCH_UM OCC_OFFSET_UM TAP_DISTANCE_UM TOP_ROUTING PLACE_DENSITY SETUP_MARGIN_PS HOLD_MARGIN_PS
export CTS_BUFFERS CTS_ROOT_BUFFER CLOCK_PORT_BUFFER CTS_WIRE_LAYER CORE_CHAINS RING_CHAINS

.PHONY: all synth floorplan scan place cts_trial report-place report-cts_trial check-floorplan check-floorplan-fault clean-flow

all: cts_trial check-floorplan check-floorplan-fault

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/place.odb
cts_trial: $(BUILD_DIR)/cts_trial.odb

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

$(BUILD_DIR)/cts_trial.odb: $(BUILD_DIR)/place.odb flow/cts_trial.tcl flow/report.tcl flow/common.tcl $(SDC_FILES) \
    scripts/report_clock_tree.tcl
	for pass in build shift func; do \
	  CTS_PASS=$$pass $(TIME) $(LOGS)/cts_trial_$$pass.time $(OPENROAD) -exit -no_init flow/cts_trial.tcl 2>&1 \
	    | tee $(LOGS)/cts_trial_$$pass.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(call report_modes,cts_trial)
	for mode in func capture; do \
	  MODE=$$mode $(OPENROAD) -exit -no_init scripts/report_clock_tree.tcl > $(LOGS)/cts_trial_clock_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/cts_trial_clock_$$mode.log; exit 1; }; \
	  cat $(REPORTS)/cts_trial_$$mode.clock_tree.txt; \
	done
	$(PYTHON) scripts/plot_layout.py --def $(BUILD_DIR)/cts_trial.def $(LEFS) --out $(REPORTS)/cts_trial.png

report-place report-cts_trial: report-%:
	$(call report_modes,$*)

check-floorplan: $(BUILD_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/place.def --chains $(BUILD_DIR)/scan_chains.txt \
	  --config flow/config.mk $(LEFS)

# The check must fail on a floorplan with one macro turned away from its pair
check-floorplan-fault:
	mkdir -p $(LOGS)
	if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_unfaced_macro.def --config flow/config.mk \
	    $(LEFS) --checks outline,macros > $(LOGS)/check_floorplan_fault.log; then \
	  cat $(LOGS)/check_floorplan_fault.log; echo "check_floorplan passed a deliberate fault"; exit 1; \
	fi
	grep "FAIL  macros face each other" $(LOGS)/check_floorplan_fault.log

clean-flow:
	rm -rf $(BUILD_DIR)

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

model:
	MODEL_BUILD=$(BUILD_DIR)/model bash model/run_models.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

signoff-early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.odb --out build/signoff/early

ci:
	python3 scripts/run_ci.py
