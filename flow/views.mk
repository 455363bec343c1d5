# slice views: abstract and timing model at each corner, from the slice's routed database
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_DB := $(SLICE)/$(SLICE_VIEW_STAGE).odb
SLICE_VIEWS := $(TOP_DIR)/views
corner_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS)) $(foreach m,$(SLICE_MACROS),$(LIB_DIR)/$(m).lib)

$(SLICE_VIEWS)/views.stamp: $(SLICE_VIEW_DB) FORCE
	$(call stamp,$(SLICE_VIEW_DB) $(SLICE_SDC) flow/top_slice_views.tcl flow/checks.tcl,$(SLICE_VIEW_STAGE) $(CELL_LIBS) $(LAYOUT_VERSION))

$(SLICE_VIEWS)/slice_views.sdc: $(SLICE_VIEWS)/views.stamp
	grep -v set_driving_cell $(SLICE_SDC) > $@

# each corner in a session of its own, from the slice constraints without their driving cell, which
# the model would otherwise count into every arc; the slow session also writes the abstract
define slice_view
$(SLICE_VIEWS)/gsr_slice_$(1).lib: $(SLICE_VIEWS)/slice_views.sdc
	DB_IN=$(SLICE_VIEW_DB) CORNER=$(1) VIEWS=$(SLICE_VIEWS) VIEW_SDC=$$< PLATFORM_DIR=$(PLATFORM_DIR) \
	  WRITE_LEF=$(3) LIB_FILES="$$(call corner_libs,$(2))" \
	  $$(LAYOUT) flow/top_slice_views.tcl > $(SLICE_VIEWS)/$(1).log 2>&1 || { tail -20 $(SLICE_VIEWS)/$(1).log; exit 1; }
endef

$(eval $(call slice_view,ss,SS,1))
$(eval $(call slice_view,tt,TT,0))
$(eval $(call slice_view,ff,FF,0))

# budget views: the slice's own view of a corner with every budgeted port at its budget from the slice
# constraints, counted from the mean clock arrival that the view's session measured
define slice_budget_view
$(SLICE_VIEWS)/gsr_slice_$(1).arrival: $(SLICE_VIEWS)/gsr_slice_$(1).lib
	@test -f $$@

$(SLICE_VIEWS)/budget_$(1).stamp: $(SLICE_VIEWS)/gsr_slice_$(1).lib $(SLICE_VIEWS)/gsr_slice_$(1).arrival FORCE
	$$(call stamp,$(SLICE_VIEWS)/gsr_slice_$(1).lib $(SLICE_VIEWS)/gsr_slice_$(1).arrival $(SLICE_SDC) flow/slice_budget_view.py,$(1))

$(SLICE_VIEWS)/gsr_slice_budget_$(1).lib: $(SLICE_VIEWS)/budget_$(1).stamp
	$(PYTHON_EXE) flow/slice_budget_view.py --model $(SLICE_VIEWS)/gsr_slice_$(1).lib --constraints $(SLICE_SDC) \
	  --arrival $(SLICE_VIEWS)/gsr_slice_$(1).arrival --library gsr_slice_budget_$(1) --out $$@
endef

$(foreach corner,ss tt ff,$(eval $(call slice_budget_view,$(corner))))

.PHONY: budget-views-slice
budget-views-slice: $(foreach corner,ss tt ff,$(SLICE_VIEWS)/gsr_slice_budget_$(corner).lib)

$(SLICE_VIEWS)/gsr_slice.lef: $(SLICE_VIEWS)/gsr_slice_ss.lib $(SLICE_VIEWS)/gsr_slice_tt.lib $(SLICE_VIEWS)/gsr_slice_ff.lib
	@test -f $@

.PHONY: views-slice
views-slice: $(SLICE_VIEWS)/gsr_slice.lef

# the abstract against the slice's GDS: outline, pin shapes and labels
.PHONY: check-slice-abstract
check-slice-abstract: $(SLICE_VIEWS)/gsr_slice.lef $(SLICE)/6_final.gds
	$(PYTHON_EXE) flow/abstract_check.py --lef $(SLICE_VIEWS)/gsr_slice.lef --gds $(SLICE)/6_final.gds --cell gsr_slice \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt
