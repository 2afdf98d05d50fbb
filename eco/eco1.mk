# Release 1.2 functional ECO

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_BUILD := $(ECO1)/flow
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_LOGS := $(ECO1_BUILD)/logs
ECO1_VIEWS := $(ECO1)/views
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/test.patch)
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

ECO1_ORFS_WORK := $(CURDIR)/$(ECO1)/orfs
ECO1_ORFS := $(call orfs,$(ECO1_ORFS_WORK),$(ECO1_RTL_FILES))

# Flow scripts that the given Tcl files source, and those that they source in turn
tcl_sources = $(sort $(foreach script,$(filter $(wildcard flow/*.tcl),$(addprefix flow/,$(shell grep -hE '^\s*source\s' $(1) /dev/null | grep -oE '[A-Za-z0-9_]+\.tcl'))),$(script) $(call tcl_sources,$(script))))
ECO1_FLOW_SCRIPTS := $(call tcl_sources,$(wildcard eco/*.tcl))

# Inputs of each step, hashed into its stamp
ECO1_SRC_INPUTS := $(shell find rtl tb model -type f ! -name '*.pyc' | sort) $(ECO1_PATCHES)
ECO1_SYNTH_INPUTS := $(ECO1_RTL_FILES) flow/config.mk
ECO1_ECO_INPUTS := $(BUILD)/6_final.odb $(ECO1_BUILD)/1_synth.v $(wildcard eco/*.tcl) $(ECO1_FLOW_SCRIPTS) scripts/check_clock_wires.tcl $(SDC)
ECO1_FINISH_INPUTS := $(ECO1_BUILD)/5_eco.odb flow/setup.tcl flow/post_place.tcl flow/finish.tcl $(SDC)
ECO1_GDS_INPUTS := $(ECO1_BUILD)/6_final.def flow/image.py

.PHONY: eco1-src eco1-synth eco1 eco1-views eco1-lef

eco1-src: $(ECO1_SRC)/patches.log
eco1-synth: $(ECO1_BUILD)/1_synth.odb $(ECO1_BUILD)/registers.checked
eco1: $(ECO1_BUILD)/6_final.gds $(ECO1_BUILD)/reports/eco1_map.png

$(ECO1_STAMPS)/%.sha: private STAMPS := $(ECO1_STAMPS)

$(ECO1_STAMPS)/eco1_src.sha: FORCE
	$(call stamp,$(ECO1_SRC_INPUTS))

$(ECO1_STAMPS)/eco1_synth.sha: $(ECO1_SRC)/patches.log FORCE
	$(call stamp,$(ECO1_SYNTH_INPUTS))

$(ECO1_STAMPS)/eco1_eco.sha: $(BUILD)/6_final.odb $(ECO1_BUILD)/1_synth.odb $(ECO1_BUILD)/registers.checked FORCE
	$(call stamp,$(ECO1_ECO_INPUTS))

$(ECO1_STAMPS)/eco1_finish.sha: $(ECO1_BUILD)/5_eco.odb FORCE
	$(call stamp,$(ECO1_FINISH_INPUTS))

$(ECO1_STAMPS)/eco1_gds.sha: $(ECO1_BUILD)/6_final.odb FORCE
	$(call stamp,$(ECO1_GDS_INPUTS))

# Copy the sources and apply the patches, exactly or not at all. The synthesis takes the
# files that design.json lists, so a patch may not add an RTL file.
$(ECO1_SRC)/patches.log: $(ECO1_STAMPS)/eco1_src.sha
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	cp -r rtl tb model $(ECO1_SRC).new/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -p1 -d $(ECO1_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "eco1: $$patch does not apply"; exit 1; }; \
	done 2>&1 | tee $(ECO1_SRC).new/patches.log
	extra=$$(cd $(ECO1_SRC).new && ls rtl/*.sv | grep -vxF "$$(printf '%s\n' $(RTL_FILES))" || true); \
	if [ -n "$$extra" ]; then echo "eco1: the patches add $$extra, which design.json does not list"; exit 1; fi
	mv $(ECO1_SRC).new $(ECO1_SRC)

$(ECO1_BUILD)/1_synth.odb: $(ECO1_STAMPS)/eco1_synth.sha
	$(call synthesize,$(ECO1_BUILD),$(ECO1_ORFS),$(ECO1_ORFS_WORK)/results/ihp-sg13g2/monteria_eq/base,$(ECO1_RTL_FILES),FLOW_BUILD=$(ECO1_BUILD))

# Compare the register names with release 1.1's synthesis, since the ECO adds no register
$(ECO1_BUILD)/registers.checked: $(ECO1_BUILD)/1_synth.odb $(BUILD)/1_synth.odb scripts/check_registers.py
	python3 scripts/check_registers.py $(BUILD)/1_synth.v $(ECO1_BUILD)/1_synth.v 2>&1 | tee $(ECO1_LOGS)/1_registers.log
	touch $@

# The change is mapped and routed at a pinned four threads, since the router's result
# follows the thread count, so that the run repeats the trial on a copy (run eco1t).
# Extraction runs in a session of its own, as in the flow's routed ECO, and the cone's
# timing is then checked and repaired within the cone. A database whose clock wires
# changed is kept as 5_eco.rejected.odb for inspection.
ECO1_THREADS := 4
$(ECO1_BUILD)/5_eco.odb: $(ECO1_STAMPS)/eco1_eco.sha
	@mkdir -p $(ECO1_LOGS) $(ECO1_BUILD)/reports
	rm -f $@ $(ECO1_BUILD)/5_eco1.odb $(ECO1_BUILD)/5_eco.rejected.odb
	FLOW_BUILD=$(ECO1_BUILD) ECO_START=$(BUILD)/6_final.odb ECO_OUT=$(ECO1_BUILD)/5_eco1.odb ECO_CHANGES=$(ECO1_BUILD)/changes.txt \
		openroad -exit -no_splash -threads $(ECO1_THREADS) eco/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/5_eco1.log
	EXTRACT_ODB=$(ECO1_BUILD)/5_eco1.odb EXTRACT_SPEF=$(ECO1_BUILD)/eco1 $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO1_LOGS)/5_eco1_extract.log
	FLOW_BUILD=$(ECO1_BUILD) ECO_IN=$(ECO1_BUILD)/5_eco1.odb ECO_SPEF=$(ECO1_BUILD)/eco1 ECO_OUT=$@.new \
		$(OPENROAD) eco/eco1_repair.tcl 2>&1 | tee $(ECO1_LOGS)/5_eco1_repair.log
	@test -s $@.new || { echo "eco1: eco/eco1_repair.tcl wrote no $@.new"; exit 1; }
	CLOCK_WIRES_BEFORE=$(BUILD)/6_final.odb CLOCK_WIRES_AFTER=$@.new $(OPENROAD) scripts/check_clock_wires.tcl 2>&1 \
		| tee $(ECO1_LOGS)/5_eco_clock_wires.log || { mv $@.new $(ECO1_BUILD)/5_eco.rejected.odb; exit 1; }
	rm -f $(ECO1_BUILD)/eco1_*.spef
	mv $@.new $@

# The changed area, with the new cells and the rewired registers marked
$(ECO1_BUILD)/reports/eco1_map.png: $(ECO1_BUILD)/6_final.odb flow/unit_cells.tcl eco/eco1_map.py
	UNITS_ODB=$(ECO1_BUILD)/6_final.odb UNITS_TABLE=$(ECO1_BUILD)/6_units.tsv $(OPENROAD) flow/unit_cells.tcl 2>&1 | tee $(ECO1_LOGS)/6_units.log
	klayout -zz -r eco/eco1_map.py -rd table=$(ECO1_BUILD)/6_units.tsv -rd changes=$(ECO1_BUILD)/changes.txt -rd png=$@ \
		-rd title="ECO 1 on release 1.1, $(PICTURE_RUN): the register block's area" 2>&1 | tee -a $(ECO1_LOGS)/6_units.log

$(ECO1_BUILD)/6_final.odb: $(ECO1_STAMPS)/eco1_finish.sha
	FLOW_BUILD=$(ECO1_BUILD) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO1_LOGS)/6_finish.log

$(ECO1_BUILD)/6_final.gds: $(ECO1_STAMPS)/eco1_gds.sha
	$(call stream_gds,$(ECO1_BUILD))

# Views of the ECO, as make views writes release 1.1's
ECO1_VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/monteria_eq_$(corner).spef)
ECO1_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/monteria_eq_$(corner).lib)
ECO1_VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(ECO1_VIEWS)/monteria_eq_$(mode).sdc)
ECO1_MODEL_SDC := $(ECO1_BUILD)/monteria_eq_model.sdc

eco1-views: $(ECO1_VIEWS)/monteria_eq.gds $(ECO1_VIEWS)/monteria_eq.v $(ECO1_VIEW_SDCS) $(ECO1_VIEW_LIBS) $(ECO1_VIEWS)/checked

$(ECO1_VIEWS)/monteria_eq.gds: $(ECO1_BUILD)/6_final.gds
	@mkdir -p $(ECO1_VIEWS)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(ECO1_VIEWS)/monteria_eq.v $(ECO1_VIEWS)/monteria_eq_pwr.v $(ECO1_VIEWS)/monteria_eq.lef $(ECO1_VIEW_SPEFS) &: $(ECO1_BUILD)/6_final.odb flow/setup.tcl flow/post_place.tcl flow/views.tcl flow/views_spef.tcl
	@mkdir -p $(ECO1_LOGS)
	FLOW_BUILD=$(ECO1_BUILD) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO1_LOGS)/views.log

$(ECO1_VIEWS)/monteria_eq_func.sdc $(ECO1_MODEL_SDC) &: $(ECO1_BUILD)/6_final.odb $(SDC) flow/views_setup.tcl flow/views_sdc.tcl
	@mkdir -p $(ECO1_LOGS)
	FLOW_BUILD=$(ECO1_BUILD) SIGNOFF_MODE=func $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(ECO1_LOGS)/views_sdc_func.log

$(ECO1_VIEWS)/monteria_eq_shift.sdc: $(ECO1_BUILD)/6_final.odb $(SDC) flow/views_setup.tcl flow/views_sdc.tcl
	@mkdir -p $(ECO1_LOGS)
	FLOW_BUILD=$(ECO1_BUILD) SIGNOFF_MODE=shift $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(ECO1_LOGS)/views_sdc_shift.log

$(ECO1_VIEWS)/monteria_eq_%.lib: $(ECO1_VIEWS)/monteria_eq_%.spef $(ECO1_MODEL_SDC) flow/views_setup.tcl flow/views_lib.tcl
	FLOW_BUILD=$(ECO1_BUILD) VIEWS_CORNER=$* $(OPENROAD) flow/views_lib.tcl 2>&1 | tee $(ECO1_LOGS)/views_lib_$*.log

# The pins are frozen, so the ECO's abstract must equal release 1.1's committed one
define same_lef
	@echo "eco1: comparing $(1) with views/monteria_eq.lef"
	@if cmp -s views/monteria_eq.lef $(1); then \
		echo "LEF PASS: $(1) equals views/monteria_eq.lef"; \
	else \
		diff views/monteria_eq.lef $(1) | head -n 20 || true; \
		echo "LEF FAIL: $(1) differs from views/monteria_eq.lef in $$(diff views/monteria_eq.lef $(1) | grep -c '^[<>]') lines"; \
		exit 1; \
	fi
endef

$(ECO1_VIEWS)/checked: $(ECO1_VIEWS)/monteria_eq.lef views/monteria_eq.lef $(ECO1_VIEW_LIBS) scripts/check_liberty.tcl
	$(call same_lef,$(ECO1_VIEWS)/monteria_eq.lef)
	status=0; for corner in $(VIEW_CORNERS); do \
		FLOW_BUILD=$(ECO1_BUILD) VIEWS_CORNER=$$corner $(OPENROAD) scripts/check_liberty.tcl 2>&1 | tee $(ECO1_LOGS)/check_liberty_$$corner.log || status=1; \
	done; exit $$status
	touch $@

# ECO1_LEF points the comparison at another abstract, such as a case in tests/cases
ECO1_LEF ?= $(ECO1_VIEWS)/monteria_eq.lef
eco1-lef: $(ECO1_LEF)
	$(call same_lef,$(ECO1_LEF))

# Own checks on the ECO's database, run by make signoff after the sign-off command
ECO1_CONFIG ?= signoff/monteria_eq_eco1.toml
ECO1_OWN := $(ECO1)/own
ECO1_OWN_CHECKS := eco1-own-clock-tree eco1-own-trunk eco1-own-idle-ratio eco1-own-scan-shift eco1-own-floorplan eco1-own-reset-x
.PHONY: $(ECO1_OWN_CHECKS)

eco1-own-clock-tree:
	CLOCK_ODB=$(ECO1_BUILD)/6_final.odb CLOCK_REPORT=$(ECO1_OWN)/clock_tree.rpt CLOCK_SIGNOFF=build/signoff/monteria_eq_eco1/report.json \
		$(OPENROAD) scripts/clock_tree_report.tcl

eco1-own-trunk:
	TRUNK_ODB=$(ECO1_BUILD)/6_final.odb TRUNK_REPORT=$(ECO1_OWN)/trunk.rpt $(OPENROAD) scripts/trunk_report.tcl

eco1-own-idle-ratio:
	BUILD_DIR=$(CURDIR)/$(ECO1)/power scripts/idle_ratio.sh $(ECO1_BUILD)/6_final.v

eco1-own-scan-shift:
	BUILD_DIR=$(CURDIR)/$(ECO1)/scan JOBS=$(NUM_CORES) scripts/check_scan_shift.sh $(ECO1_BUILD)/6_final.v

# The ECO keeps release 1.1's floorplan, and its final database stands in for the placement
eco1-own-floorplan:
	python3 scripts/check_floorplan.py $(BUILD)/2_floorplan.def --placed $(ECO1_BUILD)/6_final.def

# The reset X check takes a patch on rtl/ rather than a folder, and builds in build/xprop/rtl
eco1-own-reset-x:
	scripts/check_reset_x.sh eco/rtl.patch
