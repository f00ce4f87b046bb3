# Angora-PCS build: synthesis, scan, floorplan, power grid, placement, clock tree and routing
include flow/config.mk
include flow/eco.mk
include scripts/checks.mk
include tb/gate.mk
include flow/handoff.mk

RTL_FILES := $(RTL_FILES)
SHELL := /bin/bash
.EXPORT_ALL_VARIABLES:
.DELETE_ON_ERROR:

# Each stage reads the checkpoint of the one before it. A later stage joins by
# adding its name here and writing flow/<stage>.tcl.
STAGES := floorplan pdn place cts postcts shift_hold grt route eco_func eco_shift eco eco_swap eco_shift_swap
previous_floorplan := synth
previous_pdn := floorplan
previous_place := pdn
previous_cts := place
previous_postcts := cts
previous_shift_hold := postcts
previous_grt := shift_hold
previous_route := grt
previous_eco_func := route
previous_eco_shift := eco_func
previous_eco := eco_shift
previous_eco_swap := eco
previous_eco_shift_swap := eco_swap
FINAL_STAGE := eco_shift_swap
scripts_floorplan := flow/scan_swap.tcl
scripts_cts := scripts/clock_duty.tcl
scripts_place := flow/scan_stitch.tcl flow/place_guide.tcl
sdc_shift_hold := $(SDC_DIR)/scan_shift.sdc
scripts_eco_func := flow/eco_edit.tcl flow/eco_common.tcl flow/eco.mk
scripts_eco_shift := flow/eco_edit.tcl flow/eco_common.tcl flow/eco.mk
sdc_eco_shift := $(SDC_DIR)/scan_shift.sdc
scripts_eco := flow/eco_route.tcl flow/eco.mk
scripts_eco_swap := flow/eco_common.tcl flow/eco_twins.tcl flow/eco.mk
scripts_eco_shift_swap := flow/eco_common.tcl flow/eco_twins.tcl flow/eco.mk
sdc_eco_shift_swap := $(SDC_DIR)/scan_shift.sdc

.PHONY: all tcl gds image_routed signoff synth check_stamps $(STAGES) timing timing_postcts image check ci ci_function ci_flow ci_early ci_check model clean_flow
all: ci

# input stamps
# A stage's stamp holds the hashes of its scripts and settings and is
# rewritten only when they change. Its checkpoint depends on the stamp and on
# the checkpoint before it, not on the scripts' dates, so a build folder that
# is restored beside a fresh checkout is reused. Overrides on make's command
# line, other than the build folder, count as settings.
# Settings of the targets outside the flow (hand-off, gate-level runs, own
# checks) don't count, so that those targets never rebuild a stage. Make
# escapes the spaces in a value (GATE_RUNS=latency\ reset_sch), so they are
# swapped out while filtering, or the value's later words would count.
flow_overrides = $(subst $$,\ ,$(filter-out BUILD=% THREADS=% HANDOFF_% GATE_% OTHER=% ODB=% SPEF=% SPEF_FAST=% \
  CORNER=% SOURCE_ROOT=% CHECKS_DIR=%,$(subst \ ,$$,$(MAKEOVERRIDES))))
stamp_settings = THREADS=$(THREADS) $(flow_overrides)
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(stamp_settings)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth_files = $(RTL_FILES) flow/synth.tcl flow/config.mk
$(BUILD)/synth/inputs: FORCE
	$(call write_stamp,$(synth_files))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs
	@mkdir -p $(@D)
	@echo "synth: QUEUE_DEPTH=$(QUEUE_DEPTH)"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) TMPDIR=/tmp yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1; rc=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	if [ $$rc -ne 0 ]; then tail -20 $(@D)/synth.log; exit $$rc; fi
	@cat $(@D)/cells.rpt

synth: $(BUILD)/synth/$(DESIGN).v

# physical stages
stage_input = $(if $(filter synth,$(previous_$(1))),$(BUILD)/synth/$(DESIGN).v,$(BUILD)/$(previous_$(1))/$(DESIGN).odb)

stage_files = flow/$(1).tcl flow/load.tcl flow/config.mk $(scripts_$(1)) $(FLOW_SDC) $(sdc_$(1)) $(SDC_INCLUDES)

define stage_rule
$(BUILD)/$(1)/inputs: FORCE
	$$(call write_stamp,$(call stage_files,$(1)))

