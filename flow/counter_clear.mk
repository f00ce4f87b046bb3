# Functional ECO "counter clear" (release 1.1) on the released routed layout
#
# The released sources stay as they are. The ECO's patches (eco/counter_clear)
# are applied to a copy under the build folder, which the ECO's synthesis, its
# sign-off configuration and its benches read.

CC_PATCH_DIR := eco/counter_clear
include $(CC_PATCH_DIR)/settings.mk
CC_PATCHES := $(sort $(wildcard $(CC_PATCH_DIR)/*.patch))
CC_DIR := $(BUILD)/counter_clear
CC_SOURCE := $(CC_DIR)/source
CC_CONFIG := signoff/$(DESIGN)_counter_clear.toml
# what the patches change, and what the copy's benches read beside it
CC_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv doc/*.rst models/*.sv) design.json \
  $(shell find tests/cases -type f 2>/dev/null))
CC_RTL_FILES = $(addprefix $(CC_SOURCE)/,$(RTL_FILES))

.PHONY: counter_clear_source counter_clear_synth check_stamps_counter_clear

# what each stage's stamp holds
CC_STAGES := synth rtl_diff patch eco_edit eco_route
cc_files_synth = $(CC_RTL_FILES) flow/synth.tcl flow/config.mk
cc_files_rtl_diff = $(RTL_FILES) $(CC_RTL_FILES) flow/eco_rtl_diff.tcl flow/config.mk $(CC_PATCH_DIR)/settings.mk
cc_files_patch = flow/eco_patch.py flow/config.mk $(CC_PATCH_DIR)/settings.mk
cc_files_eco_edit = flow/eco_apply.tcl flow/load.tcl flow/config.mk $(CC_PATCH_DIR)/settings.mk
cc_files_eco_route = flow/eco.tcl flow/eco_route.tcl flow/load.tcl flow/config.mk flow/eco.mk

# patched copy
# Its stamp holds file hashes alone. The own checks of the ECO bring the copy
# up to date with their own settings on the command line, and a new copy
# would make the ECO's synthesis and layout stale.
$(CC_DIR)/source.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(CC_COPIED) $(CC_PATCHES) scripts/patched_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CC_SOURCE)/design.json: $(CC_DIR)/source.inputs
	@rm -rf $(CC_SOURCE) && mkdir -p $(CC_SOURCE)
	@cp --parents $(CC_COPIED) $(CC_SOURCE)/
	@for patch in $(CC_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(CC_SOURCE) < $$patch > $(CC_DIR)/patch.log 2>&1 \
	    || { cat $(CC_DIR)/patch.log; echo "counter_clear: $$patch does not apply"; rm -f $@; exit 1; }; \
	  echo "counter_clear: applied $$patch"; \
	done
	@python3 scripts/patched_design.py $(CC_SOURCE)

counter_clear_source: $(CC_SOURCE)/design.json

# The own simulations of the ECO read the patched copy, so they bring it up
# to date first.
ifeq ($(abspath $(SOURCE_ROOT)),$(abspath $(CC_SOURCE)))
four_state check_scan gate_sim: $(CC_SOURCE)/design.json
endif

# synthesis of the patched RTL with the released settings
# Stamps of the stages that read the copy hold its RTL's content, so that a
# new copy of unchanged RTL rebuilds nothing.
$(CC_DIR)/synth/inputs: FORCE | $(CC_SOURCE)/design.json
	$(call write_stamp,$(cc_files_synth))

$(CC_DIR)/synth/$(DESIGN).v: $(CC_DIR)/synth/inputs | $(CC_SOURCE)/design.json
	@mkdir -p $(@D)
	@echo "counter_clear synth"
	@start=$$(date +%s); \
	RTL_FILES="$(CC_RTL_FILES)" STAGE_DIR=$(@D) TMPDIR=/tmp yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1; rc=$$?; \
	echo "counter_clear_synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	if [ $$rc -ne 0 ]; then tail -20 $(@D)/synth.log; exit $$rc; fi
	@cat $(@D)/cells.rpt

counter_clear_synth: $(CC_DIR)/synth/$(DESIGN).v

# Registers that the patch changes: the released and the patched RTL compared
# by yosys, each register it leaves unproven settled later by z3
CC_RELEASED_LAYOUT = $(BUILD)/$(FINAL_STAGE)
$(CC_DIR)/rtl_diff/inputs: FORCE | $(CC_SOURCE)/design.json
	$(call write_stamp,$(cc_files_rtl_diff))

$(CC_DIR)/rtl_diff/status.txt: $(CC_DIR)/rtl_diff/inputs | $(CC_SOURCE)/design.json
	@mkdir -p $(@D)
	@echo "counter_clear rtl_diff"
	@start=$$(date +%s); \
	RELEASED_FILES="$(RTL_FILES)" PATCHED_FILES="$(CC_RTL_FILES)" STAGE_DIR=$(@D) \
	  yosys -q -l $(@D)/rtl_diff.log -c flow/eco_rtl_diff.tcl > $(@D)/rtl_diff.out 2>&1; rc=$$?; \
	echo "counter_clear_rtl_diff $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	if [ $$rc -ne 0 ] || ! grep -q 'unproven' $@; then tail -5 $(@D)/rtl_diff.log; rm -f $@; exit 1; fi
	@grep '^rtl_diff' $(@D)/rtl_diff.out

# the patch: differing registers settled, the edit chosen and proved by z3
CC_PATCH := $(CC_DIR)/patch/patch.txt
$(CC_DIR)/patch/inputs: FORCE
	$(call write_stamp,$(cc_files_patch))

$(CC_PATCH): $(CC_DIR)/rtl_diff/status.txt $(CC_DIR)/synth/$(DESIGN).v $(CC_RELEASED_LAYOUT)/$(DESIGN).odb $(CC_DIR)/patch/inputs
	@mkdir -p $(@D)
	@echo "counter_clear patch"
	@start=$$(date +%s); \
	python3 flow/eco_patch.py --liberty $(SLOW_LIBS) --routed $(CC_RELEASED_LAYOUT)/$(DESIGN).v \
	  --synth $(CC_DIR)/synth/$(DESIGN).v --rtl-status $< --out $(@D) --prefix $(CC_PREFIX) \
	  --inserted $(CC_INSERTED_PORTS) > $(@D)/patch.log 2>&1; rc=$$?; \
	echo "counter_clear_patch $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	if [ $$rc -ne 0 ]; then tail -20 $(@D)/patch.log; rm -f $@; exit 1; fi
	@grep -E '^(registers that differ|round|patch)' $(@D)/differences.txt

# layout stages: the edit on the released routed database, then the route
$(CC_DIR)/eco_edit/inputs: FORCE
	$(call write_stamp,$(cc_files_eco_edit))

$(CC_DIR)/eco_edit/$(DESIGN).odb: $(CC_PATCH) $(CC_RELEASED_LAYOUT)/$(DESIGN).odb $(CC_DIR)/eco_edit/inputs
	@mkdir -p $(@D)
	@echo "counter_clear eco_edit"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) STAGE_INPUT=$(CC_RELEASED_LAYOUT)/$(DESIGN).odb ECO_PATCH=$(CC_PATCH) ECO_PREFIX=$(CC_PREFIX) \
	  openroad -no_init -no_splash -exit flow/eco_apply.tcl > $(@D)/eco_edit.log 2>&1; rc=$$?; \
	echo "counter_clear_eco_edit $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	if [ $$rc -ne 0 ]; then grep -E 'ERROR|Error' $(@D)/eco_edit.log | head; tail -5 $(@D)/eco_edit.log; exit $$rc; fi
	@cat $(@D)/eco.summary

$(CC_DIR)/eco_route/inputs: FORCE
	$(call write_stamp,$(cc_files_eco_route))

$(CC_DIR)/eco_route/$(DESIGN).odb: $(CC_DIR)/eco_edit/$(DESIGN).odb $(CC_DIR)/eco_route/inputs
	@mkdir -p $(@D)
	@echo "counter_clear eco_route"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) STAGE_INPUT=$< openroad -no_init -no_splash -exit flow/eco.tcl > $(@D)/eco_route.log 2>&1; rc=$$?; \
	echo "counter_clear_eco_route $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	if [ $$rc -ne 0 ]; then grep -E 'ERROR|Error' $(@D)/eco_route.log | head; tail -5 $(@D)/eco_route.log; exit $$rc; fi

# GDS of the ECO layout, as the released layout's
$(CC_DIR)/eco_route/$(DESIGN).gds: $(CC_DIR)/eco_route/$(DESIGN).odb
	$(stream_gds)

.PHONY: counter_clear
counter_clear: $(CC_DIR)/eco_route/$(DESIGN).gds

# Hand-off views of release 1.1, from the ECO's routed database, GDS and
# sign-off extraction, into a folder of their own. The hand-off's stamp
# holds the digest of whichever database and GDS it read.
HANDOFF_ECO_ODB ?= $(CC_DIR)/eco_route/$(DESIGN).odb
HANDOFF_ECO_GDS ?= $(CC_DIR)/eco_route/$(DESIGN).gds
HANDOFF_ECO_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN)_counter_clear/parasitics
HANDOFF_ECO_DIR ?= $(BUILD)/handoff_counter_clear

# Like check_stamps, for the ECO's stages, on the patched copy as it stands.
check_stamps_counter_clear: check_stamps $(CC_SOURCE)/design.json
	@stale=""; \
	$(foreach stage,$(CC_STAGES),{ sha256sum $(cc_files_$(stage)); echo "$(flow_overrides)"; } \
	  | cmp -s - <(sed -E 's/^THREADS=[^ ]* ?//' $(CC_DIR)/$(stage)/inputs 2>/dev/null) || stale="$$stale $(stage)";) \
	if [ -n "$$stale" ]; then echo "check_stamps_counter_clear: ECO stages not built from this checkout:$$stale"; exit 1; fi; \
	echo "check_stamps_counter_clear: every ECO stage of $(BUILD) was built from this checkout"

.PHONY: handoff_counter_clear
handoff_counter_clear: check_stamps_counter_clear
	$(MAKE) handoff HANDOFF_ODB=$(HANDOFF_ECO_ODB) HANDOFF_GDS=$(HANDOFF_ECO_GDS) \
	  HANDOFF_SIGNOFF_SPEF_DIR=$(HANDOFF_ECO_SPEF_DIR) HANDOFF_DIR=$(HANDOFF_ECO_DIR)

# pictures of the ECO layout, as those of the released one
.PHONY: counter_clear_images
$(CC_DIR)/eco_route/$(DESIGN).png: $(CC_DIR)/eco_route/$(DESIGN).gds flow/routed_image.py
	$(draw_routed)

$(CC_DIR)/eco_route/$(DESIGN)_layout.png: $(CC_DIR)/eco_route/$(DESIGN).odb flow/layout_shapes.tcl flow/layout_image.py
	$(draw_layout)

counter_clear_images: $(CC_DIR)/eco_route/$(DESIGN).png $(CC_DIR)/eco_route/$(DESIGN)_layout.png
