TOOLS := tools
include $(TOOLS)/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := build/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# kit views at the slow corner
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT
CELL_LIBS := $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
SLICE_MACROS := fakeram_256x128 fakeram7_64x28
TOP_MACROS := fakeram7_64x256 fakeregfile_128x64

# no scan twin (DFFHQx4, falling-edge flops), scan and clock gates only by hand, and the smallest
# cells kept out to ease routing
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# sources as the design descriptions list them
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# a stamp file changes only when the content of its inputs or its settings change, so that a stage
# reruns on a real change and never on a date alone
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# slice

SLICE := $(BUILD)/gsr_slice
SLICE_RTL ?= $(call design_files,designs/gsr_slice.json)
SLICE_PARAMETERS ?=
SLICE_SDC := constraints/gsr_slice_func.sdc
SLICE_LIBS := $(CELL_LIBS) $(foreach m,$(SLICE_MACROS),$(LIB_DIR)/$(m).lib)
SLICE_LEFS := $(CELL_LEFS) $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SLICE_SCAN_EXCLUDE :=
PLACE_DENSITY := 0.62

slice_env = TOP=gsr_slice LIB_FILES="$(SLICE_LIBS)" LEF_FILES="$(SLICE_LEFS)" DONT_USE="$(DONT_USE)" \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(SLICE_SDC) SCAN_EXCLUDE="$(SLICE_SCAN_EXCLUDE)" \
  PLACE_DENSITY=$(PLACE_DENSITY)

$(SLICE)/1_synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) $(TOOLS)/synth.tcl,$(slice_env) $(SLICE_PARAMETERS) $(SYNTHESIS_VERSION))

$(SLICE)/1_synth.v: $(SLICE)/1_synth.stamp
	rm -rf $(SLICE)/synth && mkdir -p $(SLICE)/synth
	$(slice_env) SYNTH_DIR=$(SLICE)/synth RTL_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	  SYNTH_PARAMETERS="$(SLICE_PARAMETERS)" SYNTH_BLACKBOXES= RESET_INPUTS=rst_n \
	  $(SYNTHESIZE) > $(SLICE)/synth/log.txt 2>&1
	cp $(SLICE)/synth/synth.v $@

# layout stages: name, steps, input database
define layout_stage
$(SLICE)/$(1).stamp: $(3) FORCE
	$$(call stamp,$(3) $(foreach s,load checks stage $(2),flow/$(s).tcl) $(SLICE_SDC),$$(slice_env) $(2) $$(LAYOUT_VERSION))

$(SLICE)/$(1).odb: $(SLICE)/$(1).stamp
	$$(slice_env) STEPS="$(2)" $(if $(filter %.v,$(3)),NETLIST=$(3),DB_IN=$(3)) DB_OUT=$$@ \
	  DEF_OUT=$$(if $$(filter 6_%,$(1)),$(SLICE)/$(1).def) REPORTS=$(SLICE)/reports \
	  $$(LAYOUT) flow/stage.tcl > $(SLICE)/$(1).log 2>&1 || { tail -20 $(SLICE)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,2_floorplan,slice_floorplan slice_pins slice_pdn,$(SLICE)/1_synth.v))
$(eval $(call layout_stage,3_scan,scan_swap,$(SLICE)/2_floorplan.odb))
$(eval $(call layout_stage,4_global_place,global_place,$(SLICE)/3_scan.odb))
$(eval $(call layout_stage,5_stitch,scan_stitch,$(SLICE)/4_global_place.odb))
$(eval $(call layout_stage,6_place,place report write_netlist,$(SLICE)/5_stitch.odb))

# files that a stage writes beside its database have a recipe, so that make reads their new dates
# and remakes what follows; without one it kept the old date, and a GDS stayed older than its DEF
$(SLICE)/6_place.def $(SLICE)/6_place.v: $(SLICE)/6_place.odb
	@test -f $@

.PHONY: synth-slice place-slice
synth-slice: $(SLICE)/1_synth.v
place-slice: $(SLICE)/6_place.odb

$(SLICE)/check_placed.log: $(SLICE)/6_place.odb flow/check_placed.tcl flow/scan.tcl
	DB_IN=$< SCAN_EXCLUDE="$(SLICE_SCAN_EXCLUDE)" $(LAYOUT) flow/check_placed.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	grep -v "^read " $@

.PHONY: check-slice
check-slice: $(SLICE)/check_placed.log

