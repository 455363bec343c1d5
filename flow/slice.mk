# slice clock tree, routing and GDS

PYTHON_EXE ?= python3
SLICE_FAST_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS)) $(foreach m,$(SLICE_MACROS),$(LIB_DIR)/$(m).lib)
CTS_MAX_SKEW ?= 30
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 20

slice_route_env = $(slice_env) FAST_LIB_FILES="$(SLICE_FAST_LIBS)" CTS_MAX_SKEW=$(CTS_MAX_SKEW) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)

# stages behind placement, at the slow and fast corner: name, steps, input database, tree built (0 or 1)
define route_stage
$(SLICE)/$(1).stamp: $(3) FORCE
	$$(call stamp,$(3) $(foreach s,checks slice_stage slice_report $(2),flow/$(s).tcl) $(SLICE_SDC),$$(slice_route_env) $(2) $(4) $$(LAYOUT_VERSION))

$(SLICE)/$(1).odb: $(SLICE)/$(1).stamp
	$$(slice_route_env) STEPS="$(2)" DB_IN=$(3) DB_OUT=$$@ CLOCK_TREE_BUILT=$(4) \
	  DEF_OUT=$$(if $$(filter 6_final,$(1)),$(SLICE)/$(1).def) REPORTS=$(SLICE)/reports \
	  $$(LAYOUT) flow/slice_stage.tcl > $(SLICE)/$(1).log 2>&1 || { tail -20 $(SLICE)/$(1).log; exit 1; }
endef

$(eval $(call route_stage,6_1_cts,slice_cts,$(SLICE)/6_place.odb,0))
$(eval $(call route_stage,6_2_global_route,slice_pin_access slice_global_route,$(SLICE)/6_1_cts.odb,1))
$(eval $(call route_stage,6_3_detail_route,slice_detail_route,$(SLICE)/6_2_global_route.odb,1))
$(eval $(call route_stage,6_final,slice_fill,$(SLICE)/6_3_detail_route.odb,1))

$(SLICE)/6_final.def $(SLICE)/6_final.v: $(SLICE)/6_final.odb
	@test -f $@

# timing of the final database on extracted parasitics, one corner a session as sign-off reads it
define route_report
$(SLICE)/reports/final_$(1).txt: $(SLICE)/6_final.odb flow/slice_final_report.tcl flow/slice_report.tcl
	DB_IN=$$< CORNER=$(1) LIB_FILES="$(2)" FLOW_SDC=$(SLICE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) REPORTS=$(SLICE)/reports \
	  $$(LAYOUT) flow/slice_final_report.tcl > $(SLICE)/reports/final_$(1).log 2>&1 || { tail -20 $(SLICE)/reports/final_$(1).log; exit 1; }
	cp $(SLICE)/reports/final_$(1)_summary.txt $$@
	cat $$@
endef

$(eval $(call route_report,slow,$(SLICE_LIBS)))
$(eval $(call route_report,fast,$(SLICE_FAST_LIBS)))

.PHONY: cts-slice global-route-slice route-slice route-report-slice
cts-slice: $(SLICE)/6_1_cts.odb
global-route-slice: $(SLICE)/6_2_global_route.odb
route-slice: $(SLICE)/6_final.odb
route-report-slice: $(SLICE)/reports/final_slow.txt $(SLICE)/reports/final_fast.txt

# the routed netlist against the RTL
$(SLICE)/eq_final.pass: $(SLICE)/6_final.v $(SLICE)/1_synth.v $(SLICE_RTL) $(TOOLS)/equivalence.sh $(TOOLS)/drop_port.py
	$(EQUIVALENCE_CHECK) $(SLICE)/eq_final gsr_slice $(SLICE)/6_final.v $(SLICE)/synth/stages "$(SLICE_LIBS)" "$(SLICE_RTL)"
	touch $@

.PHONY: eq-slice-final
eq-slice-final: $(SLICE)/eq_final.pass

# GDS from the DEF, the cell layouts and the SRAMs as empty cells of their LEF names
SLICE_CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

$(SLICE)/6_final.gds: $(SLICE)/6_final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $< --lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) \
	  --black-box $(SLICE_MACROS) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ > $(SLICE)/gds.log 2>&1 \
	  || { tail -20 $(SLICE)/gds.log; exit 1; }
	cat $(SLICE)/gds.log

.PHONY: gds-slice
gds-slice: $(SLICE)/6_final.gds

# the routed design against the floorplan and scan targets, before the fillers, which count as cells
$(SLICE)/check_routed.log: $(SLICE)/6_3_detail_route.odb flow/check_placed.tcl flow/scan.tcl
	DB_IN=$< SCAN_EXCLUDE="$(SLICE_SCAN_EXCLUDE)" $(LAYOUT) flow/check_placed.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	grep -v "^read " $@

.PHONY: check-slice-routed
check-slice-routed: $(SLICE)/check_routed.log
