# top layout around the four hardened slices; synthesis (synth-top) stands in the Makefile

# layout stages of the top, with the slice as a macro whose pins stand at their budgets, so that the top's
# repairs keep within its share of each slice path; repaired against the slice's own short delays, the
# routed top used up to 400 ps more than the budgets allowed (reference "Flat timing")
TOP_SLICE_SLOW := $(SLICE_VIEWS)/gsr_slice_budget_ss.lib
TOP_SLICE_FAST := $(SLICE_VIEWS)/gsr_slice_budget_ff.lib
TOP_PLACE_LIBS := $(TOP_LIBS) $(TOP_SLICE_SLOW)
TOP_PLACE_LEFS := $(TOP_LEFS) $(SLICE_VIEWS)/gsr_slice.lef
TOP_SCAN_CHAINS := 8 9 10 11
# at a target density of 0.85 the placer packed the logic east of the centre and left the west end empty,
# and detailed routing kept 3,800 violations round the combiner; at 0.65 it packed the west half round the
# combiner SRAMs and the emit crossing, where the router's first pass found 47,000 violations, against
# 16,700 at 0.55; at 0.45 the routed top missed setup by 48 ps before its ECO, against 165 ps at 0.55
TOP_PLACE_DENSITY ?= 0.45

top_layout_env = TOP=gsr_top LIB_FILES="$(TOP_PLACE_LIBS)" LEF_FILES="$(TOP_PLACE_LEFS)" DONT_USE="$(DONT_USE)" \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(TOP_SDC) SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" \
  SCAN_CHAINS="$(TOP_SCAN_CHAINS)" PLACE_DENSITY=$(TOP_PLACE_DENSITY)

# stage: name, steps, input
define top_stage
$(TOP_DIR)/$(1).stamp: $(3) $(SLICE_VIEWS)/gsr_slice.lef $(TOP_SLICE_SLOW) FORCE
	$$(call stamp,$(3) $(SLICE_VIEWS)/gsr_slice.lef $(TOP_SLICE_SLOW) $(foreach s,load checks stage scan $(2),flow/$(s).tcl) $(TOP_SDC),$$(top_layout_env) $(2) $$(LAYOUT_VERSION))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	$$(top_layout_env) STEPS="$(2)" $(if $(filter %.v,$(3)),NETLIST=$(3),DB_IN=$(3)) DB_OUT=$$@ \
	  DEF_OUT=$$(if $$(filter 6_%,$(1)),$(TOP_DIR)/$(1).def) REPORTS=$(TOP_DIR)/reports \
	  $$(LAYOUT) flow/stage.tcl > $(TOP_DIR)/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_floorplan,top_floorplan top_pdn top_pins,$(TOP_DIR)/1_synth.v))
$(eval $(call top_stage,3_scan,scan_swap,$(TOP_DIR)/2_floorplan.odb))
$(eval $(call top_stage,4_global_place,global_place,$(TOP_DIR)/3_scan.odb))
$(eval $(call top_stage,5_stitch,top_scan_stitch,$(TOP_DIR)/4_global_place.odb))
$(eval $(call top_stage,6_place,top_place report write_netlist,$(TOP_DIR)/5_stitch.odb))

$(TOP_DIR)/6_place.def $(TOP_DIR)/6_place.v: $(TOP_DIR)/6_place.odb
	@test -f $@

.PHONY: floorplan-top place-top early-top-placed
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/6_place.odb

early-top-placed: $(TOP_DIR)/6_place.def check-power-top
	signoff run signoff/gsr_top.toml --early $< --out build/signoff/gsr_top.early -j $(THREADS)

# layout pictures for the documents: level, stage, view
define layout_image
doc/images/$(1)_$(3).png: $(2).def flow/top_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(2).def LEF_FILES="$(4)" VIEW=$(3) IMAGE=$$@ \
	  openroad -no_splash -no_init -gui flow/top_image.tcl > $(2)_image.log 2>&1
endef

$(eval $(call layout_image,gsr_top,$(TOP_DIR)/6_place,placed,$(TOP_PLACE_LEFS)))
$(eval $(call layout_image,gsr_slice,$(SLICE)/6_place,placed,$(SLICE_LEFS)))
$(eval $(call layout_image,gsr_top,$(TOP_DIR)/6_final,routed,$(TOP_PLACE_LEFS)))
$(eval $(call layout_image,gsr_slice,$(SLICE)/6_final,routed,$(SLICE_LEFS)))

.PHONY: images
images: doc/images/gsr_top_placed.png doc/images/gsr_slice_placed.png doc/images/gsr_top_routed.png doc/images/gsr_slice_routed.png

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

# clock tree, routing and GDS: both corners in each session, so that repairs see setup at the slow corner
# and hold at both
TOP_FAST_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS)) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) \
  views/thermal_sensor_ff.lib $(TOP_SLICE_FAST)
top_route_env = $(top_layout_env) SLOW_LIB_FILES="$(TOP_PLACE_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)"

# stage: name, steps, input database, clock tree built (0 or 1), DEF to write
define top_route_stage
$(TOP_DIR)/$(1).stamp: $(3) $(TOP_SLICE_FAST) FORCE
	$$(call stamp,$(3) $(TOP_PLACE_LIBS) $(TOP_FAST_LIBS) $(foreach s,checks parasitics top_stage $(2),flow/$(s).tcl) $(TOP_SDC),$$(top_route_env) $(2) $$(LAYOUT_VERSION))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	$$(top_route_env) STEPS="$(2)" DB_IN=$(3) DB_OUT=$$@ DEF_OUT=$(5) CLOCK_TREE_BUILT=$(4) REPORTS=$(TOP_DIR)/reports \
	  $$(LAYOUT) flow/top_stage.tcl > $(TOP_DIR)/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/$(1).log; exit 1; }
endef

# stage at one corner alone, as sign-off times it: name, steps, input database, corner, views, DEF to write
define top_corner_stage
$(TOP_DIR)/$(1).stamp: $(3) $(TOP_SLICE_FAST) FORCE
	$$(call stamp,$(3) $(5) $(LAYOUT_TIMING_PROCS) $(foreach s,checks parasitics top_corner_stage $(2),flow/$(s).tcl) $(TOP_SDC),$$(top_layout_env) $(2) $(4) $$(LAYOUT_VERSION))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	$$(top_layout_env) LIB_FILES="$(5)" LAYOUT_TIMING_PROCS=$(LAYOUT_TIMING_PROCS) CORNER=$(4) STEPS="$(2)" DB_IN=$(3) DB_OUT=$$@ DEF_OUT=$(6) REPORTS=$(TOP_DIR)/reports \
	  $$(LAYOUT) flow/top_corner_stage.tcl > $(TOP_DIR)/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/$(1).log; exit 1; }
endef

$(eval $(call top_route_stage,7_cts,top_cts,$(TOP_DIR)/6_place.odb,0,))
$(eval $(call top_route_stage,8_global_route,top_global_route,$(TOP_DIR)/7_cts.odb,1,))
$(eval $(call top_route_stage,6_route,top_route,$(TOP_DIR)/8_global_route.odb,1,))
$(eval $(call top_route_stage,6_eco,eco_procs top_eco,$(TOP_DIR)/6_route.odb,1,))
$(eval $(call top_corner_stage,6_setup,eco_procs top_eco_setup,$(TOP_DIR)/6_eco.odb,slow,$(TOP_PLACE_LIBS),))
$(eval $(call top_corner_stage,6_final,eco_procs top_eco_hold,$(TOP_DIR)/6_setup.odb,fast,$(TOP_FAST_LIBS),$(TOP_DIR)/6_final.def))

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb
	@test -f $@

# extracted timing of the routed top, from the written database
$(TOP_DIR)/final_report.log: $(TOP_DIR)/6_final.odb flow/top_final_report.tcl
	$(top_route_env) DB_IN=$< SPEF_OUT=$(TOP_DIR)/6_final.spef REPORTS=$(TOP_DIR)/reports \
	  $(LAYOUT) flow/top_final_report.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	grep -A3 "^slow:\|^fast:\|^final timing" $@.new
	mv $@.new $@

# GDS with the cells' layouts and the slices' own GDS; the kit's memories and the sensor stay black boxes
TOP_GDS_CELLS := $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_GDS := $(SLICE)/6_final.gds

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(SLICE_GDS) flow/top_gds.py
	$(PYTHON_EXE) flow/top_gds.py $< $(PLATFORM_DIR)/KLayout/asap7.lyt $@ --lef $(TOP_PLACE_LEFS) \
	  --gds $(TOP_GDS_CELLS) --block gsr_slice=$(SLICE_GDS) --black-box 'fake*' thermal_sensor > $(TOP_DIR)/gds.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	tail -1 $(TOP_DIR)/gds.log

.PHONY: cts-top route-top gds-top final-report-top
cts-top: $(TOP_DIR)/7_cts.odb
route-top: $(TOP_DIR)/6_final.def
final-report-top: $(TOP_DIR)/final_report.log
gds-top: $(TOP_DIR)/6_final.gds

# the routed top holds to M7 alone over the slices
$(TOP_DIR)/check_routed.log: $(TOP_DIR)/6_final.def flow/top_check_routed.py
	$(PYTHON_EXE) flow/top_check_routed.py $< $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_PLACE_LEFS) > $@.new 2>&1 || \
	  { grep -v "No mapping\|DEF UNITS" $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

.PHONY: check-top-routed
check-top-routed: $(TOP_DIR)/check_routed.log
