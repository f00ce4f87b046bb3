# Angora-PCS checks of the targets that sign-off does not measure

# inputs, the routed design unless given
CHECKS_DIR ?= $(BUILD)/checks
ODB ?= $(BUILD)/$(FINAL_STAGE)/$(DESIGN).odb
NETLIST ?=
SPEF ?=
# the fast corner's parasitics, where they differ from SPEF's
SPEF_FAST ?= $(SPEF)
MODE ?= func_hi func_lo
CELL_MODELS := $(CHECKS_DIR)/cell_models

# Root of the RTL, benches and models that the simulations read: the
# released sources, or a patched copy of them such as an ECO's. A copy's
# design.json names its files with the copy's folder in front.
SOURCE_ROOT ?= .
source_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(SOURCE_ROOT)/design.json 2>/dev/null)

.PHONY: checks check_clock check_slvt four_state check_scan check_reset

checks: check_clock check_slvt four_state check_scan check_reset

# A check passes only on its own PASS line with a zero exit status. A tool
# that stops early or prints no verdict fails the check.
verdict = log=$(CHECKS_DIR)/$(1)/$(1).log; \
  last=$$(grep -E '^(PASS|FAIL) $(1) ' $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$${last%% *}" = PASS ]; then echo "$$last"; \
  elif [ "$${last%% *}" = FAIL ]; then echo "$$last"; exit 1; \
  else echo "FAIL $(1) - status $$status and no verdict, see $$log"; exit 1; fi

# clock insertion and skew
# The sessions for each mode and corner run side by side on one thread each.
check_clock:
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@for mode in $(MODE); do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef="$(SPEF)"; else libs="$(FAST_LIBS)"; spef="$(SPEF_FAST)"; fi; \
	    ( CHECK_DIR=$(CHECKS_DIR)/$@ ODB=$(ODB) SPEF=$$spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      CHECK_LIBS="$$libs" SDC_DIR=$(SDC_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CTS_WIRE_LAYER=$(CTS_WIRE_LAYER) THREADS=1 \
	      openroad -no_init -no_splash -exit scripts/clock_arrivals.tcl > $(CHECKS_DIR)/$@/$${mode}_$$corner.log 2>&1 \
	      || rm -f $(CHECKS_DIR)/$@/arrivals_$${mode}_$$corner.txt ) & \
	  done; \
	done; \
	wait; \
	tclsh scripts/check_clock.tcl $(CHECKS_DIR)/$@ $(MODE) > $(CHECKS_DIR)/$@/$@.log 2>&1; status=$$?; \
	$(call verdict,$@)

# SLVT share
check_slvt:
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@CHECK_DIR=$(CHECKS_DIR)/$@ ODB=$(ODB) openroad -no_init -no_splash -exit scripts/check_slvt.tcl \
	  > $(CHECKS_DIR)/$@/$@.log 2>&1; status=$$?; \
	$(call verdict,$@)

# run-time copies of the kit's cell models
$(CELL_MODELS)/.done: scripts/cell_models.tcl
	@rm -rf $(@D)
	@tclsh scripts/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $(@D) && touch $@

# RTL simulation from an unknown state through both resets
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
four_state: $(CELL_MODELS)/.done
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	@{ { test -n "$(source_rtl)" || { echo "four_state: no RTL listed in $(SOURCE_ROOT)/design.json"; false; }; } && \
	   iverilog -g2012 -o $(FOUR_STATE_DIR)/four_state.vvp -s four_state_tb $(source_rtl) \
	     $(SOURCE_ROOT)/models/$(MACRO_NAME).sv $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(SOURCE_ROOT)/tb/four_state_tb.sv && \
	   vvp -n $(FOUR_STATE_DIR)/four_state.vvp +report=$(FOUR_STATE_DIR)/report.txt; } \
	  > $(FOUR_STATE_DIR)/four_state.log 2>&1; status=$$?; \
	$(call verdict,$@)

# scan shift through every chain of a netlist, written from ODB unless
# NETLIST is given
SCAN_DIR := $(CHECKS_DIR)/check_scan
scan_netlist = $(if $(NETLIST),$(NETLIST),$(SCAN_DIR)/$(DESIGN).v)
check_scan: $(CELL_MODELS)/.done
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@{ $(if $(NETLIST),,ODB=$(ODB) NETLIST_OUT=$(scan_netlist) openroad -no_init -no_splash -exit scripts/scan_netlist.tcl && ) \
	   tclsh scripts/scan_chains.tcl $(scan_netlist) $(SCAN_DIR) $(SCAN_CHAINS) && \
	   iverilog -g2012 -o $(SCAN_DIR)/scan_shift.vvp -s scan_shift_tb $(SOURCE_ROOT)/rtl/pcs_pkg.sv \
	     $(SOURCE_ROOT)/tb/scan_shift_tb.sv $(scan_netlist) $(SOURCE_ROOT)/models/$(MACRO_NAME).sv $(CELL_MODELS)/*.v && \
	   vvp -n $(SCAN_DIR)/scan_shift.vvp +chains=$(SCAN_DIR)/chains.txt +report=$(SCAN_DIR)/report.txt; } \
	  > $(SCAN_DIR)/check_scan.log 2>&1; status=$$?; \
	$(call verdict,$@)

# flops that take an asynchronous reset's assertion into D and are not
# cleared by it, on the synthesized netlist unless NETLIST is given
RESET_DIR := $(CHECKS_DIR)/check_reset
reset_flags = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join("--reset %s=%d" % (reset["port"], reset["active"] == "high") \
  for reset in [design["reset"]] + design.get("more_resets", [])))' $(SOURCE_ROOT)/design.json 2>/dev/null)
check_reset:
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@python3 scripts/check_reset.py --netlist $(if $(NETLIST),$(NETLIST),$(BUILD)/synth/$(DESIGN).v) --out $(RESET_DIR) \
	  --macro $(MACRO_NAME) $(reset_flags) --tie test_mode=0 --tie $(SCAN_ENABLE)=0 --static strap_rate_lo $(SLOW_LIBS) \
	  > $(RESET_DIR)/check_reset.log 2>&1; status=$$?; \
	$(call verdict,$@)
