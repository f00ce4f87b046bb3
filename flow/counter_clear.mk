# Functional ECO "counter clear" (release 1.1) on the released routed layout
#
# The released sources stay as they are. The ECO's patches (eco/counter_clear)
# are applied to a copy under the build folder, which the ECO's synthesis, its
# sign-off configuration and its benches read.

CC_PATCH_DIR := eco/counter_clear
include $(CC_PATCH_DIR)/settings.mk
include $(CC_PATCH_DIR)/layout.mk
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
CC_STAGES := synth rtl_diff patch eco_edit eco_route eco_swap
CC_FINAL := eco_swap
cc_files_synth = $(CC_RTL_FILES) flow/synth.tcl flow/config.mk
cc_files_rtl_diff = $(RTL_FILES) $(CC_RTL_FILES) flow/eco_rtl_diff.tcl flow/config.mk $(CC_PATCH_DIR)/settings.mk
cc_files_patch = flow/eco_patch.py flow/config.mk $(CC_PATCH_DIR)/settings.mk
cc_files_eco_edit = flow/eco_apply.tcl flow/eco_wires.py flow/load.tcl flow/config.mk $(CC_PATCH_DIR)/settings.mk \
  $(CC_PATCH_DIR)/layout.mk
cc_files_eco_route = flow/eco_wires.py flow/eco_held_route.sh flow/eco_held_route.tcl flow/eco_check_drc.tcl \
  flow/eco_finish.tcl flow/load.tcl flow/config.mk $(CC_PATCH_DIR)/layout.mk
cc_files_eco_swap = flow/eco_swap.tcl flow/eco_common.tcl flow/load.tcl flow/config.mk flow/eco.mk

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

# The route runs in a scratch copy whose other nets are held as fixed metal,
# and only its new wires come back into the edited database
# (flow/eco_held_route.sh). The stage fails if any wire outside the edit
# differs from the released layout's.
CC_EDITED = $(CC_DIR)/eco_edit/$(DESIGN).odb
$(CC_DIR)/eco_route/$(DESIGN).odb: $(CC_DIR)/eco_edit/$(DESIGN).odb $(CC_DIR)/eco_route/inputs
	@mkdir -p $(@D)
	@find $(@D) -mindepth 1 ! -name inputs -delete
	@echo "counter_clear eco_route"
	@start=$$(date +%s); D=$(@D); \
	{ STAGE_DIR=$$D EDITED=$(CC_EDITED) ECO_REPORT=$(CC_DIR)/eco_edit/eco.rpt flow/eco_held_route.sh \
	  && STAGE_DIR=$$D STAGE_INPUT=$$D/spliced.odb openroad -no_init -no_splash -exit flow/eco_finish.tcl > $$D/finish.log 2>&1 \
	  && openroad -python -no_splash -exit flow/eco_wires.py compare $(CC_RELEASED_LAYOUT)/$(DESIGN).def $$D/$(DESIGN).def \
	    $$D/routed_nets.txt $$D/wire_changes.rpt > $$D/compare.log 2>&1; }; rc=$$?; \
	echo "counter_clear_eco_route $$(( $$(date +%s) - start )) s" > $$D/runtime.txt; \
	for log in splice finish compare; do grep -hE '^eco wires|ERROR|Error|violations =' $$D/$$log.log 2>/dev/null | tail -3; done; \
	rm -f $$D/held.odb $$D/spliced.odb; \
	if [ $$rc -ne 0 ]; then rm -f $@; exit 1; fi

# Vt and drive swaps of the same outline on the routed ECO, as the released
# swap stage does, timed with the sign-off extraction of the routed ECO
$(CC_DIR)/eco_swap/parasitics/SS.spef: $(CC_DIR)/eco_route/$(DESIGN).odb
	@mkdir -p $(@D)
	@signoff run $(CC_CONFIG) -D layout=eco_route --only parasitics --out $(CC_DIR)/eco_swap/extraction \
	  > $(CC_DIR)/eco_swap/extraction.log 2>&1 || { tail -20 $(CC_DIR)/eco_swap/extraction.log; exit 1; }
	@for corner in SS FF; do \
	  test -s $(CC_DIR)/eco_swap/extraction/parasitics/$$corner.spef || { echo "no $$corner extraction of eco_route"; exit 1; }; \
	  cp $(CC_DIR)/eco_swap/extraction/parasitics/$$corner.spef $(@D)/; \
	done

