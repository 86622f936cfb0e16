# Jaluit-EQ implementation

THREADS ?= 8
SLICE_UTILIZATION ?= 0.54
SLICE_WIDTH ?= 1240
# Slice height fixed at the RTL freeze (54% of the frozen netlist's cells gave 470 um, rounded up)
SLICE_HEIGHT ?= 480
SPINE_UTILIZATION ?= 0.58
# Spine height of the released outline. Utilization gave 313.86 um at the freeze, which rounds up to a die of
# 1277.64 um in floating point; 313.85 gives the released 1273.86 um after rounding up to whole rows.
SPINE_HEIGHT ?= 313.85
CHANNEL_WIDTH ?= 30
SLICE_DENSITY ?= 0.62
TOP_DENSITY ?= 0.62

SLICE_DIR ?= build/tap_slice
TOP_DIR ?= build/jaluit_eq

# Slice views that the top reads, from the routed slice unless another database is named
ABSTRACT_ODB ?= $(SLICE_DIR)/final.odb
ABSTRACT_DIR ?= $(SLICE_DIR)
SLICE_RTL ?= rtl/jaluit_pkg.sv rtl/tap_slice.sv $(sort $(wildcard rtl/slice_*.sv)) rtl/sram_2p_256x32.sv rtl/clock_gate.sv
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
YOSYS ?= yosys
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all synth-slice scan-slice floorplan-slice place-slice grt-slice abstract-slice \
  synth-top scan-top floorplan-top place-top grt-top check-slice check-top clean-slice clean-top

all: grt-slice

# Stage order and checkpoints
STAGES := synth scan floorplan macros pins pdn place cts grt route final eco eco2 eco3
CHECKPOINT_synth := 1_synth.odb
CHECKPOINT_scan := 2_scan.odb
CHECKPOINT_floorplan := 3_floorplan.odb
CHECKPOINT_macros := 4_macros.odb
CHECKPOINT_pins := 5_pins.odb
CHECKPOINT_pdn := 6_pdn.odb
CHECKPOINT_place := 7_place.odb
CHECKPOINT_cts := 8_cts.odb
CHECKPOINT_grt := 9_grt.odb
CHECKPOINT_route := 10_route.odb
CHECKPOINT_eco := 11_eco.odb
CHECKPOINT_eco2 := 12_eco2.odb
CHECKPOINT_eco3 := 13_eco3.odb
CHECKPOINT_final := final.odb
PREVIOUS_scan := synth
PREVIOUS_floorplan := scan
PREVIOUS_macros := floorplan
PREVIOUS_pins := macros
PREVIOUS_pdn := pins
PREVIOUS_place := pdn
PREVIOUS_cts := place
PREVIOUS_grt := cts
PREVIOUS_route := grt
PREVIOUS_final := eco2
PREVIOUS_eco2 := eco
PREVIOUS_eco := route
PREVIOUS_eco3 := eco2
# The top's final stage reads a third ECO pass
PREVIOUS_final_jaluit_eq := eco3
# Stage ahead of a stage at a level
previous = $(or $(PREVIOUS_$(2)_$(1)),$(PREVIOUS_$(2)))

# Scripts that each stage runs
# Routing resources of a level, and at the top the slice budgets that it repairs towards
ROUTING = flow/$(1)/routing.tcl $(BUDGETS_$(1))
BUDGETS_jaluit_eq = flow/jaluit_eq/budgets.tcl constraints/tap_slice.func.sdc constraints/tap_slice.interface.sdc \
  $(LATENCY_jaluit_eq)

SCRIPTS_synth = flow/synth.tcl $(wildcard flow/$(1)/synth.tcl) flow/abc.script flow/netlist.tcl flow/common.tcl
SCRIPTS_scan = flow/scan.tcl flow/common.tcl
SCRIPTS_floorplan = flow/$(1)/floorplan.tcl flow/common.tcl
SCRIPTS_macros = flow/$(1)/macros.tcl flow/common.tcl
SCRIPTS_pins = flow/$(1)/pins.tcl flow/common.tcl
SCRIPTS_pdn = flow/$(1)/pdn.tcl flow/common.tcl
SCRIPTS_place = flow/place.tcl flow/scan_chains.tcl flow/spares.tcl flow/$(1)/spares.tcl $(call ROUTING,$(1)) flow/common.tcl
SCRIPTS_cts = flow/cts.tcl flow/clock_gates.tcl $(wildcard flow/$(1)/clock.tcl) $(wildcard flow/$(1)/ports.tcl) $(LATENCY_$(1)) $(call ROUTING,$(1)) flow/common.tcl
SCRIPTS_grt = flow/grt.tcl $(call ROUTING,$(1)) flow/common.tcl
SCRIPTS_route = flow/route.tcl flow/antenna.tcl $(call ROUTING,$(1)) flow/common.tcl
SCRIPTS_eco = flow/eco.tcl flow/antenna.tcl flow/extract.tcl $(wildcard flow/$(1)/eco_clock.tcl) $(LATENCY_$(1)) $(call ROUTING,$(1)) flow/common.tcl
SCRIPTS_eco2 = flow/eco2.tcl $(call SCRIPTS_eco,$(1))
SCRIPTS_eco3 = flow/$(1)/eco3.tcl flow/antenna.tcl flow/extract.tcl $(call ROUTING,$(1)) flow/common.tcl
SCRIPTS_final = flow/final.tcl flow/port_nets.tcl flow/stream.py $(call ROUTING,$(1)) flow/common.tcl $(filter-out $(PLATFORM_DIR)/%,$(STREAM_GDS_$(1)))

# Slice settings
DIR_tap_slice = $(SLICE_DIR)
RTL_tap_slice = $(SLICE_RTL)
BLACKBOXES_tap_slice =
MACRO_LEFS_tap_slice = $(SRAM_VIEWS)/lef/$(SRAM).lef
SLOW_LIBS_tap_slice = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS_tap_slice = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
TYP_LIBS_tap_slice = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
SYNTH_LIBS_tap_slice = $(SLOW_LIBS_tap_slice)
DENSITY_tap_slice = $(SLICE_DENSITY)
STREAM_LEFS_tap_slice = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS_tap_slice)
STREAM_GDS_tap_slice = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM).gds
SIZE_tap_slice = SLICE_UTILIZATION=$(SLICE_UTILIZATION) SLICE_WIDTH=$(SLICE_WIDTH) SLICE_HEIGHT=$(SLICE_HEIGHT)

# Top settings, with the slice as its placed abstract
DIR_jaluit_eq = $(TOP_DIR)
RTL_jaluit_eq = $(TOP_RTL)
BLACKBOXES_jaluit_eq = tap_slice
MACRO_LEFS_jaluit_eq = $(ABSTRACT_DIR)/tap_slice.lef
SLOW_LIBS_jaluit_eq = $(ABSTRACT_DIR)/tap_slice_slow.lib
FAST_LIBS_jaluit_eq = $(ABSTRACT_DIR)/tap_slice_fast.lib
LATENCY_jaluit_eq = $(ABSTRACT_DIR)/tap_slice_slow.latency
SYNTH_LIBS_jaluit_eq = $(SLOW_LIBS_jaluit_eq) $(SLOW_LIBS_tap_slice)
DENSITY_jaluit_eq = $(TOP_DENSITY)
STREAM_LEFS_jaluit_eq = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS_jaluit_eq)
STREAM_GDS_jaluit_eq = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SLICE_DIR)/final.gds
SIZE_jaluit_eq = SPINE_UTILIZATION=$(SPINE_UTILIZATION) SPINE_HEIGHT=$(SPINE_HEIGHT) CHANNEL_WIDTH=$(CHANNEL_WIDTH)

