# Gate-level simulation of a placed or routed database with SDF (Icarus)
#
#   make gate_sim ODB=build/eco/angora_pcs.odb CORNER=slow [SPEF=...] [GATE_SINKS=all]
#
# GATE_RUNS and GATE_SDF select runs and an edited SDF (tests/cases/gate).
# SOURCE_ROOT and GATE_ROOT give a patched copy of the sources and an output
# folder of its own, for an ECO layout.
# Each run's trace is replayed through the reference model by a Verilator
# build of tb/angora_pcs_gate_check.sv. The last line is PASS or FAIL.

ODB ?= $(BUILD)/$(FINAL_STAGE)/$(DESIGN).odb
CORNER ?= slow
SPEF ?=
GATE_SINKS ?= leaf
GATE_TIMEOUT_S ?= 5400
GATE_RUNS ?= rate_switch reset_sch latency counter_clear
SOURCE_ROOT ?= .
GATE_CASES := $(SOURCE_ROOT)/tests/cases/gate
GATE_ROOT ?= $(BUILD)/gate
GATE_DIR := $(GATE_ROOT)/$(CORNER)
# Set here, not from the environment: make signoff exports the slow corner's
# path to every part, and the fast runs then read the slow SDF. An edited SDF
# is given on the command line.
GATE_SDF := $(GATE_DIR)/$(DESIGN)_$(CORNER)_sim.sdf
GATE_CELLS := $(GATE_ROOT)/cells.v
GATE_MACRO := $(GATE_ROOT)/$(MACRO_NAME).v
GATE_CHECK := $(GATE_ROOT)/check/angora_pcs_gate_check
GATE_STDCELL := $(PLATFORM_DIR)/verilog/stdcell

# cores
# GATE_CPUS (a taskset list such as 13-14) pins every session, and the
# threaded tools then take one thread for each core in it. Without it nothing
# is pinned and they take THREADS, at most the machine's core count.
GATE_CPUS ?=
gate_pin := $(if $(GATE_CPUS),taskset -c $(GATE_CPUS))
GATE_THREADS := $(if $(GATE_CPUS),$(shell taskset -c $(GATE_CPUS) nproc 2>/dev/null),$(shell n=$$(nproc); echo $$(( n < $(THREADS) ? n : $(THREADS) ))))

.PHONY: gate_sim gate_runs

# The runs go through a second make, so that gate_sim can report them all.
GATE_MAKEFILES := -f Makefile $(if $(shell grep -s 'gate\.mk' Makefile),,-f tb/gate.mk)

# database, corner and options of the netlist in GATE_DIR
$(GATE_DIR)/inputs: FORCE
	@mkdir -p $(@D)
	@test -n "$(GATE_THREADS)" || { echo "gate_sim: no core to run on in GATE_CPUS=$(GATE_CPUS)"; exit 1; }
	@test -f "$(ODB)" || { echo "gate_sim: no database $(ODB)"; exit 1; }
	@echo "$(abspath $(ODB)) $$(stat -c %Y $(ODB)) $(SPEF) $(GATE_SINKS)" | cmp -s - $@ \
	  || echo "$(abspath $(ODB)) $$(stat -c %Y $(ODB)) $(SPEF) $(GATE_SINKS)" > $@

# netlist, SDF and the bench's references to the clock tree
$(GATE_DIR)/$(DESIGN).v: $(GATE_DIR)/inputs scripts/write_sdf.tcl
	@echo "gate_sim: netlist and $(CORNER) SDF from $(ODB)"
	@GATE_ODB=$(ODB) GATE_CORNER=$(CORNER) GATE_SPEF=$(SPEF) GATE_DIR=$(GATE_DIR) THREADS=$(GATE_THREADS) \
	  $(gate_pin) openroad -no_init -no_splash -exit scripts/write_sdf.tcl > $(GATE_DIR)/write_sdf.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(GATE_DIR)/write_sdf.log | head; exit 1; }
	@cat $(GATE_DIR)/write_sdf.txt

# The kit ships RVT models only. The run-time copy adds LVT and SLVT twins,
# keeps one copy of each primitive and uses 1 ps units, because Icarus reads
# SDF values in the units of the annotated module.
$(GATE_CELLS): $(wildcard $(GATE_STDCELL)/asap7sc7p5t_*_RVT_TT_*.v) tb/gate.mk
	@mkdir -p $(@D)
	@cat $(wildcard $(GATE_STDCELL)/asap7sc7p5t_*_RVT_TT_*.v) | awk ' \
	  BEGIN { print "`timescale 1ps/1ps"; tags[1] = "L"; tags[2] = "SL" } \
	  /^`timescale/ { next } \
	  /^primitive/ { name = $$2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 } \
	  skip { if (/^endprimitive/) skip = 0; next } \
	  /^module/ { inside = 1; body = "" } \
	  inside { body = body $$0 "\n"; \
	    if (/^endmodule/) { inside = 0; printf "%s", body; \
	      for (t = 1; t <= 2; t++) { copy = body; gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" tags[t], copy); printf "%s", copy } } \
	    next } \
	  { print }' > $@

