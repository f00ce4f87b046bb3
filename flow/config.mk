# Angora-PCS flow settings, by stage

DESIGN := angora_pcs
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 8

# kit views
# LVT first: it gives the flops, clock cells and taps. SLVT is for the loop.
# The RTL instantiates a few RVT clock cells by hand, so their views are loaded
# too, and RVT is barred from every optimization step.
VT_TAGS := LVT SLVT RVT
SYNTH_VT_TAGS := LVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
MACRO_NAME := fakeregfile_32x46
MACRO_LEF := $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
# The macro has a typical view only, so both corners use it.
MACRO_LIB := $(LIB_DIR)/$(MACRO_NAME).lib

cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_LIBS := $(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),SS)) $(MACRO_LIB)
FAST_LIBS := $(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),FF)) $(MACRO_LIB)
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT_TAGS),$(call cell_libs,$(vt),SS))
SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
TIE_HI := TIEHIx1_ASAP7_75t_L H
TIE_LO := TIELOx1_ASAP7_75t_L L
BUFFER_CELL := BUFx2_ASAP7_75t_L
TAP_CELL := TAPCELL_ASAP7_75t_L
SITE := asap7sc7p5t

# constraints
# FLOW_SDC drives optimization; every mode in MODES gets a placed timing report.
SDC_DIR ?= constraints
MODES := func_hi func_lo scan_shift
FLOW_SDC ?= $(SDC_DIR)/func_hi.sdc
SDC_INCLUDES = $(wildcard $(SDC_DIR)/*.tcl)

# synthesis
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Depth 6 is the smallest that sustains 51.2 GB/s of row hits at 800 MHz for
# writes as well as reads, so it stands against the planned 50,000 cells
# (runs/sizing.rst). The RTL's default must match, since the testbench and
# sign-off elaborate that.
QUEUE_DEPTH ?= 6
SYNTH_CLOCK_PS := 1250
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
ADDER_EXTRA_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# floorplan
# The outline is frozen: the depth-6 scan netlist, its macros and taps fill
# 53% of the core, 2:1 with the long axis west to east (runs/outline.rst).
DIE_WIDTH_UM := 213.84
DIE_HEIGHT_UM := 106.92
CORE_UTILIZATION := 53
DIE_ASPECT := 2
CORE_MARGIN := 1.08
MACRO_CHANNEL ?= 8
MACRO_HALO ?= 2
# Strip widths come from the placed area of the west units (FIFOs, credit
# queue, configuration) and of issue, at the sized utilization.
WEST_STRIP_UM ?= 28
EAST_STRIP_UM ?= 10
MIN_ROUTING_LAYER := M2
MIN_CLK_ROUTING_LAYER := M4
MAX_ROUTING_LAYER ?= M7
PIN_LAYER_EW := M4
PIN_LAYER_NS := M5
TAP_DISTANCE := 25

# scan
SCAN_CHAIN_MAX := 300
SCAN_CHAINS := 48
SCAN_ENABLE := scan_en
SCAN_CLOCK := clk_scan
CLOCK_PORTS := clk_fab clk_hbm_a clk_hbm_b clk_scan
# domain=its clock ports
SCAN_DOMAINS := clk_sch=clk_hbm_a+clk_hbm_b clk_fab=clk_fab
# cells kept off the chains by name, beside the asynchronous-reset flops
SCAN_EXCLUDE := ^u_clock_switch\. _reset_sync\.
# first stage of every two-flop synchronizer
SYNC_FIRST_STAGE := \.meta(\\?\[[0-9]+\\?\])?_reg$$

# power grid
PDN_RAIL_WIDTH := 0.018
PDN_M5_WIDTH := 0.12
PDN_M5_PITCH := 5.4
PDN_M6_WIDTH := 0.288
PDN_M6_PITCH := 5.4
PDN_M7_WIDTH := 0.544
PDN_M7_PITCH := 10.8
PDN_MACRO_M5_PITCH := 1.92
# V6 arrays at the default pitch break the deck's cut spacing.
PDN_V6_CUT_PITCH := 0.08

# placement
# Unit groups by instance name, for the regions and the picture. A bank's
# index is {pc, bank group, bank}.
UNITS_WEST := ^u_(ingress|ingress_fifo|credit_fifo|dispatch|config|credit|rate_ctrl|fab_test_mux|fab_reset_sync|fab_|sch_clean|sched_open)
UNITS_EAST := ^(u_issue|u_clock_switch|u_sch_reset_sync|u_hbm_._reset_sync|u_open_._sync|u_dfi_status_sync)
UNITS_CENTER := ^u_scheduler\.(g_pc\[[01]\]\.u_(arbiter|refresh)|u_bus_grant)
UNITS_BANK := ^u_scheduler\.g_bank\[([0-9]+)\]
# held beside the PHY clock pins through global placement
UNITS_PINNED := ^(u_clock_switch\.|u_sch_reset_sync\.(stage|copy_stage\[8\])|u_hbm_._reset_sync\.)
# copies of the clk_sch reset synchronizer's last stage, one for each bank
# group (pc * 4 + bank group), started in their bank group's area
UNITS_RESET_COPY := ^u_sch_reset_sync\.copy_stage\[([0-7])\]
PLACE_DENSITY ?= 0.62
# Timing-driven global placement met func_hi with 45 ps to spare, but took 15
# of the 16 minutes of the stage at depth 6. The guide with plain placement
# takes 30 s.
PLACE_TIMING_DRIVEN ?= 0
# Placements at depth 6 with and without the routability passes both routed
# globally without overflow, at 27.6% of the tracks and 652 mm of wire, so
# the passes are left out to save placement time.
PLACE_ROUTABILITY_DRIVEN ?= 0
PLACE_GUIDE ?= 1
PLACE_REPAIR_TIMING ?= 1
# Legalization after repair cost up to 5 ps of setup.
SETUP_MARGIN_PS := 10

# clock tree
# cells on the clk_sch and clk_fab paths ahead of the trees
CLOCK_PATH_CELLS := u_clock_switch.u_gate_a u_clock_switch.u_gate_b u_clock_switch.u_join \
  u_clock_switch.u_test_mux u_fab_test_mux.u_mux
MACRO_GATES := \.u_(read|write)_gate\.u_icg$$
MACRO_GATE_CELL := ICGx8DC_ASAP7_75t_SL
CTS_WIRE_LAYER := M5
# clk_sch starts at the clock switch's test mux output
CTS_ROOT_CELL := u_clock_switch.u_test_mux
CTS_ROOT_PIN := Y
CTS_FAB_NET := clk_fab_tree
# SLVT buffers take about 8 ps a level off the LVT ones at the slow corner,
# and the tree has about 500 of them.
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
CTS_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_TRUNK_BUFFER := BUFx12f_ASAP7_75t_SL
PHY_CLOCK_PORTS := clk_hbm_a clk_hbm_b
PHY_CLOCK_BUFFER := BUFx16f_ASAP7_75t_SL
CTS_CLUSTER_SIZE := 30
CTS_CLUSTER_DIAMETER := 40
HOLD_MARGIN_PS := 10
HOLD_MAX_BUFFER_PERCENT := 20

# routing
# Extracted parasitics on the first routed database put 844 pins up to 67 ps
# over the 320 ps slew limit after a repair with placement parasitics.
SLEW_MARGIN_PCT := 20
CAP_MARGIN_PCT := 20
# The kit's own adjustment: each layer keeps a quarter of its tracks for the
# detailed router.
GRT_LAYER_ADJUSTMENT := 0.25
FILL_CELLS := $(foreach vt,$(SYNTH_VT_TAGS),$(foreach cell,FILLERxp5 FILLER,$(cell)_ASAP7_75t_$(vt:VT=)))