# Environment of every tool run of a level
ENV = DESIGN=$(1) OUT_DIR=$(DIR_$(1)) FLOW_DIR=flow THREADS=$(THREADS) \
  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
  RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(SYNTH_LIBS_$(1))" \
  SLOW_MACRO_LIBS="$(SLOW_LIBS_$(1))" FAST_MACRO_LIBS="$(FAST_LIBS_$(1))" TYP_MACRO_LIBS="$(TYP_LIBS_$(1))" \
  SLICE_LATENCY_FILE=$(LATENCY_$(1)) FUNC_SDC=constraints/$(1).func.sdc PLACE_DENSITY=$(DENSITY_$(1)) $(SIZE_$(1)) \
  FINAL_INPUT=$(basename $(CHECKPOINT_$(call previous,$(1),final)))

# Inputs of a stage whose content decides a rerun
INPUTS_synth = $(RTL_$(1)) $(SYNTH_LIBS_$(1)) $(MACRO_LEFS_$(1))
INPUTS_stage = $(DIR_$(1))/$(CHECKPOINT_$(call previous,$(1),$(2)))
CONSTRAINTS = constraints/$(1).func.sdc constraints/$(1).interface.sdc

# Settings that each stage reads, beside its files
SETTINGS_synth = $(RTL_$(1)) $(BLACKBOXES_$(1))
SETTINGS_floorplan = $(SIZE_$(1))
SETTINGS_macros = $(SIZE_$(1))
SETTINGS_place = $(DENSITY_$(1))

# Write the build folders into the stamps as build/<level>, which lets a copied build folder keep its stamps
STAMP_PATHS = sed -e 's|  $(SLICE_DIR)/|  build/tap_slice/|' -e 's|  $(TOP_DIR)/|  build/jaluit_eq/|'

# Content stamp and checkpoint of one stage of one level
define stage_rules
$(DIR_$(1))/$(2).sum: $(if $(call previous,$(1),$(2)),$(DIR_$(1))/$(CHECKPOINT_$(call previous,$(1),$(2)))) FORCE
	@mkdir -p $(DIR_$(1))/reports
	@sha256sum $(if $(call previous,$(1),$(2)),$(INPUTS_stage),$(INPUTS_synth)) \
	  $(call SCRIPTS_$(2),$(1)) $(CONSTRAINTS) | $(STAMP_PATHS) > $$@.new
	@echo '$(call SETTINGS_$(2),$(1))' | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) $(2) inputs changed"; fi

$(DIR_$(1))/$(CHECKPOINT_$(2)): $(DIR_$(1))/$(2).sum
	$$(call run_$(2),$(1))
endef

# Tool runs of each stage
run_synth = @echo "synth: $(1)" && $(call ENV,$(1)) $(YOSYS) -q -l $(DIR_$(1))/synth.log -c flow/synth.tcl >/dev/null && \
  $(call ENV,$(1)) $(OPENROAD) -exit -no_init flow/netlist.tcl > $(DIR_$(1))/netlist.log 2>&1 || \
  { tail -n 20 $(DIR_$(1))/synth.log $(DIR_$(1))/netlist.log; exit 1; }
run_openroad = @echo "$(2): $(1)" && $(call ENV,$(1)) $(OPENROAD) -exit -no_init $(3) > $(DIR_$(1))/$(2).log 2>&1 || \
  { tail -n 20 $(DIR_$(1))/$(2).log; exit 1; }; \
  grep -E "^[a-z]+: " $(DIR_$(1))/$(2).log; sed -n '/GRT-0096/,/^Total/p' $(DIR_$(1))/$(2).log
run_scan = $(call run_openroad,$(1),scan,flow/scan.tcl)
run_floorplan = $(call run_openroad,$(1),floorplan,flow/$(1)/floorplan.tcl)
run_macros = $(call run_openroad,$(1),macros,flow/$(1)/macros.tcl)
run_pins = $(call run_openroad,$(1),pins,flow/$(1)/pins.tcl)
run_pdn = $(call run_openroad,$(1),pdn,flow/$(1)/pdn.tcl)
run_place = $(call run_openroad,$(1),place,flow/place.tcl)
run_cts = $(call run_openroad,$(1),cts,flow/cts.tcl)
run_grt = $(call run_openroad,$(1),grt,flow/grt.tcl)
run_route = $(call run_openroad,$(1),route,flow/route.tcl)
run_eco = $(call run_openroad,$(1),eco,flow/eco.tcl)
run_eco2 = $(call run_openroad,$(1),eco2,flow/eco2.tcl)
run_eco3 = $(call run_openroad,$(1),eco3,flow/$(1)/eco3.tcl)
run_final = $(call run_openroad,$(1),final,flow/final.tcl) && \
  $(call ENV,$(1)) STREAM_LEFS="$(STREAM_LEFS_$(1))" STREAM_GDS="$(STREAM_GDS_$(1))" \
  $(KLAYOUT) -b -r flow/stream.py > $(DIR_$(1))/stream.log 2>&1 || { tail -n 20 $(DIR_$(1))/stream.log; exit 1; }; \
  grep "^stream: wrote" $(DIR_$(1))/stream.log

