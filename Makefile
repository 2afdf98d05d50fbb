# Monteria-EQ implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

# Sources as design.json lists them, else every file in rtl/
RTL_FILES := $(shell python3 -c 'import glob, json; print(" ".join(sorted(f for p in json.load(open("design.json"))["files"] for f in glob.glob(p))))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
SDC := constraints/monteria_eq.sdc

OPENROAD := openroad -exit -no_splash -threads $(NUM_CORES)
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/monteria_eq/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))"

# Inputs of each stage, hashed into its stamp
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(SDC)
PLACE_INPUTS := $(BUILD)/2_floorplan.def flow/setup.tcl flow/place.tcl flow/scan.tcl $(SDC)
CHECK_INPUTS := $(BUILD)/2_floorplan.def $(BUILD)/3_place.def scripts/check_floorplan.py flow/setup.tcl flow/check.tcl flow/image.py $(SDC)

.PHONY: synth floorplan place clean-flow FORCE

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.checked

# Rewrite a stamp only when the hash of the stage's inputs changes, so make redoes a stage on content, not dates
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(FLOW_HOME) $(PDK_ROOT) $(NUM_CORES)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/place.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(STAMPS)/check.sha: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(CHECK_INPUTS))

# Synthesis by the flow engine, then the cell count without buffers and ties
$(BUILD)/1_synth.odb: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "flow: synthesis of $(words $(RTL_FILES)) files"
	$(ORFS) clean_synth synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@.new
	SYNTH_ODB=$@.new $(OPENROAD) flow/synth_report.tcl 2>&1 | tee $(LOGS)/1_synth_report.log
	mv $@.new $@

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	SYNTH_ODB=$(BUILD)/1_synth.odb $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Checks that CI relies on: constraints in both modes, SRAMs, placement and supplies; then the picture
$(BUILD)/3_place.checked: $(STAMPS)/check.sha
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode CHECK_ODB=$(BUILD)/3_place.odb $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/3_check_$$mode.log; \
	done
	python3 scripts/check_floorplan.py $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def 2>&1 | tee $(LOGS)/3_check_floorplan.log
	klayout -zz -r flow/image.py -rd layout=$(BUILD)/3_place.def -rd png=$(REPORTS)/3_place.png
	touch $@

clean-flow:
	rm -rf $(BUILD)
