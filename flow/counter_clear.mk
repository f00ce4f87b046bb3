# Functional ECO "counter clear" (release 1.1) on the released routed layout
#
# The released sources stay as they are. The ECO's patches (eco/counter_clear)
# are applied to a copy under the build folder, which the ECO's synthesis, its
# sign-off configuration and its benches read.

CC_PATCH_DIR := eco/counter_clear
CC_PATCHES := $(sort $(wildcard $(CC_PATCH_DIR)/*.patch))
CC_DIR := $(BUILD)/counter_clear
CC_SOURCE := $(CC_DIR)/source
CC_CONFIG := signoff/$(DESIGN)_counter_clear.toml
# what the patches change, and what the copy's benches read beside it
CC_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv doc/*.rst models/*.sv) design.json \
  $(shell find tests/cases -type f 2>/dev/null))
CC_RTL_FILES = $(addprefix $(CC_SOURCE)/,$(RTL_FILES))

.PHONY: counter_clear_source counter_clear_synth

# patched copy
$(CC_DIR)/source.inputs: FORCE
	$(call write_stamp,$(CC_COPIED) $(CC_PATCHES) scripts/patched_design.py)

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

# synthesis of the patched RTL with the released settings
$(CC_DIR)/synth/inputs: FORCE
	$(call write_stamp,$(synth_files) $(CC_PATCHES))

$(CC_DIR)/synth/$(DESIGN).v: $(CC_SOURCE)/design.json $(CC_DIR)/synth/inputs
	@mkdir -p $(@D)
	@echo "counter_clear synth"
	@start=$$(date +%s); \
	RTL_FILES="$(CC_RTL_FILES)" STAGE_DIR=$(@D) TMPDIR=/tmp yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1; rc=$$?; \
	echo "counter_clear_synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	if [ $$rc -ne 0 ]; then tail -20 $(@D)/synth.log; exit $$rc; fi
	@cat $(@D)/cells.rpt

counter_clear_synth: $(CC_DIR)/synth/$(DESIGN).v