$(foreach level,tap_slice jaluit_eq,$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Slice targets
synth-slice: $(SLICE_DIR)/1_synth.odb
scan-slice: $(SLICE_DIR)/2_scan.odb
floorplan-slice: $(SLICE_DIR)/6_pdn.odb
place-slice: $(SLICE_DIR)/7_place.odb
cts-slice: $(SLICE_DIR)/8_cts.odb
grt-slice: $(SLICE_DIR)/9_grt.odb
route-slice: $(SLICE_DIR)/10_route.odb
eco-slice: $(SLICE_DIR)/12_eco2.odb
final-slice: $(SLICE_DIR)/final.odb
check-slice: $(SLICE_DIR)/7_place.odb
	$(call ENV,tap_slice) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Slice abstract for the top, one corner a session, from the routed slice unless another database is named
abstract-slice: $(ABSTRACT_DIR)/tap_slice.lef $(ABSTRACT_DIR)/tap_slice_slow.lib $(ABSTRACT_DIR)/tap_slice_typ.lib \
  $(ABSTRACT_DIR)/tap_slice_fast.lib
$(ABSTRACT_DIR)/tap_slice.lef $(ABSTRACT_DIR)/tap_slice_slow.lib &: $(ABSTRACT_ODB) flow/abstract.tcl flow/abstract_antenna.py \
  flow/abstract_views.tcl flow/common.tcl $(call CONSTRAINTS,tap_slice)
	@mkdir -p $(ABSTRACT_DIR)
	@echo "abstract: tap_slice slow from $(ABSTRACT_ODB)"
	@$(call ENV,tap_slice) CORNER=slow ABSTRACT_ODB=$(ABSTRACT_ODB) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  $(OPENROAD) -exit -no_init flow/abstract.tcl > $(ABSTRACT_DIR)/abstract_slow.log 2>&1 || \
	  { tail -n 20 $(ABSTRACT_DIR)/abstract_slow.log; exit 1; }
$(ABSTRACT_DIR)/tap_slice_typ.lib $(ABSTRACT_DIR)/tap_slice_fast.lib: $(ABSTRACT_DIR)/tap_slice_%.lib: $(ABSTRACT_ODB) flow/abstract.tcl \
  flow/abstract_views.tcl flow/common.tcl $(call CONSTRAINTS,tap_slice)
	@mkdir -p $(ABSTRACT_DIR)
	@echo "abstract: tap_slice $* from $(ABSTRACT_ODB)"
	@$(call ENV,tap_slice) CORNER=$* ABSTRACT_ODB=$(ABSTRACT_ODB) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  $(OPENROAD) -exit -no_init flow/abstract.tcl > $(ABSTRACT_DIR)/abstract_$*.log 2>&1 || \
	  { tail -n 20 $(ABSTRACT_DIR)/abstract_$*.log; exit 1; }

# Top targets
$(TOP_DIR)/synth.sum: $(ABSTRACT_DIR)/tap_slice.lef $(ABSTRACT_DIR)/tap_slice_slow.lib $(ABSTRACT_DIR)/tap_slice_fast.lib
synth-top: $(TOP_DIR)/1_synth.odb
scan-top: $(TOP_DIR)/2_scan.odb
floorplan-top: $(TOP_DIR)/6_pdn.odb
place-top: $(TOP_DIR)/7_place.odb
cts-top: $(TOP_DIR)/8_cts.odb
grt-top: $(TOP_DIR)/9_grt.odb
route-top: $(TOP_DIR)/10_route.odb
eco-top: $(TOP_DIR)/13_eco3.odb
final-top: $(TOP_DIR)/final.odb
check-top: $(TOP_DIR)/7_place.odb
	$(call ENV,jaluit_eq) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The own checks and the hand-off read the top built here
RELEASE_TOP_DIR ?= $(TOP_DIR)
RELEASE_TOP_SIGNOFF ?= jaluit_eq
RELEASE_DESIGN ?= design.json

# Check that both levels are release 1.2's, byte for byte, and the GDS but for its dates: the rebuild of release
# 1.2 from the sources of commit 566678f, which hold its RTL
RELEASE_SUMS ?= runs/release_1.2.sha256
release-sums: $(TOP_DIR)/final.odb abstract-slice
	@mkdir -p build/release
	@grep -v '^#' $(RELEASE_SUMS) | grep -v '\.gds$$' | sha256sum -c - && \
	  python3 scripts/gds_sum.py $$(grep '\.gds$$' $(RELEASE_SUMS) | cut -d' ' -f3) > build/release/gds.sum && \
	  grep '\.gds$$' $(RELEASE_SUMS) | diff - build/release/gds.sum && sed 's/$$/: OK/' build/release/gds.sum && \
	  echo "release-sums: PASS" || { echo "release-sums: FAIL"; exit 1; }

# Die, rows, pins and macros of each level of release 1.2, which the frozen checks start from. Written from the
# release databases named here: run rel13's, or those that a build of commit 566678f gives (make release-sums),
# from which run base14 wrote the same files.
RELEASE_DEF_SLICE_ODB ?= build/tap_slice/final.odb
RELEASE_DEF_TOP_ODB ?= build/jaluit_eq/final.odb
release-def:
	@FLOW_HOME=$(FLOW_HOME) RELEASE_MACRO_LEFS="$(MACRO_LEFS_tap_slice)" RELEASE_ODB=$(RELEASE_DEF_SLICE_ODB) \
	  RELEASE_DEF=signoff/release_1.2/tap_slice.def $(OPENROAD) -exit -no_init scripts/release_def.tcl | grep '^release def:'
	@FLOW_HOME=$(FLOW_HOME) RELEASE_MACRO_LEFS="$(MACRO_LEFS_tap_slice) $(MACRO_LEFS_jaluit_eq)" \
	  RELEASE_ODB=$(RELEASE_DEF_TOP_ODB) RELEASE_DEF=signoff/release_1.2/jaluit_eq.def \
	  $(OPENROAD) -exit -no_init scripts/release_def.tcl | grep '^release def:'
.PHONY: release-sums release-def

clean-slice:
	rm -rf $(SLICE_DIR)
clean-top:
	rm -rf $(TOP_DIR)

# Layout pictures for runs/: the routed GDS of each level, and the placed cells as boxes
PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
pictures: runs/tap_slice_routed.png runs/jaluit_eq_routed.png
runs/jaluit_eq_routed.png: $(RELEASE_TOP_DIR)/final.gds scripts/gds_picture.py
	@PICTURE_GDS=$< PICTURE_PNG=$@ FLOW_HOME=$(FLOW_HOME) $(PICTURE_PYTHON) scripts/gds_picture.py
runs/tap_slice_routed.png: build/tap_slice/final.gds scripts/gds_picture.py
	@PICTURE_GDS=$< PICTURE_PNG=$@ FLOW_HOME=$(FLOW_HOME) $(PICTURE_PYTHON) scripts/gds_picture.py
build/pictures/%_placed.png: build/%/7_place.odb scripts/layout_picture.tcl scripts/layout_picture.py
	@mkdir -p build/pictures
	@PICTURE_ODB=$< PICTURE_BOXES=build/pictures/$*.boxes $(OPENROAD) -exit -no_init scripts/layout_picture.tcl \
	  > build/pictures/$*.log 2>&1 || { tail -n 20 build/pictures/$*.log; exit 1; }
	@PICTURE_BOXES=build/pictures/$*.boxes PICTURE_PNG=$@ $(PICTURE_PYTHON) scripts/layout_picture.py

# Checks of every landing: function, loop count, slice placement and its floorplan, constraints of both levels
SIGNOFF ?= signoff
CI_JOBS ?= 6
ci:
	@rm -rf build/ci && mkdir -p build/ci
	@bash scripts/ci_checks.sh
.PHONY: pictures ci

# Scan shift simulation of the placed slice netlist (Icarus with the kit's cell models)
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
scan-sim-slice: $(SLICE_DIR)/7_place.odb tests/scan_shift_tb.sv scripts/scan_netlist.tcl flow/port_nets.tcl
	@mkdir -p build/scan && rm -f build/scan/slice.log
	@NETLIST_ODB=$(SLICE_DIR)/7_place.odb NETLIST_VERILOG=build/scan/tap_slice.v \
	  $(OPENROAD) -exit -no_init scripts/scan_netlist.tcl > build/scan/netlist.log 2>&1
	@iverilog -g2012 -gspecify -DFUNCTIONAL -DSCAN_CHAINS=4 -DSCAN_CYCLES=600 -DSCAN_DUT=tap_slice -o build/scan/slice.vvp \
	  tests/scan_shift_tb.sv build/scan/tap_slice.v $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v \
	  $(SRAM_VIEWS)/verilog/$(SRAM).v $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  > build/scan/compile.log 2>&1 || { tail -n 20 build/scan/compile.log; exit 1; }
	@vvp -n build/scan/slice.vvp | tee build/scan/slice.log
	@grep -q '^scan: PASS' build/scan/slice.log
	@flops=$$(grep '^ sg13g2_sdfrbpq' build/scan/tap_slice.v | grep -vc ' spare_'); \
	  chained=$$(sed -n 's/^FIGURE scan_flops_in_chains //p' build/scan/slice.log); \
	  echo "scan: $$chained of $$flops scan flops flushed" | tee -a build/scan/slice.log; test "$$chained" = "$$flops"
.PHONY: scan-sim-slice

# Flat timing of the top and its four slices on sign-off's netlists and parasitics, one corner a session,
# four sessions at once
STA ?= sta
FLAT_DIR ?= build/flat
FLAT_RUN ?=
SIGNOFF_DIR ?= build/signoff
flat-timing:
	@for session in func_slow func_fast shift_slow shift_fast; do \
	  rm -rf $(FLAT_DIR)/$$session && mkdir -p $(FLAT_DIR)/$$session; \
	  echo "flat: running $$session"; \
	  ( FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_OUT=$(FLAT_DIR)/$$session \
	    FLAT_SIGNOFF_DIR=$(SIGNOFF_DIR) FLAT_TOP_SIGNOFF=$(SIGNOFF_DIR)/$(RELEASE_TOP_SIGNOFF) \
	    FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) TMPDIR=/tmp \
	    $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$session/session.log 2>&1; \
	    echo $$? > $(FLAT_DIR)/$$session/status ) & \
	done; wait
	@rm -f $(FLAT_DIR)/result.log
	@FLAT_RUN="$(FLAT_RUN)" python3 scripts/flat_summary.py $(FLAT_DIR) | tee $(FLAT_DIR)/result.log
.PHONY: flat-timing

# Netlist simulations of the final netlists (Icarus with the kit's cell models and the SRAM's behavioral models).
# They run without the cell models' specify blocks, which make Icarus six times slower. Every scan flop is renamed
# to the model in tests/netsim_cells.v, whose Q is delayed by 100 ps, because with zero-delay cells a flop behind a
# deeper clock branch takes the new value of the flop ahead of it. The slice's product-gated flops lose 13 flops
# of its chains that way.
SLICE_NETLIST ?= $(SLICE_DIR)/final.v
TOP_NETLIST ?= $(RELEASE_TOP_DIR)/final.v
NETSIM_DIR ?= build/netsim
NETSIM_MODELS = tests/netsim_cells.v $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v \
  $(SRAM_VIEWS)/verilog/$(SRAM).v $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
NETSIM_TIMEOUT ?= 1200
$(SLICE_DIR)/final.v: $(SLICE_DIR)/final.odb ;
$(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

# Compare the delayed model with the kit's flop on random four-state inputs
netsim-cells: tests/netsim_cells_tb.sv tests/netsim_cells.v
	@mkdir -p $(NETSIM_DIR)
	@iverilog -g2012 -DFUNCTIONAL -o $(NETSIM_DIR)/cells.vvp tests/netsim_cells_tb.sv tests/netsim_cells.v \
	  $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v > $(NETSIM_DIR)/cells_compile.log 2>&1 || \
	  { tail -n 20 $(NETSIM_DIR)/cells_compile.log; exit 1; }
	@timeout $(NETSIM_TIMEOUT) vvp -n $(NETSIM_DIR)/cells.vvp | tee $(NETSIM_DIR)/cells.log
	@grep -q '^cells: PASS' $(NETSIM_DIR)/cells.log

# Rename the scan flops to the delayed model and check that none is left
$(NETSIM_DIR)/tap_slice.v: $(SLICE_NETLIST) FORCE
$(NETSIM_DIR)/jaluit_eq.v: $(TOP_NETLIST) FORCE
$(NETSIM_DIR)/tap_slice.v $(NETSIM_DIR)/jaluit_eq.v:
	@mkdir -p $(NETSIM_DIR)
	@sed -E 's/^ sg13g2_sdfrbpq_[12] / netsim_sdfrbpq /' $< > $@
	@renamed=$$(grep -c '^ netsim_sdfrbpq ' $@); flops=$$(grep -cE '^\s*sg13g2_sdfrbpq' $<); \
	  left=$$(grep -c sg13g2_sdfrbpq $@); \
	  echo "netsim: $$renamed of $$flops scan flops of $< renamed, $$left kit flop names left"; \
	  test "$$renamed" = "$$flops" -a "$$left" = 0

# Scan shift through the top's own chains and those of the four slices
SCAN_WINDOW ?= 64
scan-sim-top: netsim-cells $(NETSIM_DIR)/jaluit_eq.v $(NETSIM_DIR)/tap_slice.v tests/scan_shift_tb.sv
	@mkdir -p $(NETSIM_DIR) && rm -f $(NETSIM_DIR)/scan_top.log
	@top_flops=$$(grep '^ sg13g2_sdfrbpq' $(TOP_NETLIST) | grep -vc ' spare_') && \
	  slice_flops=$$(grep '^ sg13g2_sdfrbpq' $(SLICE_NETLIST) | grep -vc ' spare_') && \
	  slices=$$(grep -c '^ tap_slice ' $(TOP_NETLIST)) && \
	  longest=$$(( (top_flops > slice_flops ? top_flops : slice_flops) / 4 + 1 )) && \
	  echo "scan: $$top_flops top flops, $$slices slices of $$slice_flops, chains up to $$longest flops" && \
	  echo "$$(( top_flops + slices * slice_flops )) $$(( longest + $(SCAN_WINDOW) + 64 ))" > $(NETSIM_DIR)/scan_top.count
	@read flops cycles < $(NETSIM_DIR)/scan_top.count && \
	  iverilog -g2012 -DFUNCTIONAL -DSCAN_CHAINS=20 -DSCAN_CYCLES=$$cycles -DSCAN_WINDOW=$(SCAN_WINDOW) -DSCAN_FRONT_END \
	  -DSCAN_DUT=jaluit_eq -o $(NETSIM_DIR)/scan_top.vvp tests/scan_shift_tb.sv $(NETSIM_DIR)/jaluit_eq.v \
	  $(NETSIM_DIR)/tap_slice.v $(NETSIM_MODELS) > $(NETSIM_DIR)/scan_top_compile.log 2>&1 || \
	  { tail -n 20 $(NETSIM_DIR)/scan_top_compile.log; exit 1; }
	@timeout $(NETSIM_TIMEOUT) vvp -n $(NETSIM_DIR)/scan_top.vvp | tee $(NETSIM_DIR)/scan_top.log
	@grep -q '^scan: PASS' $(NETSIM_DIR)/scan_top.log
	@read flops cycles < $(NETSIM_DIR)/scan_top.count; \
	  chained=$$(sed -n 's/^FIGURE scan_flops_in_chains //p' $(NETSIM_DIR)/scan_top.log); \
	  echo "scan: $$chained of $$flops scan flops flushed" | tee -a $(NETSIM_DIR)/scan_top.log; \
	  test "$$chained" = "$$flops"

# Reset from unknown flops for the specified minimum of one cycle, then check that no output is unknown
XSIM_RESET_CYCLES ?= 1
XSIM_RUN_CYCLES ?= 128
XSIM_NETLISTS_slice = $(NETSIM_DIR)/tap_slice.v
XSIM_NETLISTS_top = $(NETSIM_DIR)/jaluit_eq.v $(NETSIM_DIR)/tap_slice.v
XSIM_DEFINES_top = -DXSIM_TOP
xsim-slice: $(XSIM_NETLISTS_slice)
xsim-top: $(XSIM_NETLISTS_top)
xsim-slice xsim-top: xsim-%: netsim-cells tests/reset_x_tb.sv
	@mkdir -p $(NETSIM_DIR) && rm -f $(NETSIM_DIR)/xsim_$*.log
	@echo "xsim: $(XSIM_NETLISTS_$*)"
	@iverilog -g2012 -DFUNCTIONAL -DXSIM_RESET_CYCLES=$(XSIM_RESET_CYCLES) -DXSIM_RUN_CYCLES=$(XSIM_RUN_CYCLES) \
	  $(XSIM_DEFINES_$*) -o $(NETSIM_DIR)/xsim_$*.vvp tests/reset_x_tb.sv $(XSIM_NETLISTS_$*) $(NETSIM_MODELS) \
	  > $(NETSIM_DIR)/xsim_$*_compile.log 2>&1 || { tail -n 20 $(NETSIM_DIR)/xsim_$*_compile.log; exit 1; }
	@timeout $(NETSIM_TIMEOUT) vvp -n $(NETSIM_DIR)/xsim_$*.vvp | tee $(NETSIM_DIR)/xsim_$*.log
	@grep -q '^xsim: PASS' $(NETSIM_DIR)/xsim_$*.log
.PHONY: netsim-cells scan-sim-top xsim-slice xsim-top

# Top abstract for chip integration from the final top database: LEF and the Liberty of each corner, one corner
# a session with the slice's view of that corner, and the budgets of each mode without sign-off's procedures
TOP_ABSTRACT_DIR ?= build/top_abstract
TOP_ABSTRACT_ODB ?= $(RELEASE_TOP_DIR)/final.odb
TOP_ABSTRACT_VIEWS = jaluit_eq.lef jaluit_eq_slow.lib jaluit_eq_typ.lib jaluit_eq_fast.lib \
  jaluit_eq_budget_func.sdc jaluit_eq_budget_shift.sdc
TOP_ABSTRACT_ENV = DESIGN=jaluit_eq OUT_DIR=$(TOP_ABSTRACT_DIR) FLOW_DIR=flow THREADS=1 FLOW_HOME=$(FLOW_HOME) \
  PDK_ROOT=$(PDK_ROOT) FUNC_SDC=constraints/jaluit_eq.func.sdc ABSTRACT_ODB=$(TOP_ABSTRACT_ODB) \
  ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) SLICE_ABSTRACT_DIR=$(ABSTRACT_DIR)