$(CC_DIR)/eco_swap/inputs: FORCE
	$(call write_stamp,$(cc_files_eco_swap))

$(CC_DIR)/eco_swap/$(DESIGN).odb: $(CC_DIR)/eco_swap/parasitics/SS.spef $(CC_DIR)/eco_route/$(DESIGN).odb $(CC_DIR)/eco_swap/inputs
	@echo "counter_clear eco_swap"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) STAGE_INPUT=$(CC_DIR)/eco_route/$(DESIGN).odb SWAP_SPEF_DIR=$(@D)/parasitics \
	  openroad -no_init -no_splash -exit flow/eco_swap.tcl > $(@D)/eco_swap.log 2>&1; rc=$$?; \
	echo "counter_clear_eco_swap $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	if [ $$rc -ne 0 ]; then grep -E 'ERROR|Error' $(@D)/eco_swap.log | head; tail -5 $(@D)/eco_swap.log; exit $$rc; fi
	@cat $(@D)/eco_swap.summary

# GDS of the ECO layout, as the released layout's
$(CC_DIR)/$(CC_FINAL)/$(DESIGN).gds: $(CC_DIR)/$(CC_FINAL)/$(DESIGN).odb
	$(stream_gds)

.PHONY: counter_clear
counter_clear: $(CC_DIR)/$(CC_FINAL)/$(DESIGN).gds

# Hand-off views of release 1.1, from the ECO's routed database, GDS and
# sign-off extraction, into a folder of their own. The hand-off's stamp
# holds the digest of whichever database and GDS it read.
HANDOFF_ECO_ODB ?= $(CC_DIR)/$(CC_FINAL)/$(DESIGN).odb
HANDOFF_ECO_GDS ?= $(CC_DIR)/$(CC_FINAL)/$(DESIGN).gds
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
$(CC_DIR)/$(CC_FINAL)/$(DESIGN).png: $(CC_DIR)/$(CC_FINAL)/$(DESIGN).gds flow/routed_image.py
	$(draw_routed)

$(CC_DIR)/$(CC_FINAL)/$(DESIGN)_layout.png: $(CC_DIR)/$(CC_FINAL)/$(DESIGN).odb flow/layout_shapes.tcl flow/layout_image.py
	$(draw_layout)

counter_clear_images: $(CC_DIR)/$(CC_FINAL)/$(DESIGN).png $(CC_DIR)/$(CC_FINAL)/$(DESIGN)_layout.png counter_clear_edit_image

# Close-up of the edit's area, new cells and the edit's wires apart from the
# rest. CC_IMAGE_FROM may name the folder of another build of the ECO.
.PHONY: counter_clear_edit_image
CC_IMAGE_FROM ?= $(CC_DIR)
CC_IMAGE_WINDOW ?= 12000 40000 36000 48000
CC_IMAGE_TITLE ?= Counter clear ECO: the edit's wires among the released ones
counter_clear_edit_image:
	@openroad -python -no_splash -exit flow/eco_wires.py shapes $(CC_IMAGE_FROM)/eco_route/$(DESIGN).odb \
	  $(CC_IMAGE_FROM)/eco_edit/eco.rpt $(CC_IMAGE_WINDOW) $(CC_IMAGE_FROM)/eco_route/edit_shapes.txt \
	  > $(CC_IMAGE_FROM)/eco_route/edit_image.log 2>&1 || { tail -5 $(CC_IMAGE_FROM)/eco_route/edit_image.log; exit 1; }
	@klayout -zz -rd shapes_file=$(CC_IMAGE_FROM)/eco_route/edit_shapes.txt -rd image_file=$(CC_IMAGE_FROM)/eco_route/$(DESIGN)_edit.png \
	  -rd width=1500 -rd height=620 -rd "title=$(CC_IMAGE_TITLE)" -r flow/eco_image.py \
	  >> $(CC_IMAGE_FROM)/eco_route/edit_image.log 2>&1 || { tail -5 $(CC_IMAGE_FROM)/eco_route/edit_image.log; exit 1; }
	@grep '^picture' $(CC_IMAGE_FROM)/eco_route/edit_image.log