$(SLICE)/eq.pass: $(SLICE)/6_place.v $(SLICE)/1_synth.v $(SLICE_RTL) $(TOOLS)/equivalence.sh $(TOOLS)/drop_port.py
	$(EQUIVALENCE_CHECK) $(SLICE)/eq gsr_slice $(SLICE)/6_place.v $(SLICE)/synth/stages "$(SLICE_LIBS)" "$(SLICE_RTL)"
	touch $@

.PHONY: eq-slice
eq-slice: $(SLICE)/eq.pass

.PHONY: early-slice
early-slice: $(SLICE)/6_place.def
	signoff run signoff/gsr_slice.toml --early $< --out build/signoff/gsr_slice.early -j $(THREADS)

# top, synthesized around the slices as black boxes until their views exist

TOP_DIR := $(BUILD)/gsr_top
TOP_RTL ?= $(call design_files,designs/gsr_top.json)
TOP_SDC := constraints/gsr_top_func.sdc
TOP_SCAN_EXCLUDE := *_sync.* *.u_enable.*
TOP_LIBS := $(CELL_LIBS) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) views/thermal_sensor_ss.lib
TOP_LEFS := $(CELL_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) views/thermal_sensor.lef

top_env = TOP=gsr_top LIB_FILES="$(TOP_LIBS)" LEF_FILES="$(TOP_LEFS)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS)

$(TOP_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOOLS)/synth.tcl views/thermal_sensor_ss.lib views/thermal_sensor.lef,$(top_env) $(SYNTHESIS_VERSION))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp
	rm -rf $(TOP_DIR)/synth && mkdir -p $(TOP_DIR)/synth
	$(top_env) SYNTH_DIR=$(TOP_DIR)/synth RTL_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_PARAMETERS= SYNTH_BLACKBOXES=gsr_slice RESET_INPUTS=rst_n \
	  $(SYNTHESIZE) > $(TOP_DIR)/synth/log.txt 2>&1 || { tail -20 $(TOP_DIR)/synth/log.txt; exit 1; }
	cp $(TOP_DIR)/synth/synth.v $@

.PHONY: synth-top early-top
synth-top: $(TOP_DIR)/1_synth.v
early-top: $(TOP_DIR)/1_synth.v
	signoff run signoff/gsr_top.toml --early $< --out build/signoff/gsr_top.early -j $(THREADS)

# what CI runs: the slice through placement, its equivalence and placed-design checks, and the early
# sign-off runs of both levels (the top on its synthesized netlist until it is placed)
.PHONY: ci-flow
ci-flow: place-slice eq-slice check-slice early-slice early-top
include flow/slice.mk
include flow/views.mk
include flow/top.mk
include flow/flat.mk
include checks/checks.mk
include tests/sim.mk
include flow/release.mk
include flow/handoff.mk

# the test command that CI runs: bench, coverage, mutation, design and lock checks of both levels, every bench run
# with the merger probe, the run of the invocation index across its wrap among them, the flow, the bench in the
# four-state simulator, and the scan shift and reset simulations of the placed slice
SIGNOFF_JOBS ?= 8
.PHONY: ci ci-bench bench-index-wrap
ci-bench:
	signoff run signoff/gsr_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_gsr_slice -j $(SIGNOFF_JOBS)
	signoff run signoff/gsr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_gsr_top -j $(SIGNOFF_JOBS)

# over eight million cycles, too long for the sign-off runs, which their mutant checks repeat
bench-index-wrap:
	BENCH_OUT=build/tb/index_wrap THREADS=$(THREADS) bash tests/run_bench.sh index_wrap

# every bench run, index_wrap among them, with the probe that fails on an untracked allowance coming back unused;
# sign-off can't build it, since the probe reads inside the design
.PHONY: bench-probe
bench-probe:
	BENCH_OUT=build/tb/probe BENCH_DEFINES=+define+GSR_MERGER_PROBE THREADS=$(THREADS) bash tests/run_bench.sh

ci: ci-bench bench-probe ci-flow own-checks-slice wrappers-four-state bench-four-state scan-sim-slice reset-x-sim-slice

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model model

# the wrappers' bench in the four-state simulator, from the kit's sequential cell models where they lie
KIT_SEQ_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: wrappers-four-state
wrappers-four-state:
	$(SIMULATE_FOUR_STATE) -f tests/wrappers/wrappers.f $(KIT_SEQ_MODELS) --top wrappers_tb --seed 1