TOP_ABSTRACT_INPUTS = $(TOP_ABSTRACT_ODB) flow/top_abstract.tcl flow/abstract_views.tcl flow/common.tcl $(call CONSTRAINTS,jaluit_eq)
abstract-top: $(addprefix $(TOP_ABSTRACT_DIR)/,$(TOP_ABSTRACT_VIEWS))
$(TOP_ABSTRACT_DIR)/jaluit_eq.lef $(TOP_ABSTRACT_DIR)/jaluit_eq_slow.lib &: $(TOP_ABSTRACT_INPUTS) flow/abstract_antenna.py \
  $(ABSTRACT_DIR)/tap_slice_slow.lib
	@mkdir -p $(TOP_ABSTRACT_DIR)
	@echo "abstract: jaluit_eq slow and LEF from $(TOP_ABSTRACT_ODB)"
	@$(TOP_ABSTRACT_ENV) CORNER=slow $(OPENROAD) -exit -no_init flow/top_abstract.tcl \
	  > $(TOP_ABSTRACT_DIR)/abstract_slow.log 2>&1 || { tail -n 20 $(TOP_ABSTRACT_DIR)/abstract_slow.log; exit 1; }
	@grep '^abstract: ' $(TOP_ABSTRACT_DIR)/abstract_slow.log
$(TOP_ABSTRACT_DIR)/jaluit_eq_typ.lib $(TOP_ABSTRACT_DIR)/jaluit_eq_fast.lib: $(TOP_ABSTRACT_DIR)/jaluit_eq_%.lib: \
  $(TOP_ABSTRACT_INPUTS) $(ABSTRACT_DIR)/tap_slice_%.lib
	@mkdir -p $(TOP_ABSTRACT_DIR)
	@echo "abstract: jaluit_eq $* from $(TOP_ABSTRACT_ODB)"
	@$(TOP_ABSTRACT_ENV) CORNER=$* $(OPENROAD) -exit -no_init flow/top_abstract.tcl \
	  > $(TOP_ABSTRACT_DIR)/abstract_$*.log 2>&1 || { tail -n 20 $(TOP_ABSTRACT_DIR)/abstract_$*.log; exit 1; }
	@grep '^abstract: ' $(TOP_ABSTRACT_DIR)/abstract_$*.log
$(TOP_ABSTRACT_DIR)/jaluit_eq_budget_%.sdc: constraints/jaluit_eq.%.sdc constraints/jaluit_eq.interface.sdc \
  scripts/budget_sdc.py
	@python3 scripts/budget_sdc.py $< $@

# Top Liberty against flat timing of the same database, at slow and fast, two single-threaded sessions at once
CORRELATION_DIR ?= build/flat_corr
CORRELATION_TABLE ?= runs/top_liberty_correlation.txt
CORRELATION_RUN ?=
correlation: $(TOP_ABSTRACT_DIR)/jaluit_eq_slow.lib $(TOP_ABSTRACT_DIR)/jaluit_eq_fast.lib
	@for corner in slow fast; do \
	  rm -rf $(CORRELATION_DIR)/$$corner && mkdir -p $(CORRELATION_DIR)/$$corner; \
	  echo "correlation: flat session $$corner"; \
	  ( CORRELATION_CORNER=$$corner CORRELATION_OUT=$(CORRELATION_DIR)/$$corner CORRELATION_TOP_DIR=$(RELEASE_TOP_DIR) \
	    CORRELATION_SLICE_DIR=$(SLICE_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) TMPDIR=/tmp \
	    $(STA) -no_init -no_splash -exit scripts/liberty_correlation.tcl > $(CORRELATION_DIR)/$$corner/session.log 2>&1; \
	    echo $$? > $(CORRELATION_DIR)/$$corner/status ) & \
	done; wait
	@CORRELATION_RUN="$(CORRELATION_RUN)" python3 scripts/liberty_correlation.py --liberty-dir $(TOP_ABSTRACT_DIR) \
	  --flat-dir $(CORRELATION_DIR) --table $(CORRELATION_TABLE)
