# hand-off views of both levels and the sensor, a folder each with a MANIFEST of files, checksums and
# the targets that wrote them

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
VIEW_CORNERS := ss tt ff
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# the routed layouts, and the slice views that the top was built with, are taken as they stand: hashed
# and never made here, so that a hand-off never runs a layout stage again. A stage's stamp also hashes the
# constraints, and any later edit of them would otherwise rebuild the signed-off top from synthesis
TOP_VIEW_DB := $(TOP_DIR)/6_final.odb
TOP_VIEW_GDS := $(TOP_DIR)/6_final.gds
TOP_GDS_TARGET := gds-top
HANDOFF_LAYOUTS := $(SLICE_VIEW_DB) $(SLICE)/6_final.gds $(SLICE_VIEWS)/gsr_slice.lef \
  $(foreach c,$(VIEW_CORNERS),$(SLICE_VIEWS)/gsr_slice_$(c).lib) $(TOP_VIEW_DB) $(TOP_VIEW_GDS)
LAYOUTS_STAMP := $(HANDOFF_WORK)/layouts.stamp

$(LAYOUTS_STAMP): FORCE
	@for file in $(HANDOFF_LAYOUTS); do \
	  test -f $$file || { echo "$$file is missing; make gds-slice gds-top builds the layouts"; exit 1; }; done
	$(call stamp,$(HANDOFF_LAYOUTS),)

# slice abstract for the chip: the one that the top was built with, its M6 bands opened again
SLICE_HANDOFF_VIEWS := $(HANDOFF_WORK)/gsr_slice

$(SLICE_HANDOFF_VIEWS)/gsr_slice.lef $(SLICE_HANDOFF_VIEWS)/bands.txt &: $(LAYOUTS_STAMP) \
  flow/handoff_views.tcl flow/checks.tcl $(LAYOUT_PROCS)
	mkdir -p $(SLICE_HANDOFF_VIEWS)
	LIB_FILES= DB_IN=$(SLICE_VIEW_DB) ABSTRACT_IN=$(SLICE_VIEWS)/gsr_slice.lef ABSTRACT_OUT=$(SLICE_HANDOFF_VIEWS)/gsr_slice.lef \
	  BANDS_OUT=$(SLICE_HANDOFF_VIEWS)/bands.txt \
	  $(LAYOUT) flow/handoff_views.tcl > $(SLICE_HANDOFF_VIEWS)/abstract.log 2>&1 || { tail -20 $(SLICE_HANDOFF_VIEWS)/abstract.log; exit 1; }

# top views from the routed top and the parasitics that flat timing extracts from it, each corner in a
# session of its own with the slices at that corner's view; the constraints drop set_driving_cell, which
# the model would count into every arc
TOP_VIEWS := $(HANDOFF_WORK)/gsr_top
top_view_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS)) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) \
  views/thermal_sensor_$(2).lib $(SLICE_VIEWS)/gsr_slice_$(2).lib
TOP_VIEW_INPUTS := $(TOP_VIEW_DB) $(FLAT_LEVELS)/gsr_top.spef \
  $(foreach c,$(VIEW_CORNERS),$(SLICE_VIEWS)/gsr_slice_$(c).lib views/thermal_sensor_$(c).lib) $(SLICE_HANDOFF_VIEWS)/bands.txt

$(TOP_VIEWS)/views.stamp: $(LAYOUTS_STAMP) $(FLAT_LEVELS)/gsr_top.spef $(SLICE_HANDOFF_VIEWS)/bands.txt FORCE
	$(call stamp,$(TOP_VIEW_INPUTS) $(TOP_SDC) flow/handoff_views.tcl flow/checks.tcl,$(CELL_LIBS) $(LAYOUT_VERSION))

$(TOP_VIEWS)/views.sdc: $(TOP_VIEWS)/views.stamp
	grep -v set_driving_cell $(TOP_SDC) > $@

