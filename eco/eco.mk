# temperature alert, an ECO on release 1.3 (specification at commit d8c78ff, "Temperature alert (ECO on release
# 1.3)"). The release's rtl/ and tb/ stay as they are; the patches below apply to a copy in build/eco/src

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/gsr_top
ECO_DESIGN := $(ECO_SRC)/gsr_top.json
ECO_PATCHES := eco/sensor_alert_rtl.patch eco/sensor_alert_tb.patch
ECO_RUNS :=

# copy and patches; a hunk that needs an offset or fuzz means that the release has moved under the patch, so
# it fails as a rejected hunk does
$(ECO_SRC)/applied: $(ECO_PATCHES) eco/eco_design.py designs/gsr_top.json $(shell find rtl tb -type f)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  log=$(ECO_SRC)/$$(basename $$patch .patch).log; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch > $$log 2>&1 \
	    || { cat $$log; echo "$$patch does not apply"; exit 1; }; \
	  if grep -E -i "offset|fuzz|reject|fail" $$log; then echo "$$patch does not apply exactly"; exit 1; fi; \
	done
	python3 eco/eco_design.py designs/gsr_top.json $(ECO_SRC) $(ECO_DESIGN) $(ECO_RUNS)
	touch $@

.PHONY: eco eco-src eco-synth eco-bench eco-cells eco-mutants
eco-src: $(ECO_SRC)/applied

# the patched top, synthesized with the release top's script and settings as the reference for the layout ECO
eco_rtl = $(call design_files,$(ECO_DESIGN))

$(ECO_TOP)/1_synth.stamp: $(ECO_SRC)/applied FORCE
	$(call stamp,$(eco_rtl) $(TOP_SDC) $(TOOLS)/synth.tcl views/thermal_sensor_ss.lib views/thermal_sensor.lef,$(top_env) $(SYNTHESIS_VERSION))

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.stamp
	rm -rf $(ECO_TOP)/synth && mkdir -p $(ECO_TOP)/synth
	$(top_env) SYNTH_DIR=$(ECO_TOP)/synth RTL_FILES="$(eco_rtl)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_PARAMETERS= SYNTH_BLACKBOXES=gsr_slice RESET_INPUTS=rst_n \
	  $(SYNTHESIZE) > $(ECO_TOP)/synth/log.txt 2>&1 || { tail -20 $(ECO_TOP)/synth/log.txt; exit 1; }
	cp $(ECO_TOP)/synth/synth.v $@

eco-synth: $(ECO_TOP)/1_synth.v

# the two changed units also alone, release and patched, because a flat synthesis of the whole top moves far
# more cells than the ECO adds: unit, version, RTL folder, prerequisite
ECO_UNITS := gsr_cmd_decoder gsr_status_encoder
ECO_UNIT_SDC := eco/unit_clock.sdc

define eco_unit
$(ECO)/units/$(1)_$(2)/synth.v: $(4) $(ECO_UNIT_SDC) $(TOOLS)/synth.tcl
	rm -rf $(ECO)/units/$(1)_$(2) && mkdir -p $(ECO)/units/$(1)_$(2)
	TOP=$(1) LIB_FILES="$(CELL_LIBS)" LEF_FILES="$(CELL_LEFS)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
	  SYNTH_DIR=$(ECO)/units/$(1)_$(2) RTL_FILES="$(3)/common/gsr_clock_gate.sv $(3)/top/$(1).sv" \
	  SYNTH_SDC=$(ECO_UNIT_SDC) SYNTH_PARAMETERS= SYNTH_BLACKBOXES= RESET_INPUTS=rst_n \
	  $(SYNTHESIZE) > $(ECO)/units/$(1)_$(2)/log.txt 2>&1 || { tail -20 $(ECO)/units/$(1)_$(2)/log.txt; exit 1; }
endef

$(foreach unit,$(ECO_UNITS),$(eval $(call eco_unit,$(unit),release,rtl,rtl/top/$(unit).sv)))
$(foreach unit,$(ECO_UNITS),$(eval $(call eco_unit,$(unit),eco,$(ECO_SRC)/rtl,$(ECO_SRC)/applied)))