$(BUILD)/$(1)/$(DESIGN).odb: $(call stage_input,$(1)) $(BUILD)/$(1)/inputs
	@mkdir -p $$(@D)
	@echo "$(1)"
	@start=$$$$(date +%s); \
	STAGE_DIR=$$(@D) STAGE_INPUT=$$< openroad -no_init -no_splash -exit flow/$(1).tcl > $$(@D)/$(1).log 2>&1; rc=$$$$?; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/runtime.txt; \
	if [ $$$$rc -ne 0 ]; then grep -E 'ERROR|Error' $$(@D)/$(1).log | head -20; tail -5 $$(@D)/$(1).log; exit $$$$rc; fi

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# Targets that read the build's layout without rebuilding it (hand-off)
# first check that every stage was built from this checkout's scripts and
# settings, at any thread count.
check_stamps:
	@stale=""; \
	$(foreach stage,synth $(STAGES),{ sha256sum $(if $(filter synth,$(stage)),$(synth_files),$(call stage_files,$(stage))); echo "$(flow_overrides)"; } \
	  | cmp -s - <(sed -E 's/^THREADS=[^ ]* ?//' $(BUILD)/$(stage)/inputs 2>/dev/null) || stale="$$stale $(stage)";) \
	if [ -n "$$stale" ]; then echo "check_stamps: stages not built from this checkout:$$stale"; exit 1; fi; \
	echo "check_stamps: every stage of $(BUILD) was built from this checkout"

# Two builds of one commit at one thread count must agree at every stage:
# make compare_builds OTHER=folder
.PHONY: compare_builds
compare_builds:
	@test -n "$(OTHER)" || { echo "compare_builds: give OTHER=folder"; exit 1; }
	@python3 scripts/compare_builds.py $(BUILD) $(OTHER) --design $(DESIGN) --stages "synth $(STAGES)" --final $(FINAL_STAGE)

# ECO parasitics
# The ECO sessions time a routed layout with the sign-off command's own
# extraction of it, which the sign-off run repeats on the final layout: the
# edit sessions that of the routed stage, the swap stages that of the ECO route.
define extraction_rule
$(BUILD)/$(1)/parasitics/SS.spef: $(BUILD)/$(2)/$(DESIGN).odb
	@mkdir -p $$(@D)
	@signoff run $$(SIGNOFF_CONFIG) -D layout=$(2) --only parasitics --out $(BUILD)/$(1)/extraction \
	  > $(BUILD)/$(1)/extraction.log 2>&1 || { tail -20 $(BUILD)/$(1)/extraction.log; exit 1; }
	@for corner in SS FF; do \
	  test -s $(BUILD)/$(1)/extraction/parasitics/$$$$corner.spef || { echo "no $$$$corner extraction of $(2)"; exit 1; }; \
	  cp $(BUILD)/$(1)/extraction/parasitics/$$$$corner.spef $$(@D)/; \
	done
endef
$(eval $(call extraction_rule,eco_func,route))
$(eval $(call extraction_rule,eco_swap,eco))
ECO_SPEF_DIR := $(BUILD)/eco_func/parasitics
SWAP_SPEF_DIR := $(BUILD)/eco_swap/parasitics
$(BUILD)/eco_func/$(DESIGN).odb $(BUILD)/eco_shift/$(DESIGN).odb: $(ECO_SPEF_DIR)/SS.spef
$(BUILD)/eco_swap/$(DESIGN).odb $(BUILD)/eco_shift_swap/$(DESIGN).odb: $(SWAP_SPEF_DIR)/SS.spef

# placed timing, one session for each mode, slow corner
$(BUILD)/place/timing_%.rpt: $(BUILD)/place/$(DESIGN).odb flow/report_timing.tcl flow/load.tcl $(SDC_DIR)/%.sdc $(SDC_INCLUDES)
	@STAGE_DIR=$(@D) STAGE_INPUT=$< MODE=$* openroad -no_init -no_splash -exit flow/report_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@grep -E '^(mode|wns|tns)' $@

timing: $(foreach mode,$(MODES),$(BUILD)/place/timing_$(mode).rpt)

# timing after the tree and its repair, propagated clocks
$(BUILD)/shift_hold/timing_%.rpt: $(BUILD)/shift_hold/$(DESIGN).odb flow/report_timing.tcl flow/load.tcl $(SDC_DIR)/%.sdc $(SDC_INCLUDES)
	@STAGE_DIR=$(@D) STAGE_INPUT=$< MODE=$* TREE_BUILT=1 openroad -no_init -no_splash -exit flow/report_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@grep -E '^(mode|wns|tns|hold)' $@

timing_postcts: $(foreach mode,$(MODES),$(BUILD)/shift_hold/timing_$(mode).rpt)

# GDS
# KLayout merges the routed DEF with the kit's cell GDS, through the flow's
# own technology wrapper and stream script, used in place. The descriptor
# store has no GDS in the kit, so its cell stays empty.
GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)
define stream_gds
@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --reference-dir $(@D) \
  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