# The macro model gets a clock-to-output path, so that the SDF can give its
# read delay.
$(GATE_MACRO): $(SOURCE_ROOT)/models/$(MACRO_NAME).sv tb/gate.mk
	@mkdir -p $(@D)
	@sed -e 's/output logic \[45:0\] rdata_out/output wire [45:0] rdata_out/' \
	  -e 's/rdata_out <= /rdata_held <= /' \
	  -e 's/^  logic \[45:0\] memory \[32\];/&\n  logic [45:0] rdata_held;\n\n  assign rdata_out = rdata_held;/' \
	  -e 's/^endmodule/  specify\n    (rclk *> rdata_out) = 0;\n  endspecify\n\nendmodule/' $< > $@
	@grep -q 'rdata_held <=' $@ || { echo "gate_sim: the macro model no longer has the expected form"; exit 1; }

$(GATE_DIR)/gate_tb.vvp: $(GATE_CELLS) $(GATE_MACRO) $(GATE_DIR)/$(DESIGN).v $(SOURCE_ROOT)/rtl/pcs_pkg.sv \
  $(SOURCE_ROOT)/tb/angora_pcs_gate_tb.sv
	@echo "gate_sim: compiling the $(CORNER) netlist"
	@iverilog -g2012 -gspecify -I$(GATE_DIR) -s angora_pcs_gate_tb -o $@ \
	  $(GATE_CELLS) $(GATE_MACRO) $(GATE_DIR)/$(DESIGN)_sim.v $(SOURCE_ROOT)/rtl/pcs_pkg.sv \
	  $(SOURCE_ROOT)/tb/angora_pcs_gate_tb.sv \
	  > $(GATE_DIR)/compile.log 2>&1 || { grep -v 'Timing checks' $(GATE_DIR)/compile.log | head -20; exit 1; }

$(GATE_CHECK): $(addprefix $(SOURCE_ROOT)/,rtl/pcs_pkg.sv model/pcs_ref_pkg.sv tb/angora_pcs_gate_check.sv)
	@mkdir -p $(@D)
	@$(gate_pin) verilator --binary --timing -j $(GATE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module angora_pcs_gate_check -Mdir $(@D) -o $(@F) $^ > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# One run: the gate-level simulation, then the replay of its trace. The
# result file says PASS only when both end with their pass line.
$(GATE_DIR)/%.result: $(GATE_DIR)/gate_tb.vvp $(GATE_CHECK) $(wildcard $(GATE_CASES)/*)
	@rm -f $@ $(GATE_DIR)/$*.trace
	@start=$$(date +%s); \
	timeout $(GATE_TIMEOUT_S) $(gate_pin) vvp -n $(GATE_DIR)/gate_tb.vvp +test=$* +cases=$(GATE_CASES) \
	  +sdf=$(GATE_SDF) +trace=$(GATE_DIR)/$*.trace > $(GATE_DIR)/$*.log 2>&1; \
	rc=$$?; \
	echo "$* $$(( $$(date +%s) - start )) s" > $(GATE_DIR)/$*.time; \
	$(GATE_CHECK) +trace=$(GATE_DIR)/$*.trace > $(GATE_DIR)/$*.check.log 2>&1; \
	sim=$$(grep -a -E '^GATE (PASS|FAIL)$$' $(GATE_DIR)/$*.log | tail -1); \
	check=$$(grep -a -E '^CHECK (PASS|FAIL)$$' $(GATE_DIR)/$*.check.log | tail -1); \
	errors=$$(grep -a -c 'SDF ERROR' $(GATE_DIR)/$*.log); \
	if [ $$rc -eq 0 ] && [ "$$sim" = "GATE PASS" ] && [ "$$check" = "CHECK PASS" ] && [ $$errors -eq 0 ]; then \
	  echo "PASS $*" > $@; \
	else \
	  echo "FAIL $*: simulation '$$sim' (exit $$rc), $$errors SDF errors, replay '$$check'" > $@; \
	fi

gate_runs: $(foreach run,$(GATE_RUNS),$(GATE_DIR)/$(run).result)

gate_sim:
	@mkdir -p $(GATE_DIR)
	@rm -f $(foreach run,$(GATE_RUNS),$(addprefix $(GATE_DIR)/$(run).,result log check.log time trace))
	@$(MAKE) --no-print-directory $(GATE_MAKEFILES) -k -j2 gate_runs; \
	failed=""; \
	for run in $(GATE_RUNS); do \
	  if [ -f $(GATE_DIR)/$$run.result ]; then cat $(GATE_DIR)/$$run.result; else echo "FAIL $$run: did not complete"; fi; \
	  grep -a -h '^ERROR' $(GATE_DIR)/$$run.log $(GATE_DIR)/$$run.check.log 2>/dev/null | head -3 | sed "s/^/  $$run /"; \
	  grep -a -h '^FIGURE' $(GATE_DIR)/$$run.log $(GATE_DIR)/$$run.check.log 2>/dev/null | sed "s/^/  $$run /"; \
	  cat $(GATE_DIR)/$$run.time 2>/dev/null | sed 's/^/  time /'; \
	  grep -qx "PASS $$run" $(GATE_DIR)/$$run.result 2>/dev/null || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL gate_sim ODB=$(ODB) CORNER=$(CORNER):$$failed"; exit 1; fi; \
	echo "PASS gate_sim ODB=$(ODB) CORNER=$(CORNER)"