# cells and flops that the ECO adds, in the whole top and in each changed unit
eco-cells: $(ECO_TOP)/1_synth.v $(TOP_DIR)/1_synth.v eco/netlist_cells.py \
  $(foreach unit,$(ECO_UNITS),$(ECO)/units/$(unit)_release/synth.v $(ECO)/units/$(unit)_eco/synth.v)
	{ echo gsr_top; python3 eco/netlist_cells.py gsr_top $(TOP_DIR)/1_synth.v $(ECO_TOP)/1_synth.v; \
	  for unit in $(ECO_UNITS); do echo; echo $$unit; python3 eco/netlist_cells.py $$unit \
	    $(ECO)/units/$${unit}_release/synth.v $(ECO)/units/$${unit}_eco/synth.v; done; } | tee $(ECO)/cells.txt

# the top-level bench on the patched copy: the release's runs and the ECO's own; ECO_BENCH_ONLY picks runs by name
ECO_BENCH_ONLY ?=
eco-bench: $(ECO_SRC)/applied
	DESIGN=$(ECO_DESIGN) BENCH_OUT=$(CURDIR)/$(ECO)/bench tests/run_bench.sh $(ECO_BENCH_ONLY)

# single-line mutants of the lines that the RTL patch adds, on the runs that reach them (about 75 minutes)
eco-mutants: $(ECO_SRC)/applied
	THREADS=$(THREADS) python3 eco/mutants.py $(ECO_SRC) $(ECO)/mutants

eco: eco-bench eco-cells

# layout ECO on the release's routed top: the gate-level patch, then setup at SS and hold at FF on the new cells
ECO_LIBS := $(CELL_LIBS) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) views/thermal_sensor_ss.lib $(TOP_SLICE_SLOW)

# sts_ready comes 450 ps into the cycle and reaches every queue entry through the count, while the entries'
# clock gates take the clock about 130 ps early; the synthesized cones left it ten cells deep, and the repairs
# ended 355 ps short at the gates' enables
ECO_LATE_INPUT := sts_ready

$(ECO_TOP)/patch.json: $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.def $(ECO_TOP)/1_synth.v eco/eco_patch.py
	python3 eco/eco_patch.py $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.def $(ECO_TOP)/1_synth.v $@.new \
	  --late $(ECO_LATE_INPUT) --lib $(ECO_LIBS) > $(ECO_TOP)/patch.log 2>&1 || { cat $(ECO_TOP)/patch.log; exit 1; }
	mv $@.new.tcl.txt $(ECO_TOP)/patch.tcl.txt
	mv $@.new.frozen.toml $(ECO_TOP)/frozen_except.toml
	mv $@.new $@
	cat $(ECO_TOP)/patch.log

# a copy of the release's routed top, so that the stages' files beside their input stay out of the release
$(ECO_TOP)/6_release.odb: $(TOP_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

# stage at one corner: name, steps, input database, corner, views, DEF to write
define eco_stage
$(ECO_TOP)/$(1).stamp: $(3) $(ECO_TOP)/patch.json FORCE
	$$(call stamp,$(3) $(ECO_TOP)/patch.json $(5) $(LAYOUT_TIMING_PROCS) $(foreach s,checks parasitics top_corner_stage $(2),flow/$(s).tcl) $(TOP_SDC),$$(top_layout_env) $(2) $(4) $$(LAYOUT_VERSION))

$(ECO_TOP)/$(1).odb: $(ECO_TOP)/$(1).stamp
	$$(top_layout_env) LIB_FILES="$(5)" LAYOUT_TIMING_PROCS=$(LAYOUT_TIMING_PROCS) CORNER=$(4) STEPS="$(2)" DB_IN=$(3) DB_OUT=$$@ \
	  DEF_OUT=$(6) REPORTS=$(ECO_TOP)/reports PATCH=$(ECO_TOP)/patch.tcl.txt FILL_OUT=$(ECO_TOP)/release_fill.txt \
	  $$(LAYOUT) flow/top_corner_stage.tcl > $(ECO_TOP)/$(1).log 2>&1 || { tail -20 $(ECO_TOP)/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,7_patch,eco_procs eco_patch,$(ECO_TOP)/6_release.odb,slow,$(TOP_PLACE_LIBS),))
