# top layout around the four hardened slices; synthesis (synth-top) stands in the Makefile

# layout stages of the top, with the slice as a macro
TOP_PLACE_LIBS := $(TOP_LIBS) $(SLICE_VIEWS)/gsr_slice_ss.lib
TOP_PLACE_LEFS := $(TOP_LEFS) $(SLICE_VIEWS)/gsr_slice.lef
TOP_SCAN_CHAINS := 8 9 10 11
TOP_PLACE_DENSITY ?= 0.85

top_layout_env = TOP=gsr_top LIB_FILES="$(TOP_PLACE_LIBS)" LEF_FILES="$(TOP_PLACE_LEFS)" DONT_USE="$(DONT_USE)" \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(TOP_SDC) SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" \
  SCAN_CHAINS="$(TOP_SCAN_CHAINS)" PLACE_DENSITY=$(TOP_PLACE_DENSITY)

# stage: name, steps, input
define top_stage
$(TOP_DIR)/$(1).stamp: $(3) $(SLICE_VIEWS)/gsr_slice.lef FORCE
	$$(call stamp,$(3) $(SLICE_VIEWS)/gsr_slice.lef $(SLICE_VIEWS)/gsr_slice_ss.lib $(foreach s,load checks stage scan $(2),flow/$(s).tcl) $(TOP_SDC),$$(top_layout_env) $(2) $$(LAYOUT_VERSION))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	$$(top_layout_env) STEPS="$(2)" $(if $(filter %.v,$(3)),NETLIST=$(3),DB_IN=$(3)) DB_OUT=$$@ \
	  DEF_OUT=$$(if $$(filter 6_%,$(1)),$(TOP_DIR)/$(1).def) REPORTS=$(TOP_DIR)/reports \
	  $$(LAYOUT) flow/stage.tcl > $(TOP_DIR)/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_floorplan,top_floorplan top_pins top_pdn,$(TOP_DIR)/1_synth.v))
$(eval $(call top_stage,3_scan,scan_swap,$(TOP_DIR)/2_floorplan.odb))
$(eval $(call top_stage,4_global_place,global_place,$(TOP_DIR)/3_scan.odb))
$(eval $(call top_stage,5_stitch,top_scan_stitch,$(TOP_DIR)/4_global_place.odb))
$(eval $(call top_stage,6_place,top_place report write_netlist,$(TOP_DIR)/5_stitch.odb))

$(TOP_DIR)/6_place.def $(TOP_DIR)/6_place.v: $(TOP_DIR)/6_place.odb

.PHONY: floorplan-top place-top early-top-placed
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/6_place.odb

early-top-placed: $(TOP_DIR)/6_place.def check-power-top
	signoff run signoff/gsr_top.toml --early $< --out build/signoff/gsr_top.early -j $(THREADS)

# layout pictures for the documents
doc/images/gsr_top_placed.png doc/images/gsr_slice_placed.png: $(TOP_DIR)/6_place.def $(SLICE)/6_place.def flow/top_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/6_place.def LEF_FILES="$(TOP_PLACE_LEFS)" IMAGE=doc/images/gsr_top_placed.png \
	  openroad -no_splash -no_init -gui flow/top_image.tcl > $(TOP_DIR)/image.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/6_place.def LEF_FILES="$(SLICE_LEFS)" IMAGE=doc/images/gsr_slice_placed.png \
	  openroad -no_splash -no_init -gui flow/top_image.tcl > $(SLICE)/image.log 2>&1

.PHONY: images
images: doc/images/gsr_top_placed.png doc/images/gsr_slice_placed.png

# trial global route of the placed top, for congestion
$(TOP_DIR)/route_trial.log: $(TOP_DIR)/6_place.odb flow/top_route_trial.tcl
	$(top_layout_env) DB_IN=$< REPORTS=$(TOP_DIR)/reports $(LAYOUT) flow/top_route_trial.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	grep -A12 "Final congestion report" $@.new | tail -11
	grep "trial route timing" $@.new
	mv $@.new $@

.PHONY: route-trial-top
route-trial-top: $(TOP_DIR)/route_trial.log

# the bump source points in the sign-off configuration must be those of the grid
.PHONY: check-power-top
check-power-top: $(TOP_DIR)/2_floorplan.odb
	@cmp -s $(TOP_DIR)/reports/power_sources.toml signoff/gsr_top_power.toml || \
	  { echo "signoff/gsr_top_power.toml differs from the grid: copy $(TOP_DIR)/reports/power_sources.toml there"; exit 1; }
	@echo "sign-off source points match the grid"

# the top's sign-off configuration names the slice views
early-top: $(SLICE_VIEWS)/gsr_slice.lef

# the placed top against its floorplan and scan targets
$(TOP_DIR)/check_placed.log: $(TOP_DIR)/6_place.odb flow/top_check_placed.tcl
	DB_IN=$< $(LAYOUT) flow/top_check_placed.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	grep -v "^read " $@

.PHONY: check-top
check-top: $(TOP_DIR)/check_placed.log
