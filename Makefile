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
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) WORK_HOME=$(1) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(2))"
ORFS := $(call orfs,$(ORFS_WORK),$(RTL_FILES))

# Inputs of each stage, hashed into its stamp
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl scripts/spare_grid.py scripts/check_spares.py $(SDC)
PLACE_INPUTS := $(BUILD)/2_floorplan.def flow/setup.tcl flow/place.tcl flow/scan.tcl $(SDC)
CHECK_INPUTS := $(BUILD)/2_floorplan.def $(BUILD)/3_place.def scripts/check_floorplan.py scripts/check_spares.py scripts/spare_grid.py scripts/spare_list.py scripts/high_fanout.tcl flow/setup.tcl flow/check.tcl flow/image.py $(SDC)
CTS_INPUTS := $(BUILD)/3_place.odb flow/setup.tcl flow/post_place.tcl flow/cts.tcl $(SDC)
ROUTE_INPUTS := $(BUILD)/4_cts.odb flow/setup.tcl flow/post_place.tcl flow/route.tcl $(SDC)
DROUTE_INPUTS := $(BUILD)/5_1_grt.odb flow/setup.tcl flow/post_place.tcl flow/trunk_wires.tcl flow/trunk_route.tcl flow/droute.tcl
ECO_INPUTS := $(BUILD)/5_route.odb flow/setup.tcl flow/post_place.tcl flow/extract.tcl flow/trunk_wires.tcl flow/eco_rounds.sh flow/eco.tcl scripts/check_clock_wires.tcl $(SDC)
FINISH_INPUTS := $(BUILD)/5_eco.odb flow/setup.tcl flow/post_place.tcl flow/finish.tcl $(SDC)
GDS_INPUTS := $(BUILD)/6_final.def flow/image.py

.PHONY: synth floorplan place cts route droute eco finish gds signoff formal clean-flow FORCE

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.checked
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_1_grt.odb $(REPORTS)/5_congestion.png
droute: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds $(REPORTS)/6_units.png $(REPORTS)/5_congestion.png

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

$(STAMPS)/cts.sha: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(STAMPS)/route.sha: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(STAMPS)/droute.sha: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(DROUTE_INPUTS))

$(STAMPS)/eco.sha: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(STAMPS)/finish.sha: $(BUILD)/5_eco.odb FORCE
	$(call stamp,$(FINISH_INPUTS))

$(STAMPS)/gds.sha: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(GDS_INPUTS))

# Synthesis by the flow engine, then the cell count without buffers and ties. Arguments:
# build folder, engine call, engine results, sources, environment of the report session
define synthesize
	@mkdir -p $(1)/logs $(1)/reports
	@echo "flow: synthesis of $(words $(4)) files"
	$(2) clean_synth synth 2>&1 | tee $(1)/logs/1_synth.log
	cp $(3)/1_2_yosys.v $(1)/1_synth.v
	cp $(3)/1_synth.odb $@.new
	$(if $(5),$(5) )SYNTH_ODB=$@.new $(OPENROAD) flow/synth_report.tcl 2>&1 | tee $(1)/logs/1_synth_report.log
	mv $@.new $@
endef

$(BUILD)/1_synth.odb: $(STAMPS)/synth.sha
	$(call synthesize,$(BUILD),$(ORFS),$(ORFS_RESULTS),$(RTL_FILES))

# Spare groups must come through synthesis and the floorplan whole
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	SYNTH_ODB=$(BUILD)/1_synth.odb $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	python3 scripts/check_spares.py --netlist $(BUILD)/1_synth.v --def $(BUILD)/2_floorplan.def 2>&1 | tee $(LOGS)/2_check_spares.log

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Checks that CI relies on: constraints in both modes, SRAMs, placement and supplies; then the picture
$(BUILD)/3_place.checked: $(STAMPS)/check.sha
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode CHECK_ODB=$(BUILD)/3_place.odb $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/3_check_$$mode.log; \
	done
	python3 scripts/check_spares.py --netlist $(BUILD)/1_synth.v --def $(BUILD)/3_place.def --repaired 2>&1 | tee $(LOGS)/3_check_spares.log
	python3 scripts/check_floorplan.py $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def 2>&1 | tee $(LOGS)/3_check_floorplan.log
	python3 scripts/spare_list.py $(BUILD)/3_place.def $(REPORTS)/3_spare_list.tsv
	klayout -zz -r flow/image.py -rd layout=$(BUILD)/3_place.def -rd png=$(REPORTS)/3_place.png
	HIGH_FANOUT_ODB=$(BUILD)/3_place.odb HIGH_FANOUT_REPORT=$(REPORTS)/3_high_fanout.rpt \
		$(OPENROAD) scripts/high_fanout.tcl 2>&1 | tee $(LOGS)/3_high_fanout.log
	touch $@