$(eval $(call eco_stage,8_setup,eco_procs eco_standing eco_setup,$(ECO_TOP)/7_patch.odb,slow,$(TOP_PLACE_LIBS),))
$(eval $(call eco_stage,9_final,eco_procs eco_standing eco_final,$(ECO_TOP)/8_setup.odb,fast,$(TOP_FAST_LIBS),$(ECO_TOP)/9_final.def))

$(ECO_TOP)/9_final.def $(ECO_TOP)/9_final.v: $(ECO_TOP)/9_final.odb
	@test -f $@

.PHONY: eco-layout
eco-layout: $(ECO_TOP)/9_final.def

# picture of the changed top with the ECO's cells highlighted, for the README
$(ECO_TOP)/new_cells.txt: $(TOP_DIR)/6_final.def $(ECO_TOP)/9_final.def eco/new_cells.py
	python3 eco/new_cells.py $(TOP_DIR)/6_final.def $(ECO_TOP)/9_final.def $@

doc/images/gsr_top_eco.png: $(ECO_TOP)/new_cells.txt flow/eco_image.tcl flow/image_note.py
	mkdir -p doc/images
	rm -f $(ECO_TOP)/eco_image.png
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_TOP)/9_final.def LEF_FILES="$(TOP_PLACE_LEFS)" NEW_CELLS=$< WIDTH=$(IMAGE_WIDTH) \
	  IMAGE=$(ECO_TOP)/eco_image.png timeout 900 openroad -no_splash -no_init -gui flow/eco_image.tcl > $(ECO_TOP)/eco_image.log 2>&1
	test -s $(ECO_TOP)/eco_image.png || { tail -20 $(ECO_TOP)/eco_image.log; exit 1; }
	python3 flow/image_note.py $(ECO_TOP)/eco_image.png "generated by make eco-image (flow/eco_image.tcl) from 9_final.def of gsr_top, cells not in the release highlighted"
	mv $(ECO_TOP)/eco_image.png $@

.PHONY: eco-image
eco-image: doc/images/gsr_top_eco.png

# the changed top through the release's own scripts, every result in a folder of its own under build/eco
$(eval $(call top_gds,$(ECO_TOP)/9_final.def,$(ECO_TOP)/9_final.gds,$(ECO_TOP)/gds.log))

# sign-off's folder for the configuration's name
ECO_SIGNOFF := build/signoff/gsr_top-eco
ECO_FLAT := $(ECO)/flat

# the ECO's 18 registers (specification at commit d8c78ff, "Temperature alert (ECO on release 1.3)") join the chains
# behind the nearest scanned register of their clock, so the release's chains keep their order and grow by these alone
ECO_SCAN_ADDED := 18

eco_checks = CHECKS=$(ECO)/checks CHECK_TOP_DB=$(ECO_TOP)/9_final.odb CHECK_TOP_DEF=$(ECO_TOP)/9_final.def \
  CHECK_TOP_NETLIST=$(ECO_TOP)/9_final.v CHECK_TOP_REPORT=$(ECO_SIGNOFF)/report.json \
  CHECK_SCAN_RELEASE=$(TOP_DIR)/6_final.v CHECK_SCAN_ADDED=$(ECO_SCAN_ADDED)
eco_flat = FLAT=$(ECO_FLAT) FLAT_TOP_DB=$(ECO_TOP)/9_final.odb
eco_sim = SIM=$(ECO)/sim SIM_TOP_NETLIST=$(ECO_TOP)/9_final.v
eco_handoff = $(eco_flat) HANDOFF=$(ECO)/handoff TOP_VIEW_DB=$(ECO_TOP)/9_final.odb TOP_VIEW_GDS=$(ECO_TOP)/9_final.gds \
  TOP_GDS_TARGET=eco-gds

.PHONY: eco-gds eco-own-checks eco-flat-timing eco-scan-sim eco-reset-x-sim eco-handoff
eco-gds: $(ECO_TOP)/9_final.gds

eco-own-checks:
	$(MAKE) own-checks $(eco_checks)

eco-flat-timing:
	$(MAKE) flat-timing $(eco_flat)

eco-scan-sim:
	$(MAKE) scan-sim-top $(eco_sim)

eco-reset-x-sim:
	$(MAKE) reset-x-sim-top $(eco_sim)

eco-handoff:
	$(MAKE) handoff-top $(eco_handoff)