# the slow session also writes the abstract
define top_view
$(TOP_VIEWS)/gsr_top_$(1).lib: $(TOP_VIEWS)/views.sdc
	DB_IN=$(TOP_VIEW_DB) SPEF_IN=$(FLAT_LEVELS)/gsr_top.spef CORNER=$(1) VIEWS=$(TOP_VIEWS) VIEW_SDC=$$< \
	  PLATFORM_DIR=$(PLATFORM_DIR) WRITE_LEF=$(3) \
	  BANDS_IN=$(SLICE_HANDOFF_VIEWS)/bands.txt LIB_FILES="$$(call top_view_libs,$(2),$(1))" \
	  $$(LAYOUT) flow/handoff_views.tcl > $(TOP_VIEWS)/$(1).log 2>&1 || { tail -20 $(TOP_VIEWS)/$(1).log; exit 1; }
endef

$(eval $(call top_view,ss,SS,1))
$(eval $(call top_view,tt,TT,0))
$(eval $(call top_view,ff,FF,0))

$(TOP_VIEWS)/gsr_top.lef: $(TOP_VIEWS)/gsr_top_ss.lib
	@test -f $@

# the top's Liberty views against a timing session of the routed top at each corner, with the parasitics
# of the views and the whole constraints, driving cell included, for a few ports of every interface
LIBERTY_INPUTS := emit0_valid emit3_data[255] axi_rdata[0] cmd_valid
LIBERTY_OUTPUTS := rast_valid rast_data[0] axi_awvalid
LIBERTY_WORK := $(HANDOFF_WORK)/liberty

# the constraints' derate, early and late, which a chip's timer applies to the model's delay arcs as to
# those of any cell
LIBERTY_DERATE := 0.95 1.05

# ps plus percent of the session's time, as the integration notes give it
LIBERTY_TOLERANCE := 3 0.5

define liberty_session
$(LIBERTY_WORK)/session_$(1).txt: $(LAYOUTS_STAMP) $(FLAT_LEVELS)/gsr_top.spef $(TOP_SDC) flow/liberty_session.tcl flow/checks.tcl
	@mkdir -p $$(@D)
	DB_IN=$(TOP_VIEW_DB) SPEF_IN=$(FLAT_LEVELS)/gsr_top.spef SDC=$(TOP_SDC) CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES="$$(call top_view_libs,$(2),$(1))" INPUT_PORTS='$(LIBERTY_INPUTS)' OUTPUT_PORTS='$(LIBERTY_OUTPUTS)' \
	  FIGURES_OUT=$$@.new $$(LAYOUT) flow/liberty_session.tcl > $(LIBERTY_WORK)/session_$(1).log 2>&1 \
	  || { tail -20 $(LIBERTY_WORK)/session_$(1).log; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call liberty_session,ss,SS))
$(eval $(call liberty_session,tt,TT))
$(eval $(call liberty_session,ff,FF))

liberty_check = $(PYTHON_EXE) flow/liberty_check.py --cell gsr_top $(foreach c,$(VIEW_CORNERS),--corner $(1)/gsr_top_$(c).lib \
  $(LIBERTY_WORK)/session_$(c).txt) --inputs $(foreach p,$(LIBERTY_INPUTS),'$(p)') --outputs $(foreach p,$(LIBERTY_OUTPUTS),'$(p)') \
  --derate $(LIBERTY_DERATE) --tolerance $(LIBERTY_TOLERANCE) --log $(2)
LIBERTY_CHECK_INPUTS := $(foreach c,$(VIEW_CORNERS),$(HANDOFF)/gsr_top/gsr_top_$(c).lib $(LIBERTY_WORK)/session_$(c).txt) \
  flow/liberty_check.py

$(LIBERTY_WORK)/liberty_check.log: $(LIBERTY_CHECK_INPUTS)
	$(call liberty_check,$(HANDOFF)/gsr_top,$@.new) > /dev/null || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: check-top-liberty
check-top-liberty: $(LIBERTY_WORK)/liberty_check.log

# the check on a copy of the views whose SS clock-to-output table of rast_valid (latest times, the
# group without an sdf_cond) is scaled by 1.02, which must fail
DAMAGED_LIBERTY := $(LIBERTY_WORK)/damaged

