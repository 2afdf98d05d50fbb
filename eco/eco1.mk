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
eco1: $(ECO1_BUILD)/6_final.gds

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

# The ECO script starts from release 1.1's final database and writes 5_eco.odb. A database
# whose clock wires changed is kept as 5_eco.rejected.odb for inspection. The result is
# touched because a copied database keeps the date of its start.
$(ECO1_BUILD)/5_eco.odb: $(ECO1_STAMPS)/eco1_eco.sha
	@mkdir -p $(ECO1_LOGS)
	rm -f $@ $(ECO1_BUILD)/5_eco.rejected.odb
	FLOW_BUILD=$(ECO1_BUILD) ECO_START=$(BUILD)/6_final.odb $(OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/5_eco.log
	@test -s $@ || { echo "eco1: eco/eco1.tcl wrote no $@"; exit 1; }
	CLOCK_WIRES_BEFORE=$(BUILD)/6_final.odb CLOCK_WIRES_AFTER=$@ $(OPENROAD) scripts/check_clock_wires.tcl 2>&1 \
		| tee $(ECO1_LOGS)/5_eco_clock_wires.log || { mv $@ $(ECO1_BUILD)/5_eco.rejected.odb; exit 1; }
	touch $@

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