.PHONY: abstract-top correlation

# Hand-off views of both levels, named by level
HANDOFF_DIR ?= build/handoff
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
HANDOFF_FINAL = final.gds final.v final_pg.v final_slow.spef final_fast.spef
HANDOFF_ABSTRACT = tap_slice.lef tap_slice_slow.lib tap_slice_typ.lib tap_slice_fast.lib
HANDOFF_SDC = $(foreach level,jaluit_eq tap_slice,$(foreach mode,func shift interface,$(level).$(mode).sdc))
HANDOFF_VIEWS = $(foreach level,jaluit_eq tap_slice,$(subst final,$(level),$(HANDOFF_FINAL))) \
  $(HANDOFF_ABSTRACT) $(HANDOFF_SDC) $(TOP_ABSTRACT_VIEWS)
$(foreach view,$(filter-out final.v,$(HANDOFF_FINAL)),$(SLICE_DIR)/$(view)): $(SLICE_DIR)/final.odb ;
$(foreach view,$(filter-out final.v,$(HANDOFF_FINAL)),$(TOP_DIR)/$(view)): $(TOP_DIR)/final.odb ;

handoff: $(foreach view,$(HANDOFF_FINAL),$(SLICE_DIR)/$(view) $(RELEASE_TOP_DIR)/$(view)) abstract-slice abstract-top correlation
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for view in $(HANDOFF_FINAL); do \
	  cp $(RELEASE_TOP_DIR)/$$view $(HANDOFF_DIR)/jaluit_eq$${view#final}; \
	  cp $(SLICE_DIR)/$$view $(HANDOFF_DIR)/tap_slice$${view#final}; \
	done
	@cp $(addprefix $(ABSTRACT_DIR)/,$(HANDOFF_ABSTRACT)) $(addprefix constraints/,$(HANDOFF_SDC)) $(HANDOFF_DIR)/
	@cp $(addprefix $(TOP_ABSTRACT_DIR)/,$(TOP_ABSTRACT_VIEWS)) $(HANDOFF_DIR)/
	@$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_DIR)
	@cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# Check that every view is there and not empty, that the top's GDS holds the slices and SRAMs as built, that
# each LEF has its macro with a layer on every pin, and that each Liberty view holds its cell
handoff-check:
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  if [ -s $(HANDOFF_DIR)/$$view ]; then \
	    printf 'handoff: %-26s %12d bytes\n' $$view $$(stat -c %s $(HANDOFF_DIR)/$$view); \
	  else \
	    echo "handoff: MISSING or empty $$view"; missing=$$((missing + 1)); \
	  fi; \
	done; test $$missing -eq 0 || { echo "handoff: $$missing views missing"; echo "handoff: FAIL"; exit 1; }
	@HANDOFF_TOP_GDS=$(HANDOFF_DIR)/jaluit_eq.gds HANDOFF_SLICE_GDS=$(HANDOFF_DIR)/tap_slice.gds \
	  HANDOFF_SRAM_GDS=$(SRAM_VIEWS)/gds/$(SRAM).gds $(HANDOFF_PYTHON) scripts/handoff_gds.py
	@for level in tap_slice jaluit_eq; do \
	  read pins bare < <(awk -v name=$$level '/^MACRO /{macro = $$2} \
	    macro == name && /^  PIN /{pin = $$2; layered = 0} macro == name && pin != "" && /^      LAYER /{layered = 1} \
	    macro == name && pin != "" && $$0 == "  END " pin {pins++; if (!layered) bare++; pin = ""} \
	    END {print pins + 0, bare + 0}' $(HANDOFF_DIR)/$$level.lef); \
	  echo "handoff: $$level.lef has MACRO $$level with $$pins pins, $$bare of them without a layer"; \
	  test "$$pins" -gt 0 -a "$$bare" -eq 0 || { echo "handoff: $$level.lef lacks the macro or a pin's layer"; \
	    echo "handoff: FAIL"; exit 1; }; \
	done
	@for level in tap_slice jaluit_eq; do for corner in slow typ fast; do \
	  grep -qE '^\s*cell ?\("?'$$level'"?\)' $(HANDOFF_DIR)/$${level}_$$corner.lib || \
	  { echo "handoff: $${level}_$$corner.lib has no cell $$level"; echo "handoff: FAIL"; exit 1; }; \
	done; done
	@for corner in slow fast; do \
	  grep -q '^\*C_UNIT' $(HANDOFF_DIR)/jaluit_eq_$$corner.spef && grep -q '^\*C_UNIT' $(HANDOFF_DIR)/tap_slice_$$corner.spef || \
	  { echo "handoff: $$corner SPEF has no unit line"; echo "handoff: FAIL"; exit 1; }; \
	done
	@echo "handoff: PASS"
.PHONY: handoff handoff-check

# Cells by class at each checkpoint of a level, from synthesis to the final database
GROWTH_STAGES ?= 1_synth 2_scan 7_place 8_cts 9_grt final
LEVEL_slice = tap_slice
LEVEL_top = jaluit_eq
growth-slice growth-top: growth-%:
	@for stage in $(GROWTH_STAGES); do \
	  GROWTH_ODB=$(DIR_$(LEVEL_$*))/$$stage.odb $(OPENROAD) -exit -no_init scripts/cell_growth.tcl \
	    > $(DIR_$(LEVEL_$*))/reports/growth_$$stage.txt 2>&1 || \
	    { tail -n 20 $(DIR_$(LEVEL_$*))/reports/growth_$$stage.txt; exit 1; }; \
	  grep '^growth:' $(DIR_$(LEVEL_$*))/reports/growth_$$stage.txt; \
	done

# A buffer at every signal port of a level's tree and later databases
PORTS_STAGE ?= 8_cts
ports-slice ports-top: ports-%:
	@PORTS_ODB=$(DIR_$(LEVEL_$*))/$(PORTS_STAGE).odb $(OPENROAD) -exit -no_init scripts/port_buffers.tcl \
	  > $(DIR_$(LEVEL_$*))/reports/ports_$(PORTS_STAGE).txt 2>&1; status=$$?; \
	  grep '^ports:' $(DIR_$(LEVEL_$*))/reports/ports_$(PORTS_STAGE).txt; exit $$status
.PHONY: growth-slice growth-top ports-slice ports-top

# Full sign-off: both levels to GDS, the command on each, then the project's own checks. Each step's exit status
# is kept in build/status, so that every step runs after a failed one and make signoff fails at the end. With
# make -j2 the slice's sign-off runs while the top is built.
STATUS_DIR ?= build/status
OWN_CHECKS = flat-timing scan-sim-slice scan-sim-top xsim-slice xsim-top antenna-strict targets
SIGNOFF_STEPS = signoff-slice signoff-top $(OWN_CHECKS)
signoff: $(STATUS_DIR)/signoff-slice $(STATUS_DIR)/signoff-top
	@for step in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step; echo $$? > $(STATUS_DIR)/$$step; \
	done
	@$(MAKE) --no-print-directory signoff-status

# Sign-off run of one level, its exit status kept. The top's run reads the slice's report (levels, and lvs for the
# slice inside), which a slice run empties first, so it waits for the slice's run, whatever its verdict.
SIGNOFF_JOBS ?= 4
$(STATUS_DIR)/signoff-slice: final-slice abstract-slice FORCE
	@mkdir -p $(STATUS_DIR)
	@TMPDIR=/tmp $(SIGNOFF) run signoff/tap_slice.toml -j $(SIGNOFF_JOBS) --record; echo $$? > $@
$(STATUS_DIR)/signoff-top: final-top $(STATUS_DIR)/signoff-slice FORCE
	@TMPDIR=/tmp $(SIGNOFF) run signoff/jaluit_eq.toml -j $(SIGNOFF_JOBS) --record; echo $$? > $@
signoff-slice signoff-top: signoff-%: $(STATUS_DIR)/signoff-%
	@exit $$(cat $<)

# Every step of make signoff with its kept exit status, a missing or unreadable one as failed
signoff-status:
	@failed=; for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(STATUS_DIR)/$$step 2>/dev/null); \
	  if [ "$$status" = 0 ]; then result=pass; else result="FAIL (exit status $${status:-missing})"; fi; \
	  printf 'signoff: %-15s %s\n' $$step "$$result"; \
	  [ "$$status" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL, failed:$$failed"; exit 1; fi; \
	echo "signoff: PASS, every step passed"
.PHONY: signoff signoff-slice signoff-top signoff-status

# Power by kind and unit from each level's sign-off power report, and the power check again over the workload's
# sustained stretch alone, each level in a configuration of its own written into build/power
POWER_DIR ?= build/power
power_report = FLOW_HOME=$(FLOW_HOME) MASTERS_MACRO_LEFS="$(MACRO_LEFS_tap_slice) $(ABSTRACT_DIR)/tap_slice.lef" \
  MASTERS_ODB=$(DIR_$(1))/10_route.odb MASTERS_OUT=$(POWER_DIR)/$(1)_route_masters.txt \
  $(OPENROAD) -exit -no_init scripts/cell_masters.tcl | grep '^masters:' && \
  python3 scripts/power_report.py --signoff $(SIGNOFF_DIR)/$(1) --netlist $(DIR_$(1))/final.v \
  --before-eco $(POWER_DIR)/$(1)_route_masters.txt | tee $(POWER_DIR)/$(1).txt
power-report:
	@mkdir -p $(POWER_DIR)
	@$(call power_report,tap_slice)
	@$(call power_report,jaluit_eq)
power-window:
	@mkdir -p $(POWER_DIR)
	@for level in tap_slice jaluit_eq; do \
	  printf 'include = "signoff/%s.toml"\nname = "%s"\n\n[power]\nfrom_ns = "sustained_from_ns"\nto_ns = "sustained_to_ns"\n' \
	    $$level $$level > $(POWER_DIR)/$$level.toml; \
	  TMPDIR=/tmp $(SIGNOFF) run $(POWER_DIR)/$$level.toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_DIR)/$$level \
	    | tee $(POWER_DIR)/$$level.log | grep -E '^(PASS|FAIL|ERROR)|power_mw'; \
	 done