@GDS_ALLOW_EMPTY='$(MACRO_NAME)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def \
  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
@echo "gds: $@"
endef

$(BUILD)/$(FINAL_STAGE)/$(DESIGN).gds: $(BUILD)/$(FINAL_STAGE)/$(DESIGN).odb
	$(stream_gds)

gds: $(BUILD)/$(FINAL_STAGE)/$(DESIGN).gds

# routed picture from the GDS, M2 to M7
define draw_routed
@klayout -zz -rd gds_file=$< -rd layer_props=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image_file=$@ \
  -rd width=1200 -rd height=600 -r flow/routed_image.py > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }
@echo "picture: $@"
endef

$(BUILD)/$(FINAL_STAGE)/$(DESIGN).png: $(BUILD)/$(FINAL_STAGE)/$(DESIGN).gds flow/routed_image.py
	$(draw_routed)

image_routed: $(BUILD)/$(FINAL_STAGE)/$(DESIGN).png

# layout picture from the final database: units, macros and keep-outs, power
# straps, and the clk_sch trunk with its first tree levels
.PHONY: image_layout
define draw_layout
@STAGE_INPUT=$< SHAPES_FILE=$(@D)/layout_shapes.txt TREE_LEVELS=3 openroad -no_init -no_splash -exit flow/layout_shapes.tcl \
  > $(@D)/layout_image.log 2>&1 || { tail -20 $(@D)/layout_image.log; exit 1; }
@klayout -zz -rd shapes_file=$(@D)/layout_shapes.txt -rd image_file=$@ -rd width=1200 -rd height=640 \
  -r flow/layout_image.py >> $(@D)/layout_image.log 2>&1 || { tail -20 $(@D)/layout_image.log; exit 1; }
@grep '^picture' $(@D)/layout_image.log
endef

$(BUILD)/$(FINAL_STAGE)/$(DESIGN)_layout.png: $(BUILD)/$(FINAL_STAGE)/$(DESIGN).odb flow/layout_shapes.tcl flow/layout_image.py
	$(draw_layout)

image_layout: $(BUILD)/$(FINAL_STAGE)/$(DESIGN)_layout.png

# OpenROAD's save_image writes nothing here without a display, so KLayout draws the DEF.
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/save_image.py
	@klayout -zz -rd def_file=$(@D)/$(DESIGN).def -rd image_file=$@ -r flow/save_image.py > $(@D)/image.log 2>&1 \
	  || { tail -20 $(@D)/image.log; exit 1; }
	@echo "picture: $@"

image: $(BUILD)/place/$(DESIGN).png

# floorplan and scan targets on the placed design
check_floorplan = STAGE_DIR=$(BUILD)/place STAGE_INPUT=$(1) FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/place/check_floorplan.log | grep -E '^(PASS|FAIL|check)'; \
	  test $${PIPESTATUS[0]} -eq 0

check: $(BUILD)/place/$(DESIGN).odb
	@$(call check_floorplan,$<)

# continuous integration
# scripts/ci.sh runs the parts below, times each and fails if any fails:
# ci_function beside synthesis and placement, then the
# placed timing, the picture, the early sign-off and the floorplan check side
# by side.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PLACED := $(BUILD)/place/$(DESIGN).odb
CI_DIR := $(BUILD)/ci

ci:
	@BUILD=$(BUILD) scripts/ci.sh

# signoff exits 0 for PASS, PARTIAL and OPEN (pending rows), 1 for FAIL.
ci_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

ci_flow: place timing image

ci_early:
	@test -f $(PLACED) || { echo "ci_early: no placed database $(PLACED)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out $(CI_DIR)/early

# Like check, but never places again: the database must be there.
ci_check:
	@test -f $(PLACED) || { echo "ci_check: no placed database $(PLACED)"; exit 1; }
	@$(call check_floorplan,$(PLACED))

# sign-off: the flow to GDS, the sign-off command and the own checks, outside
# ci (scripts/signoff.sh)
signoff:
	@BUILD=$(BUILD) scripts/signoff.sh

# Murphi models, outside ci
model:
	$(MAKE) -C model/murphi model BUILD=$(abspath $(BUILD))/model

clean_flow:
	rm -rf $(addprefix $(BUILD)/,synth $(STAGES))

FORCE:

# a script of one's own in the flow's environment, for reports and trials
tcl:
	@test -n "$(SCRIPT)" || { echo "tcl: give SCRIPT=file.tcl"; exit 1; }
	@mkdir -p $(or $(STAGE_DIR),$(BUILD)/tcl)
	STAGE_DIR=$(or $(STAGE_DIR),$(BUILD)/tcl) STAGE_INPUT=$(STAGE_INPUT) openroad -no_init -no_splash -exit $(SCRIPT)