.PHONY: check-top-liberty-damaged
check-top-liberty-damaged: $(LIBERTY_CHECK_INPUTS)
	mkdir -p $(DAMAGED_LIBERTY)
	cp $(HANDOFF)/gsr_top/gsr_top_tt.lib $(HANDOFF)/gsr_top/gsr_top_ff.lib $(DAMAGED_LIBERTY)
	awk -v factor=1.02 '/^    pin\(/ { pin = /"rast_valid"/ } pin && /timing\(\)/ { early = 0 } pin && /sdf_cond/ { early = 1 } \
	  pin && !early && !done && /cell_rise\(/ { table = 1 } \
	  table && /"/ { line = $$0; $$0 = ""; \
	    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) * factor); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = $$0 line; if (/\);/) { table = 0; done = 1 } } 1' $(HANDOFF)/gsr_top/gsr_top_ss.lib > $(DAMAGED_LIBERTY)/gsr_top_ss.lib
	cmp -s $(HANDOFF)/gsr_top/gsr_top_ss.lib $(DAMAGED_LIBERTY)/gsr_top_ss.lib && { echo "the damaged copy equals the view"; exit 1; } || true
	$(call liberty_check,$(DAMAGED_LIBERTY),$(DAMAGED_LIBERTY)/liberty_check.log) > /dev/null; echo $$? > $(DAMAGED_LIBERTY)/status
	@if [ "$$(cat $(DAMAGED_LIBERTY)/status)" != 1 ] || ! grep -q "^rast_valid *ss *delay_max_rise .* miss$$" $(DAMAGED_LIBERTY)/liberty_check.log; then \
	  echo "the check does not fail on the damaged view"; cat $(DAMAGED_LIBERTY)/liberty_check.log; exit 1; fi
	@echo "scaled rast_valid table: fails as it must"; grep "miss$$\|^fault" $(DAMAGED_LIBERTY)/liberty_check.log | sed 's/^/  /'

.PHONY: views-top parasitics-slice parasitics-top
views-top: $(TOP_VIEWS)/gsr_top.lef $(foreach c,$(VIEW_CORNERS),$(TOP_VIEWS)/gsr_top_$(c).lib)
parasitics-slice: $(FLAT_LEVELS)/gsr_slice.spef
parasitics-top: $(FLAT_LEVELS)/gsr_top.spef

# folder contents as file:target:source
HANDOFF_SLICE := gsr_slice.gds:gds-slice:$(SLICE)/6_final.gds \
  gsr_slice.lef:handoff-slice:$(SLICE_HANDOFF_VIEWS)/gsr_slice.lef \
  $(foreach c,$(VIEW_CORNERS),gsr_slice_$(c).lib:views-slice:$(SLICE_VIEWS)/gsr_slice_$(c).lib) \
  gsr_slice.v:parasitics-slice:$(FLAT_LEVELS)/gsr_slice.v gsr_slice.spef:parasitics-slice:$(FLAT_LEVELS)/gsr_slice.spef \
  $(foreach m,func shift,gsr_slice_$(m).sdc:handoff-slice:constraints/gsr_slice_$(m).sdc)

HANDOFF_TOP := gsr_top.gds:$(TOP_GDS_TARGET):$(TOP_VIEW_GDS) \
  gsr_top.lef:views-top:$(TOP_VIEWS)/gsr_top.lef \
  $(foreach c,$(VIEW_CORNERS),gsr_top_$(c).lib:views-top:$(TOP_VIEWS)/gsr_top_$(c).lib) \
  gsr_top.v:parasitics-top:$(FLAT_LEVELS)/gsr_top.v gsr_top.spef:parasitics-top:$(FLAT_LEVELS)/gsr_top.spef \
  $(foreach m,func shift,gsr_top_$(m).sdc:handoff-top:constraints/gsr_top_$(m).sdc)

HANDOFF_SENSOR := thermal_sensor.lef:handoff-sensor:views/thermal_sensor.lef \
  $(foreach c,$(VIEW_CORNERS),thermal_sensor_$(c).lib:handoff-sensor:views/thermal_sensor_$(c).lib) \
  thermal_sensor.sv:handoff-sensor:models/thermal_sensor.sv thermal_sensor_pkg.sv:handoff-sensor:models/thermal_sensor_pkg.sv