.PHONY: power-report power-window

# Targets that the sign-off command does not measure, from the final databases and the other checks. Every check
# runs, and the table is written, whatever the others give.
targets: $(RELEASE_DESIGN)
	@mkdir -p build/targets
	@status=0; \
	$(call ENV,tap_slice) CHECK_ODB=$(SLICE_DIR)/7_place.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > build/targets/check_tap_slice_placed.log 2>&1 || status=1; \
	$(call ENV,jaluit_eq) CHECK_ODB=$(RELEASE_TOP_DIR)/7_place.odb $(OPENROAD) -exit -no_init \
	  scripts/check_floorplan.tcl > build/targets/check_jaluit_eq_placed.log 2>&1 || status=1; \
	$(call ENV,tap_slice) CHECK_ODB=$(SLICE_DIR)/final.odb CHECK_STAGE=final $(OPENROAD) -exit -no_init \
	  scripts/check_floorplan.tcl > build/targets/check_tap_slice.log 2>&1 || status=1; \
	$(call ENV,jaluit_eq) CHECK_ODB=$(RELEASE_TOP_DIR)/final.odb CHECK_STAGE=final $(OPENROAD) -exit -no_init \
	  scripts/check_floorplan.tcl > build/targets/check_jaluit_eq.log 2>&1 || status=1; \
	$(call spare_report,tap_slice,$(SLICE_DIR),build/targets) || status=1; \
	$(call spare_report,jaluit_eq,$(RELEASE_TOP_DIR),build/targets) || status=1; \
	python3 scripts/loop_count.py --design $(RELEASE_DESIGN) > build/targets/loop_count.log 2>&1 || status=1; \
	TARGETS_TOP_SIGNOFF=$(RELEASE_TOP_SIGNOFF) TARGETS_FLAT_DIR=$(FLAT_DIR) TARGETS_NETSIM_DIR=$(NETSIM_DIR) \
	  python3 scripts/targets.py || status=1; \
	exit $$status
.PHONY: targets

# The table must fail on a failed sign-off run, flat timing, floorplan check, scan shift or four-state run, and
# make signoff on a failed or missing exit status of any step
targets-test:
	@python3 tests/targets_bad.py
.PHONY: targets-test

# Spare report of one level's final database against the clusters that its placement made: level, build folder,
# folder of the log and the table
spare_report = $(call ENV,$(1)) SPARE_LEVEL=$(1) SPARE_ODB=$(2)/final.odb SPARE_PLACE_LOG=$(2)/place.log \
  SPARE_TABLE=$(3)/spares_$(1).txt $(OPENROAD) -exit -no_init scripts/spare_report.tcl > $(3)/spares_$(1).log 2>&1

# The spare report must fail on three bad copies of a good database, one fault each, and pass on the good one
SPARE_TEST_ODB ?= $(SLICE_DIR)/final.odb
SPARE_TEST_LEVEL ?= tap_slice
SPARE_TEST_DIR ?= build/targets/spare_test
# Report of one database of the test into a log of the given name, and the verdict line of that log
spare_test_report = FLOW_DIR=flow SPARE_LEVEL=$(SPARE_TEST_LEVEL) SPARE_ODB=$(1) \
  SPARE_TABLE=$(SPARE_TEST_DIR)/spares_$(2).txt $(OPENROAD) -exit -no_init scripts/spare_report.tcl \
  > $(SPARE_TEST_DIR)/spares_$(2).log 2>&1