# Clock tree, then timing repair with propagated clocks
$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(BUILD)/5_1_grt.odb: $(STAMPS)/route.sha
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# Trunks first, alone on Metal4 and Metal5, then every other net around them
$(BUILD)/5_route.odb: $(STAMPS)/droute.sha
	$(OPENROAD) flow/trunk_route.tcl 2>&1 | tee $(LOGS)/5_trunk.log
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/5_route.log

# Repair rounds on the routed database, each against its own extraction, until the
# margins hold or the rounds run out; the stage keeps the best round read (flow/eco_rounds.sh)
ECO_ROUNDS := $(shell sed -n 's/^set eco_rounds //p' flow/post_place.tcl)
$(BUILD)/5_eco.odb: $(STAMPS)/eco.sha
	OPENROAD="$(OPENROAD)" LOGS=$(LOGS) flow/eco_rounds.sh $(BUILD) $(ECO_ROUNDS)
	CLOCK_WIRES_BEFORE=$(BUILD)/5_route.odb CLOCK_WIRES_AFTER=$(BUILD)/eco/best.odb \
		$(OPENROAD) scripts/check_clock_wires.tcl 2>&1 | tee $(LOGS)/5_eco_clock_wires.log
	cp $(BUILD)/eco/best.odb $@

$(BUILD)/6_final.odb: $(STAMPS)/finish.sha
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log

