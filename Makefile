# Angora-PCS build: synthesis, scan, floorplan, power grid and placement
include flow/config.mk

RTL_FILES := $(RTL_FILES)
SHELL := /bin/bash
.EXPORT_ALL_VARIABLES:
.DELETE_ON_ERROR:

# Each stage reads the checkpoint of the one before it. A later stage joins by
# adding its name here and writing flow/<stage>.tcl.
STAGES := floorplan pdn place cts postcts
previous_floorplan := synth
previous_pdn := floorplan
previous_place := pdn
previous_cts := place
previous_postcts := cts
scripts_floorplan := flow/scan_swap.tcl
scripts_place := flow/scan_stitch.tcl flow/place_guide.tcl

.PHONY: all synth $(STAGES) timing timing_postcts image check ci ci_function ci_flow ci_early ci_check model clean_flow
all: ci

# synthesis
# The settings stamp makes a new QUEUE_DEPTH on the command line rebuild the netlist.
synth_settings = $(QUEUE_DEPTH) $(RTL_FILES) $(SYNTH_LIBS) $(SYNTH_DFF_LIB) $(DONT_USE) $(SYNTH_CLOCK_PS) $(ABC_SCRIPT)
$(BUILD)/synth/settings: FORCE
	@mkdir -p $(@D)
	@echo "$(synth_settings)" | cmp -s - $@ || echo "$(synth_settings)" > $@

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) flow/synth.tcl $(BUILD)/synth/settings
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

define stage_rule
$(BUILD)/$(1)/$(DESIGN).odb: $(call stage_input,$(1)) flow/$(1).tcl flow/load.tcl flow/config.mk $(scripts_$(1)) $(FLOW_SDC) $(SDC_INCLUDES)
	@mkdir -p $$(@D)
	@echo "$(1)"
	@start=$$$$(date +%s); \
	STAGE_DIR=$$(@D) STAGE_INPUT=$$< openroad -no_init -no_splash -exit flow/$(1).tcl > $$(@D)/$(1).log 2>&1; rc=$$$$?; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/runtime.txt; \
	if [ $$$$rc -ne 0 ]; then grep -E 'ERROR|Error' $$(@D)/$(1).log | head -20; tail -5 $$(@D)/$(1).log; exit $$$$rc; fi

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# placed timing, one session for each mode, slow corner
$(BUILD)/place/timing_%.rpt: $(BUILD)/place/$(DESIGN).odb flow/report_timing.tcl flow/load.tcl $(SDC_DIR)/%.sdc $(SDC_INCLUDES)
	@STAGE_DIR=$(@D) STAGE_INPUT=$< MODE=$* openroad -no_init -no_splash -exit flow/report_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@grep -E '^(mode|wns|tns)' $@

timing: $(foreach mode,$(MODES),$(BUILD)/place/timing_$(mode).rpt)

# timing after the tree, propagated clocks
$(BUILD)/postcts/timing_%.rpt: $(BUILD)/postcts/$(DESIGN).odb flow/report_timing.tcl flow/load.tcl $(SDC_DIR)/%.sdc $(SDC_INCLUDES)
	@STAGE_DIR=$(@D) STAGE_INPUT=$< MODE=$* TREE_BUILT=1 openroad -no_init -no_splash -exit flow/report_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@grep -E '^(mode|wns|tns|hold)' $@

timing_postcts: $(foreach mode,$(MODES),$(BUILD)/postcts/timing_$(mode).rpt)

# OpenROAD's save_image writes nothing here without a display, so KLayout draws the DEF.
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/save_image.py
	@klayout -zz -rd def_file=$(@D)/$(DESIGN).def -rd image_file=$@ -r flow/save_image.py > $(@D)/image.log 2>&1 \
	  || { tail -20 $(@D)/image.log; exit 1; }
	@echo "picture: $@"

image: $(BUILD)/place/$(DESIGN).png

# floorplan and scan targets on the placed design
check: $(BUILD)/place/$(DESIGN).odb
	@STAGE_DIR=$(BUILD)/place STAGE_INPUT=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/place/check_floorplan.log | grep -E '^(PASS|FAIL|check)'; \
	  test $${PIPESTATUS[0]} -eq 0

# continuous integration
# The function checks run beside synthesis, which takes one core. Every part
# runs, is timed, and fails ci if it fails. Without a fresh placed database the
# early sign-off and the floorplan check cannot run, so they count as failed.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PLACED := $(BUILD)/place/$(DESIGN).odb
CI_DIR := $(BUILD)/ci

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt $(CI_DIR)/function.rc
	@failed=""; ci_start=$$(date +%s); \
	( start=$$(date +%s); $(MAKE) --no-print-directory ci_function > $(CI_DIR)/function.log 2>&1; \
	  echo $$? > $(CI_DIR)/function.rc; \
	  echo "function $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/times.txt ) & \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory ci_flow || failed="$$failed flow"; \
	echo "flow $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/times.txt; \
	for part in early check; do \
	  start=$$(date +%s); \
	  if [ -z "$$failed" ]; then \
	    $(MAKE) --no-print-directory ci_$$part || failed="$$failed $$part"; \
	  else \
	    echo "ci_$$part: not run, the flow failed"; failed="$$failed $$part"; \
	  fi; \
	  echo "$$part $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/times.txt; \
	done; \
	wait; \
	cat $(CI_DIR)/function.log; \
	test "$$(cat $(CI_DIR)/function.rc 2>/dev/null)" = 0 || failed="$$failed function"; \
	echo "ci $$(( $$(date +%s) - ci_start )) s" >> $(CI_DIR)/times.txt; \
	cat $(CI_DIR)/times.txt; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi; \
	echo "ci: PASS"

# signoff exits 0 for PASS, PARTIAL and OPEN (pending rows), 1 for FAIL.
ci_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_DIR)/function

ci_flow: place timing image

ci_early:
	@test -f $(PLACED) || { echo "ci_early: no placed database $(PLACED)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out $(CI_DIR)/early

ci_check:
	@test -f $(PLACED) || { echo "ci_check: no placed database $(PLACED)"; exit 1; }
	@$(MAKE) --no-print-directory check

# Murphi models, outside ci
model:
	$(MAKE) -C model/murphi model BUILD=$(abspath $(BUILD))/model

clean_flow:
	rm -rf $(addprefix $(BUILD)/,synth $(STAGES))

FORCE:
