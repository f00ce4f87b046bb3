# Hand-off views for the channel integrator (make handoff)

HANDOFF_ODB ?= $(BUILD)/$(FINAL_STAGE)/$(DESIGN).odb
HANDOFF_GDS ?= $(BUILD)/$(FINAL_STAGE)/$(DESIGN).gds
HANDOFF_SIGNOFF_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN)/parasitics
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CPUS ?= 0-$(shell n=$$(nproc); echo $$(( n < 4 ? n - 1 : 3 )))
HANDOFF_CORNERS := slow fast
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_COMPARE := $(HANDOFF_DIR)/compare
# A model may read worse than the block at a port by up to 3 ps, never
# better. Its writer moves every slack 0.01 ps to the worse side, which
# covers OpenSTA's float rounding (integration notes, Timing with the
# models).
HANDOFF_OPTIMISM_PS := 0
HANDOFF_PESSIMISM_PS := 3
HANDOFF_MARGIN_PS := 0.01

HANDOFF_NETLIST := $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_SDCS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(mode)_$(corner).sdc))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(DESIGN)_$(corner).spef)
HANDOFF_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN)_$(mode)_$(corner).lib $(HANDOFF_DIR)/lib/$(DESIGN)_$(mode)_$(corner)_early.lib))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_NETLIST) \
  $(HANDOFF_DIR)/$(DESIGN)_physical.v $(HANDOFF_DIR)/$(DESIGN)_power.v $(HANDOFF_SDCS) $(HANDOFF_SPEFS) \
  $(HANDOFF_DIR)/spef/compare.txt $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN)_pins.csv

HANDOFF_COMPARISONS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_COMPARE)/$(mode)_$(corner).txt))

.PHONY: handoff handoff_sdc_check handoff_compare handoff_compare_bad handoff_drivers

handoff: $(HANDOFF_DIR)/manifest.txt handoff_compare
	@cat $<
	@cat $(HANDOFF_DIR)/spef/compare.txt
	@cat $(filter-out $(HANDOFF_LOGS)/check_% $(HANDOFF_LOGS)/drivers_% $(HANDOFF_LOGS)/model_bad%,$(wildcard $(HANDOFF_LOGS)/*.time)) \
	  | awk '{ total += $$2 } END { printf "handoff: %d s in the tool sessions\n", total }'

# The views follow the database, the GDS and the scripts and constraints that
# read them.
handoff_files = $(HANDOFF_ODB) $(HANDOFF_GDS) flow/handoff.mk flow/handoff_*.tcl scripts/pin_order.tcl \
  $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc) $(SDC_INCLUDES) flow/config.mk
# An SDC under check and the cores in use change no view.
$(HANDOFF_DIR)/inputs: stamp_settings = THREADS=$(THREADS) \
  $(filter-out BUILD=% THREADS=% HANDOFF_SDC=% HANDOFF_CPUS=%,$(MAKEOVERRIDES))
# The database is read as it stands: a hand-off never starts the flow, whose
# stages a THREADS setting here would otherwise build again. It must have
# been built from this checkout.
$(HANDOFF_DIR)/inputs: FORCE check_stamps
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS); do test -f $$file || { echo "handoff: no $$file"; exit 1; }; done
	$(call write_stamp,$(handoff_files))

# One OpenROAD or OpenSTA session: script, log name, environment and tool.
# The session's time goes to the log folder for the run record.
define handoff_session
@mkdir -p $(@D) $(HANDOFF_LOGS)
@start=$$(date +%s); \
$(3) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) taskset -c $(HANDOFF_CPUS) $(4) -no_init -no_splash -exit $(1) \
  > $(HANDOFF_LOGS)/$(2).log 2>&1; status=$$?; \
echo "$(2) $$(( $$(date +%s) - start )) s" > $(HANDOFF_LOGS)/$(2).time; \
if [ $$status -ne 0 ]; then grep -E '^(handoff_|FAIL|ERROR|Error|\[ERROR)' $(HANDOFF_LOGS)/$(2).log | tail -12; \
  echo "handoff: $(2) failed, see $(HANDOFF_LOGS)/$(2).log"; exit 1; fi
endef

# GDS
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_DIR)/inputs
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# abstract LEF, checked for its pins, obstructions and supply straps
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/inputs
	$(call handoff_session,flow/handoff_lef.tcl,lef,HANDOFF_OUT=$@,openroad)

# routed netlists
$(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(DESIGN)_physical.v $(HANDOFF_DIR)/$(DESIGN)_power.v &: $(HANDOFF_DIR)/inputs
	$(call handoff_session,flow/handoff_netlist.tcl,netlist,,openroad)

# Port-only SDC of each mode and corner, written from the mode's SDC at that
# corner and then read in OpenSTA on the routed netlist, where a warning
# fails it. The block's derates go beside it, for the model's checks.
define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: $(HANDOFF_DIR)/inputs $(HANDOFF_NETLIST) $(HANDOFF_DIR)/spef/$(DESIGN)_$(2).spef
	@mkdir -p $(HANDOFF_DIR)/derate
	$$(call handoff_session,flow/handoff_sdc.tcl,sdc_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN)_$(2).spef HANDOFF_OUT=$$@.new HANDOFF_DERATE_OUT=$(HANDOFF_DIR)/derate/$(1)_$(2).tcl,openroad)
	$$(call handoff_session,flow/handoff_sdc_check.tcl,sdc_check_$(1)_$(2),HANDOFF_SDC=$$@.new HANDOFF_NETLIST=$(HANDOFF_NETLIST),sta)
	@mv $$@.new $$@
	@grep -h '^PASS' $(HANDOFF_LOGS)/sdc_check_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# any SDC against the routed netlist: make handoff_sdc_check HANDOFF_SDC=file
handoff_sdc_check: $(HANDOFF_NETLIST)
	@test -n "$(HANDOFF_SDC)" || { echo "handoff_sdc_check: give HANDOFF_SDC=file"; exit 1; }
	$(call handoff_session,flow/handoff_sdc_check.tcl,check_$(basename $(notdir $(HANDOFF_SDC))),HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_NETLIST=$(HANDOFF_NETLIST),sta)
	@grep -h '^PASS' $(HANDOFF_LOGS)/check_$(basename $(notdir $(HANDOFF_SDC))).log

# parasitics, one corner a session
$(HANDOFF_DIR)/spef/$(DESIGN)_%.spef: $(HANDOFF_DIR)/inputs
	$(call handoff_session,flow/handoff_spef.tcl,spef_$*,HANDOFF_CORNER=$* HANDOFF_OUT=$@,openroad)

# Total capacitance against the sign-off extraction, for information only.
# The sign-off run names its corners SS and FF.
spef_total_cap = awk '/^\*C_UNIT/ { scale = ($$3 == "PF") ? 1000 : ($$3 == "FF" ? 1 : 1e6) } \
  /^\*D_NET/ { total += $$3 * scale } END { printf "%.1f", total }' $(1)
$(HANDOFF_DIR)/spef/compare.txt: $(HANDOFF_SPEFS)
	@for corner in $(HANDOFF_CORNERS); do \
	  ours=$(HANDOFF_DIR)/spef/$(DESIGN)_$$corner.spef; \
	  theirs=$(HANDOFF_SIGNOFF_SPEF_DIR)/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  if [ -f $$theirs ]; then \
	    a=$$($(call spef_total_cap,$$ours)); b=$$($(call spef_total_cap,$$theirs)); \
	    echo "spef $$corner: total capacitance $$a fF, sign-off $$b fF ($$theirs), difference $$(echo "$$a $$b" | awk '{ printf "%+.2f%%", 100 * ($$1 - $$2) / $$2 }')"; \
	  else \
	    echo "spef $$corner: total capacitance $$($(call spef_total_cap,$$ours)) fF, not compared: no sign-off SPEF $$theirs"; \
	  fi; \
	done > $@

# Liberty timing models, one mode and one corner a session, each with its
# model for early analysis
define handoff_liberty_rule
$(HANDOFF_DIR)/lib/$(DESIGN)_$(1)_$(2).lib $(HANDOFF_DIR)/lib/$(DESIGN)_$(1)_$(2)_early.lib &: $(HANDOFF_DIR)/inputs $(HANDOFF_DIR)/sdc/$(1)_$(2).sdc $(HANDOFF_DIR)/spef/$(DESIGN)_$(2).spef
	$$(call handoff_session,flow/handoff_liberty.tcl,lib_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc HANDOFF_DERATE=$(HANDOFF_DIR)/derate/$(1)_$(2).tcl HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN)_$(2).spef HANDOFF_MARGIN_PS=$(HANDOFF_MARGIN_PS) HANDOFF_OUT=$(HANDOFF_DIR)/lib/$(DESIGN)_$(1)_$(2).lib HANDOFF_EARLY_OUT=$(HANDOFF_DIR)/lib/$(DESIGN)_$(1)_$(2)_early.lib,openroad)
	@grep -h '^handoff_liberty:' $(HANDOFF_LOGS)/lib_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(mode),$(corner)))))

# Port timing of each model against the block's own, one mode and corner a
# pair of sessions. Every pair is compared before the step fails, so that one
# run gives all six results.
signoff_corner = $(if $(filter slow,$(1)),SS,FF)
define handoff_compare_rule
$(HANDOFF_COMPARE)/block_$(1)_$(2).txt: $(HANDOFF_DIR)/inputs $(wildcard $(HANDOFF_SIGNOFF_SPEF_DIR)/$(call signoff_corner,$(2)).spef)
	@test -f $(HANDOFF_SIGNOFF_SPEF_DIR)/$(call signoff_corner,$(2)).spef \
	  || { echo "handoff: no sign-off extraction $(HANDOFF_SIGNOFF_SPEF_DIR)/$(call signoff_corner,$(2)).spef"; exit 1; }
	$$(call handoff_session,flow/handoff_block_slack.tcl,block_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_SIGNOFF_SPEF_DIR)/$(call signoff_corner,$(2)).spef HANDOFF_OUT=$$@,openroad)

$(HANDOFF_COMPARE)/model_$(1)_$(2).txt: $(HANDOFF_DIR)/inputs $(HANDOFF_DIR)/lib/$(DESIGN)_$(1)_$(2).lib $(HANDOFF_DIR)/sdc/$(1)_$(2).sdc $(HANDOFF_DIR)/$(DESIGN).lef
	$$(call handoff_session,flow/handoff_model_slack.tcl,model_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIB=$(HANDOFF_DIR)/lib/$(DESIGN)_$(1)_$(2).lib HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/lib/$(DESIGN)_$(1)_$(2)_early.lib HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef HANDOFF_OUT=$$@,openroad)

$(HANDOFF_COMPARE)/$(1)_$(2).txt: $(HANDOFF_COMPARE)/block_$(1)_$(2).txt $(HANDOFF_COMPARE)/model_$(1)_$(2).txt
	@tclsh flow/handoff_compare.tcl $(HANDOFF_OPTIMISM_PS) $(HANDOFF_PESSIMISM_PS) $$^ > $$@ 2>&1; true
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_compare_rule,$(mode),$(corner)))))

# The step fails unless every comparison ends on its PASS line.
handoff_compare: $(HANDOFF_COMPARISONS)
	@for file in $^; do grep -E '^handoff_compare: (setup|hold):' $$file; tail -1 $$file; done
	@failed=0; for file in $^; do tail -1 $$file | grep -q '^PASS handoff_compare' || failed=$$(( failed + 1 )); done; \
	if [ $$failed -ne 0 ]; then echo "handoff_compare: $$failed of $(words $^) models differ from the block, see $(HANDOFF_COMPARE)"; exit 1; fi

# Two arcs of the func_hi slow model edited must fail the comparison at
# those ports alone: one 5 ps slower, beyond the pessimism limit, and one
# 0.01 ps faster, which reads better than the block. The unedited model's
# own table stands in for the block's, so the control passes whatever the
# model's other differences.
HANDOFF_BAD := $(HANDOFF_COMPARE)/bad
handoff_compare_bad: $(HANDOFF_COMPARE)/model_func_hi_slow.txt
	@mkdir -p $(HANDOFF_BAD)
	tclsh tests/cases/handoff/edit_arc.tcl $(HANDOFF_DIR)/lib/$(DESIGN)_func_hi_slow.lib $(HANDOFF_BAD)/slower.lib 'dfi_col_p0[0]' cell_rise 5
	tclsh tests/cases/handoff/edit_arc.tcl $(HANDOFF_BAD)/slower.lib $(HANDOFF_BAD)/$(DESIGN)_func_hi_slow.lib 'dfi_col_p1[0]' cell_rise -0.01
	$(call handoff_session,flow/handoff_model_slack.tcl,model_bad,HANDOFF_MODE=func_hi HANDOFF_CORNER=slow HANDOFF_LIB=$(HANDOFF_BAD)/$(DESIGN)_func_hi_slow.lib HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/lib/$(DESIGN)_func_hi_slow_early.lib HANDOFF_SDC=$(HANDOFF_DIR)/sdc/func_hi_slow.sdc HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef HANDOFF_OUT=$(HANDOFF_BAD)/model_func_hi_slow.txt,openroad)
	@tclsh flow/handoff_compare.tcl $(HANDOFF_OPTIMISM_PS) $(HANDOFF_PESSIMISM_PS) $< $< > $(HANDOFF_BAD)/control.txt; \
	  status=$$?; cat $(HANDOFF_BAD)/control.txt; \
	  [ $$status -eq 0 ] || { echo "handoff_compare_bad: the model fails against its own table"; exit 1; }
	@tclsh flow/handoff_compare.tcl $(HANDOFF_OPTIMISM_PS) $(HANDOFF_PESSIMISM_PS) $< $(HANDOFF_BAD)/model_func_hi_slow.txt > $(HANDOFF_BAD)/edited.txt; \
	  status=$$?; cat $(HANDOFF_BAD)/edited.txt; \
	  [ $$status -ne 0 ] || { echo "handoff_compare_bad: the edited arcs passed"; exit 1; }; \
	  [ "$$(grep -c '^handoff_compare: beyond limit' $(HANDOFF_BAD)/edited.txt)" -eq 2 ] \
	    && grep -q '^handoff_compare: beyond limit, pessimistic: dfi_col_p0\[0\] setup' $(HANDOFF_BAD)/edited.txt \
	    && grep -q '^handoff_compare: beyond limit, optimistic: dfi_col_p1\[0\] setup' $(HANDOFF_BAD)/edited.txt \
	    || { echo "handoff_compare_bad: the failures are not the edited arcs alone"; exit 1; }
	@echo "handoff_compare_bad: the edited arcs fail the comparison at dfi_col_p0[0] (pessimistic) and dfi_col_p1[0] (optimistic) alone"

# Setup slack at the reset and strap pins with other drivers than the
# block's, in the block and in a top with the func_hi model, for the
# integration notes. Not part of make handoff.
HANDOFF_DRIVER_PORTS := rst_fab_n rst_sch_n strap_rate_lo
HANDOFF_DRIVERS := $(foreach cell,HB1xp67 BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx24,$(cell)_ASAP7_75t_R)
handoff_drivers: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/drivers/func_hi_$(corner).txt)
	@cat $^

define handoff_drivers_rule
$(HANDOFF_DIR)/drivers/func_hi_$(1).txt: $(HANDOFF_DIR)/inputs $(HANDOFF_DIR)/lib/$(DESIGN)_func_hi_$(1).lib $(HANDOFF_DIR)/sdc/func_hi_$(1).sdc $(HANDOFF_DIR)/spef/$(DESIGN)_$(1).spef
	$$(call handoff_session,flow/handoff_drivers.tcl,drivers_func_hi_$(1),HANDOFF_MODE=func_hi HANDOFF_CORNER=$(1) HANDOFF_SDC=$(HANDOFF_DIR)/sdc/func_hi_$(1).sdc HANDOFF_DERATE=$(HANDOFF_DIR)/derate/func_hi_$(1).tcl HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN)_$(1).spef HANDOFF_LIB=$(HANDOFF_DIR)/lib/$(DESIGN)_func_hi_$(1).lib HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/lib/$(DESIGN)_func_hi_$(1)_early.lib HANDOFF_OUT=$$@,openroad)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_drivers_rule,$(corner))))

# pin order
$(HANDOFF_DIR)/$(DESIGN)_pins.csv: $(HANDOFF_DIR)/inputs scripts/pin_order.tcl
	$(call handoff_session,scripts/pin_order.tcl,pin_order,HANDOFF_OUT=$@,openroad)

# Manifest. The GDS and each SPEF also get a digest without their dates (the
# GDS's library and structure dates, the SPEF's *DATE line), so that two
# runs of one build can be held against each other.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) scripts/compare_builds.py
	@{ echo "# $(DESIGN) hand-off views from $(abspath $(HANDOFF_ODB)) and $(abspath $(HANDOFF_GDS))"; \
	   echo "# file bytes sha256 sha256_without_dates"; \
	   for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); do \
	     path=$(HANDOFF_DIR)/$$file; undated=-; \
	     case $$file in *.gds|*.spef) undated=$$(python3 scripts/compare_builds.py --digest $$path) || exit 1;; esac; \
	     echo "$$file $$(stat -c %s $$path) $$(sha256sum $$path | cut -d ' ' -f 1) $$undated"; \
	   done; } > $@.new
	@mv $@.new $@