spare_test_verdict = grep -E '^spares: (PASS|FAIL)' $(SPARE_TEST_DIR)/spares_$(1).log | tail -n 1
spare-report-test:
	@mkdir -p $(SPARE_TEST_DIR)
	@work=$$(mktemp -d) && trap 'rm -rf "$$work"' EXIT && failed=0 && \
	for fault in cluster_removed resized loaded; do \
	  echo "spare-report-test: $$fault: bad copy of $(SPARE_TEST_ODB)"; \
	  log=$(SPARE_TEST_DIR)/bad_$$fault.log; \
	  SPARE_GOOD_ODB=$(SPARE_TEST_ODB) SPARE_BAD_ODB=$$work/$$fault.odb SPARE_FAULT=$$fault \
	    $(OPENROAD) -exit -no_init tests/spare_report_bad.tcl > $$log 2>&1; made=$$?; \
	  grep '^spare test:' $$log | sed 's/^/  /'; \
	  if [ $$made -ne 0 ] || [ ! -s $$work/$$fault.odb ]; then \
	    grep -v '^spare test:' $$log | tail -n 5; echo "spare-report-test: FAIL $$fault: no bad database"; \
	    failed=1; continue; \
	  fi; \
	  expect=$$(sed -n 's/^spare test: expect FAIL of //p' $$log); \
	  $(call spare_test_report,$$work/$$fault.odb,$$fault); status=$$?; \
	  grep '^spares: FAIL' $(SPARE_TEST_DIR)/spares_$$fault.log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] && [[ "$$($(call spare_test_verdict,$$fault))" == "spares: FAIL: "* ]] && \
	    [ -n "$$expect" ] && grep -q "^spares: FAIL $$expect " $(SPARE_TEST_DIR)/spares_$$fault.log; then \
	    echo "spare-report-test: pass $$fault: the report failed, on '$$expect' among its checks"; \
	  else \
	    echo "spare-report-test: FAIL $$fault: exit $$status, no verdict FAIL with a failed '$$expect'"; failed=1; \
	  fi; \
	done; \
	echo "spare-report-test: good database $(SPARE_TEST_ODB)"; \
	$(call spare_test_report,$(SPARE_TEST_ODB),good); status=$$?; \
	if [ $$status -eq 0 ] && [ "$$($(call spare_test_verdict,good))" = "spares: PASS" ]; then \
	  echo "spare-report-test: pass good: the report passed"; \
	else \
	  grep '^spares: FAIL' $(SPARE_TEST_DIR)/spares_good.log | sed 's/^/  /'; \
	  echo "spare-report-test: FAIL good: exit $$status, no verdict PASS"; failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "spare-report-test: PASS"; else echo "spare-report-test: FAIL"; fi; \
	exit $$failed
.PHONY: spare-report-test

# Strict antenna check of each level's final GDS. The kit's deck counts a diode that only a higher metal joins, so
# it passes most faults on nets across a slice's edge. The strict copy (from the sign-off command's notes, closing,
# section ihp-sg13g2) counts a diode only on the metals that already reach it. It is written from the installed
# deck at each run, since no kit file may be kept in the repository.
ANTENNA_DIR ?= build/antenna
ANTENNA_TEST_DIR ?= build/antenna_test
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_TIMEOUT ?= 7200
ANTENNA_THREADS ?= $(THREADS)
ANTENNA_LEVELS = tap_slice:$(SLICE_DIR)/final.gds jaluit_eq:$(RELEASE_TOP_DIR)/final.gds
$(ANTENNA_DIR)/strict.drc $(ANTENNA_TEST_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc FORCE
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@

# Run both levels side by side, each with its exit status, time and peak memory beside its report. The deck takes a
# relative report path from the layout's folder, so the path is given in full.
antenna-strict: $(ANTENNA_DIR)/strict.drc
	@for pair in $(ANTENNA_LEVELS); do \
	  level=$${pair%%:*}; gds=$${pair#*:}; \
	  rm -f $(ANTENNA_DIR)/$$level.lyrdb $(ANTENNA_DIR)/$$level.status $(ANTENNA_DIR)/$$level.time; \
	  echo "antenna: running $$level on $$gds"; \
	  ( /usr/bin/time -v -o $(ANTENNA_DIR)/$$level.time timeout -k 60 $(ANTENNA_TIMEOUT) \
	      $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$$gds -rd topcell=$$level \
	      -rd report=$(abspath $(ANTENNA_DIR))/$$level.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$$level.log 2>&1; \
	    echo $$? > $(ANTENNA_DIR)/$$level.status; \
	    echo "antenna: $$level ended with status $$(cat $(ANTENNA_DIR)/$$level.status)" ) & \
	done; wait
	@python3 scripts/antenna_strict.py --deck $(ANTENNA_DIR)/strict.drc --dir $(ANTENNA_DIR) tap_slice jaluit_eq \
	  | tee $(ANTENNA_DIR)/summary.txt

# The summary must fail on a marker over the allowance, an empty, cut-off or missing report, a run that timed out
# and the kit's unedited deck, and pass a report whose only marker stands
ANTENNA_CASES = over:FAIL within:PASS empty:FAIL garbled:FAIL missing:FAIL timeout:FAIL lax:FAIL
antenna-strict-test: $(ANTENNA_TEST_DIR)/strict.drc
	@passed=0; failed=0; for pair in $(ANTENNA_CASES); do \
	  name=$${pair%%:*}; expected=$${pair#*:}; folder=$(ANTENNA_TEST_DIR)/$$name; deck=$(ANTENNA_TEST_DIR)/strict.drc; \
	  rm -rf $$folder && mkdir -p $$folder && echo 0 > $$folder/tap_slice.status; \
	  case $$name in \
	    over) cp tests/cases/antenna_strict_over.lyrdb $$folder/tap_slice.lyrdb;; \
	    within) cp tests/cases/antenna_strict_within.lyrdb $$folder/tap_slice.lyrdb;; \
	    empty) : > $$folder/tap_slice.lyrdb;; \
	    garbled) head -c 1200 tests/cases/antenna_strict_over.lyrdb > $$folder/tap_slice.lyrdb;; \
	    timeout) cp tests/cases/antenna_strict_within.lyrdb $$folder/tap_slice.lyrdb; echo 124 > $$folder/tap_slice.status;; \
	    lax) cp tests/cases/antenna_strict_within.lyrdb $$folder/tap_slice.lyrdb; deck=$(ANTENNA_DECKS)/antenna.drc;; \
	  esac; \
	  python3 scripts/antenna_strict.py --deck $$deck --dir $$folder tap_slice > $$folder/summary.txt 2>&1; status=$$?; \
	  verdict=$$(tail -n 1 $$folder/summary.txt); want=1; [ $$expected = PASS ] && want=0; \
	  if [ "$$verdict" = "antenna: $$expected" ] && [ $$status -eq $$want ]; then \
	    echo "antenna-strict-test: $$name gave $$expected as it should"; passed=$$((passed + 1)); \
	  else \
	    echo "antenna-strict-test: $$name gave '$$verdict' with exit $$status, not $$expected"; failed=$$((failed + 1)); \
	  fi; \
	  grep -E '^antenna: (over|stands|deck:|tap_slice:) ' $$folder/summary.txt | sed 's/^/  /'; \
	done; \
	echo "antenna-strict-test: $$passed passed, $$failed failed"; test $$failed -eq 0
.PHONY: antenna-strict antenna-strict-test