# Stream out with the kit's layer table; the LEF paths in the .lyt count from the DEF's folder.
# The SRAM LEFs also hold bit-cell masters that have no GDS of their own and are never placed.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS := $(foreach name,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(name).gds)
SRAM_LEF := $(patsubst %.gds,%.lef,$(subst /gds/,/lef/,$(SRAM_GDS)))
define stream_gds
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(1)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(1)/klayout.lyt --lef-files $(1)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
		--reference-dir $(1) --map-files $(wildcard $(PLATFORM_DIR)/*map)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=monteria_eq -rd in_def=$(1)/6_final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" \
		-rd out_file=$(1)/6_final.new.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/6_gds.log
	mv $(1)/6_final.new.gds $@
	klayout -zz -r flow/image.py -rd layout=$(1)/6_final.def -rd png=$(1)/reports/6_final.png
endef

$(BUILD)/6_final.gds: $(STAMPS)/gds.sha
	$(call stream_gds,$(BUILD))

# Pictures of the cells by unit and of the global route's usage. Their scripts are in no
# stage's stamp, so a change to them redoes only the picture. PICTURE_RUN names the
# build in the titles.
PICTURE_RUN ?= $(shell git describe --always --dirty 2>/dev/null)
$(REPORTS)/6_units.png: $(BUILD)/6_final.odb flow/unit_cells.tcl flow/unit_map.py
	@mkdir -p $(LOGS) $(REPORTS)
	UNITS_ODB=$(BUILD)/6_final.odb UNITS_TABLE=$(BUILD)/6_units.tsv $(OPENROAD) flow/unit_cells.tcl 2>&1 | tee $(LOGS)/6_units.log
	klayout -zz -r flow/unit_map.py -rd table=$(BUILD)/6_units.tsv -rd png=$@ \
		-rd title="6_final.odb of $(PICTURE_RUN): placed cells by unit" 2>&1 | tee -a $(LOGS)/6_units.log

$(REPORTS)/5_congestion.png: $(BUILD)/5_1_grt.odb flow/congestion_cells.tcl flow/congestion_map.py
	@mkdir -p $(LOGS) $(REPORTS)
	CONGESTION_ODB=$(BUILD)/5_1_grt.odb CONGESTION_TABLE=$(BUILD)/5_congestion.tsv $(OPENROAD) flow/congestion_cells.tcl 2>&1 | tee $(LOGS)/5_congestion.log
	klayout -zz -r flow/congestion_map.py -rd table=$(BUILD)/5_congestion.tsv -rd png=$@ \
		-rd title="5_1_grt.odb of $(PICTURE_RUN): global route usage by gcell" 2>&1 | tee -a $(LOGS)/5_congestion.log

# The flow's timing of the final database in each mode at each corner, from its own
# extraction read as sign-off reads it, one session each
.PHONY: correlate
correlate: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/correlate
	EXTRACT_ODB=$(BUILD)/6_final.odb EXTRACT_SPEF=$(BUILD)/correlate/final $(OPENROAD) flow/extract.tcl > $(LOGS)/correlate_extract.log 2>&1
	printf 'mode\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns\tworst_slew_ns\tworst_cap_ff\tslew_misses\tcap_misses\n' > $(REPORTS)/correlate.tsv
	for mode in func shift; do for corner in slow typ fast; do \
		FLOW_CORNER=$$corner SIGNOFF_MODE=$$mode TIMING_ODB=$(BUILD)/6_final.odb TIMING_SPEF=$(BUILD)/correlate/final_$$corner.spef \
			TIMING_TABLE=$(REPORTS)/correlate.tsv $(OPENROAD) flow/corner_timing.tcl > $(LOGS)/correlate_$${mode}_$$corner.log 2>&1; \
	done; done
	cat $(REPORTS)/correlate.tsv

# Integrator's views of the final block, then their own checks
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/monteria_eq_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/monteria_eq_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/monteria_eq_$(mode).sdc)
MODEL_SDC := $(BUILD)/monteria_eq_model.sdc
.PHONY: views
views: $(VIEWS)/monteria_eq.gds $(VIEWS)/monteria_eq.v $(VIEW_SDCS) $(VIEW_LIBS) $(VIEWS)/checked

# The GDS view is a hard link to the merged 6_final.gds that sign-off reads
$(VIEWS)/monteria_eq.gds: $(BUILD)/6_final.gds $(REPORTS)/6_units.png $(REPORTS)/5_congestion.png
	@mkdir -p $(VIEWS)
	ln -f $< $@ 2>/dev/null || cp $< $@

# Extraction drops the router's patches in memory, and this session never writes the database
$(VIEWS)/monteria_eq.v $(VIEWS)/monteria_eq_pwr.v $(VIEWS)/monteria_eq.lef $(VIEW_SPEFS) &: $(BUILD)/6_final.odb flow/setup.tcl flow/post_place.tcl flow/views.tcl flow/views_spef.tcl
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views.log

$(VIEWS)/monteria_eq_func.sdc $(MODEL_SDC) &: $(BUILD)/6_final.odb $(SDC) flow/views_setup.tcl flow/views_sdc.tcl
	@mkdir -p $(LOGS)
	SIGNOFF_MODE=func $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_sdc_func.log

$(VIEWS)/monteria_eq_shift.sdc: $(BUILD)/6_final.odb $(SDC) flow/views_setup.tcl flow/views_sdc.tcl
	@mkdir -p $(LOGS)
	SIGNOFF_MODE=shift $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_sdc_shift.log

# One corner in each session: with several loaded, the model takes one corner's clock-to-output for all
$(VIEWS)/monteria_eq_%.lib: $(VIEWS)/monteria_eq_%.spef $(MODEL_SDC) flow/views_setup.tcl flow/views_lib.tcl
	VIEWS_CORNER=$* $(OPENROAD) flow/views_lib.tcl 2>&1 | tee $(LOGS)/views_lib_$*.log

$(VIEWS)/checked: $(VIEWS)/monteria_eq.lef $(VIEW_LIBS) $(BUILD)/2_floorplan.odb scripts/check_lef.py scripts/check_liberty.tcl
	python3 scripts/check_lef.py $(VIEWS)/monteria_eq.lef $(BUILD)/2_floorplan.def 2>&1 | tee $(LOGS)/check_lef.log
	status=0; for corner in $(VIEW_CORNERS); do \
		VIEWS_CORNER=$$corner $(OPENROAD) scripts/check_liberty.tcl 2>&1 | tee $(LOGS)/check_liberty_$$corner.log || status=1; \
	done; exit $$status
	touch $@

# Everything to GDS, then the sign-off command and the project's own checks. A miss does
# not stop the others. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := own-clock-tree own-trunk own-idle-ratio own-scan-shift own-floorplan own-reset-x
.PHONY: $(OWN_CHECKS)
signoff: $(BUILD)/6_final.gds views
	@mkdir -p $(BUILD)/own
	@start=$$(date +%s); status=0; verdicts=(); \
	signoff run signoff/monteria_eq.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/monteria_eq 2>&1 | tee $(BUILD)/own/signoff.log || status=1; \
	verdicts+=("monteria_eq: $$(grep '^SIGNOFF' $(BUILD)/own/signoff.log | tail -n 1 || echo "no verdict, see $(BUILD)/own/signoff.log")"); \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(BUILD)/own/$$check.log 2>&1; then verdict=PASS; else verdict="FAIL (see $(BUILD)/own/$$check.log)"; status=1; fi; \
		echo "$$check: $$verdict"; verdicts+=("$$check: $$verdict"); \
	done; \
	echo; printf '%s\n' "$${verdicts[@]}"; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; exit $$status

own-clock-tree:
	CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_REPORT=$(BUILD)/own/clock_tree.rpt CLOCK_SINKS=$(BUILD)/own/clock_sinks.tsv \
		CLOCK_SIGNOFF=build/signoff/monteria_eq/report.json $(OPENROAD) scripts/clock_tree_report.tcl

own-trunk:
	TRUNK_ODB=$(BUILD)/6_final.odb TRUNK_REPORT=$(BUILD)/own/trunk.rpt $(OPENROAD) scripts/trunk_report.tcl

own-idle-ratio:
	scripts/idle_ratio.sh $(BUILD)/6_final.v

own-scan-shift:
	scripts/check_scan_shift.sh $(BUILD)/6_final.v

own-floorplan:
	python3 scripts/check_floorplan.py $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def

own-reset-x:
	scripts/check_reset_x.sh

# Proofs that the mutants the bench cannot reach change no output of their unit
formal:
	python3 tests/formal/prove.py

clean-flow:
	rm -rf $(BUILD)