handoff_field = $(word $(2),$(subst :, ,$(1)))
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(foreach entry,$(2),$(call handoff_field,$(entry),1)))

# each text view gets a first comment line that names its target; the GDS is named by the manifest alone
SENSOR_STATEMENT := written from the sensor statement (LUARCA-GSR requirements, Hard IP) as an estimate,
handoff_comment = $(if $(filter %.lef %.sdc,$(1)),# $(2),$(if $(filter %.lib,$(1)),/* $(2) */,// $(2)))
handoff_origin = $(if $(filter constraints/% views/% models/%,$(3)),copied,generated) by make $(2) from $(3)

handoff_source = $(if $(filter $(HANDOFF_LAYOUTS),$(1)),$(LAYOUTS_STAMP),$(1))

define handoff_copy
$(HANDOFF)/$(1)/$(call handoff_field,$(2),1): $(call handoff_source,$(call handoff_field,$(2),3))
	@mkdir -p $$(@D)
	$(if $(filter %.gds,$(call handoff_field,$(2),1)),cp $(call handoff_field,$(2),3) $$@,{ echo '$$(call handoff_comment,$$@,$(if $(3),$$($(3)) ,)$$(call handoff_origin,$$@,$(call handoff_field,$(2),2),$(call handoff_field,$(2),3)))'; cat $(call handoff_field,$(2),3); } > $$@)
endef

$(foreach entry,$(HANDOFF_SLICE),$(eval $(call handoff_copy,gsr_slice,$(entry),)))
$(foreach entry,$(HANDOFF_TOP),$(eval $(call handoff_copy,gsr_top,$(entry),)))
$(foreach entry,$(HANDOFF_SENSOR),$(eval $(call handoff_copy,thermal_sensor,$(entry),SENSOR_STATEMENT)))

# the commit of the checkout that makes the hand-off, and whether its working tree was clean, rewritten
# only when either changes
HANDOFF_COMMIT := $(HANDOFF_WORK)/commit.txt

$(HANDOFF_COMMIT): FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) && \
	  echo "# commit $$commit, $$(if [ -z "$$changes" ]; then echo clean; else echo 'with uncommitted changes'; fi)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the manifest fails on a file in the folder that it does not list
define handoff_manifest
$(HANDOFF)/$(1)/MANIFEST: $(call handoff_files,$(1),$(2)) $(HANDOFF_COMMIT)
	{ echo "# generated by make handoff-$(3): file, sha256, make target, source"; \
	  cat $(HANDOFF_COMMIT); \
	  $(foreach entry,$(2),printf '%s %s %s %s\n' $(call handoff_field,$(entry),1) \
	    $$$$(sha256sum < $(HANDOFF)/$(1)/$(call handoff_field,$(entry),1) | cut -c1-64) \
	    $(call handoff_field,$(entry),2) $(call handoff_field,$(entry),3);) } > $$@.new
	@extra=$$$$(ls $(HANDOFF)/$(1) | grep -vxF -e MANIFEST -e MANIFEST.new $(foreach entry,$(2),-e $(call handoff_field,$(entry),1))); \
	  if [ -n "$$$$extra" ]; then echo "$(HANDOFF)/$(1) holds files that the manifest does not list: $$$$extra"; exit 1; fi
	mv $$@.new $$@
	cat $$@
endef

$(eval $(call handoff_manifest,gsr_slice,$(HANDOFF_SLICE),slice))
$(eval $(call handoff_manifest,gsr_top,$(HANDOFF_TOP),top))
$(eval $(call handoff_manifest,thermal_sensor,$(HANDOFF_SENSOR),sensor))

# each hand-off abstract against its GDS: outline, pin shapes and labels, every metal shape under an
# obstruction or a pin (so the M6 bands are free), and the top's pin edges as the specification places them
TOP_PIN_SIDES := --side 'emit*=north' --side 'rast_*=east' --side 'axi_*=south' --side 'cmd_*=west' --side 'sts_*=west' \
  --order 'emit0_*' 'emit1_*' 'emit2_*' 'emit3_*'
abstract_check = $(PYTHON_EXE) flow/abstract_check.py --lef $(1) --gds $(2) --cell $(3) --layer-map $(LAYER_MAP) --obstructions $(4)

$(HANDOFF_WORK)/gsr_slice/abstract_check.log: $(HANDOFF)/gsr_slice/gsr_slice.lef $(HANDOFF)/gsr_slice/gsr_slice.gds flow/abstract_check.py
	$(call abstract_check,$<,$(HANDOFF)/gsr_slice/gsr_slice.gds,gsr_slice,) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(HANDOFF_WORK)/gsr_top/abstract_check.log: $(HANDOFF)/gsr_top/gsr_top.lef $(HANDOFF)/gsr_top/gsr_top.gds flow/abstract_check.py
	$(call abstract_check,$<,$(HANDOFF)/gsr_top/gsr_top.gds,gsr_top,$(TOP_PIN_SIDES)) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: check-slice-handoff-abstract check-top-abstract
check-slice-handoff-abstract: $(HANDOFF_WORK)/gsr_slice/abstract_check.log
check-top-abstract: $(HANDOFF_WORK)/gsr_top/abstract_check.log

# the check on damaged copies of the top's abstract, each of which must fail: a pin moved along its
# edge, an outline 1 um wider, and no M6 obstruction
DAMAGED_ABSTRACTS := $(HANDOFF_WORK)/damaged
ABSTRACT_DAMAGES := moved_pin wide_outline open_m6

.PHONY: check-top-abstract-damaged
check-top-abstract-damaged: $(HANDOFF)/gsr_top/gsr_top.lef $(HANDOFF)/gsr_top/gsr_top.gds
	mkdir -p $(DAMAGED_ABSTRACTS)
	awk '/^  PIN rast_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 2; $$5 += 2; pin = 0 } 1' $< > $(DAMAGED_ABSTRACTS)/moved_pin.lef
	awk '/^  SIZE / { $$2 += 1 } 1' $< > $(DAMAGED_ABSTRACTS)/wide_outline.lef
	awk '/^  OBS/ { obs = 1 } obs && $$1 == "LAYER" { layer = $$2 } !(obs && layer == "M6" && $$1 == "RECT")' $< > $(DAMAGED_ABSTRACTS)/open_m6.lef
	for kind in $(ABSTRACT_DAMAGES); do \
	  cmp -s $< $(DAMAGED_ABSTRACTS)/$$kind.lef && { echo "$$kind: the damaged copy equals the abstract"; exit 1; }; \
	  { $(call abstract_check,$(DAMAGED_ABSTRACTS)/$$kind.lef,$(HANDOFF)/gsr_top/gsr_top.gds,gsr_top,$(TOP_PIN_SIDES)) \
	    > $(DAMAGED_ABSTRACTS)/$$kind.log 2>&1; echo $$? > $(DAMAGED_ABSTRACTS)/$$kind.status; } & \
	done; wait
	@for kind in $(ABSTRACT_DAMAGES); do \
	  if [ "$$(cat $(DAMAGED_ABSTRACTS)/$$kind.status)" != 1 ] || ! grep -q "^fault" $(DAMAGED_ABSTRACTS)/$$kind.log; then \
	    echo "$$kind: the check does not fail on the damaged abstract"; cat $(DAMAGED_ABSTRACTS)/$$kind.log; exit 1; fi; \
	  echo "$$kind: fails as it must"; grep "^fault" $(DAMAGED_ABSTRACTS)/$$kind.log | head -3 | sed 's/^/  /'; \
	done

.PHONY: handoff handoff-slice handoff-top handoff-sensor
handoff-slice: $(HANDOFF)/gsr_slice/MANIFEST $(HANDOFF_WORK)/gsr_slice/abstract_check.log
handoff-top: $(HANDOFF)/gsr_top/MANIFEST $(HANDOFF_WORK)/gsr_top/abstract_check.log $(LIBERTY_WORK)/liberty_check.log
handoff-sensor: $(HANDOFF)/thermal_sensor/MANIFEST
handoff: handoff-slice handoff-top handoff-sensor
