# flat timing across both levels: the top with its four slices linked as the slice's own netlist,
# each level's parasitics on its own instances, in every mode at the slow and fast corners

FLAT := build/flat
FLAT_STAGE ?= 6_final
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

# a routed stage is extracted and timed with its tree; a placed one has estimated parasitics and ideal clocks
FLAT_ROUTED := $(if $(filter 6_final,$(FLAT_STAGE)),1,0)
FLAT_CLOCKS ?= $(if $(filter 1,$(FLAT_ROUTED)),propagated,ideal)
FLAT_PARASITICS ?= spef

# netlist and parasitics of each level, written together from its database
FLAT_LEVELS := $(FLAT)/$(FLAT_STAGE)
FLAT_TOP_DB ?= $(TOP_DIR)/$(FLAT_STAGE).odb
FLAT_SLICE_NETLIST ?= $(FLAT_LEVELS)/gsr_slice.v
FLAT_SLICE_SPEF ?= $(FLAT_LEVELS)/gsr_slice.spef
FLAT_TOP_NETLIST ?= $(FLAT_LEVELS)/gsr_top.v
FLAT_TOP_SPEF ?= $(FLAT_LEVELS)/gsr_top.spef

flat_extract_env = PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(FLAT_ROUTED)

# the databases are hashed, never made from here, so that timing leaves the layout stages alone
$(FLAT_LEVELS)/gsr_slice.stamp: FORCE
	$(call stamp,$(SLICE)/$(FLAT_STAGE).odb flow/flat_extract.tcl,$(FLAT_ROUTED) $(LAYOUT_VERSION))

$(FLAT_LEVELS)/gsr_slice.v $(FLAT_LEVELS)/gsr_slice.spef &: $(FLAT_LEVELS)/gsr_slice.stamp
	$(flat_extract_env) LIB_FILES="$(SLICE_LIBS)" DB_IN=$(SLICE)/$(FLAT_STAGE).odb NETLIST_OUT=$(FLAT_LEVELS)/gsr_slice.v \
	  SPEF_OUT=$(FLAT_LEVELS)/gsr_slice.spef \
	  $(LAYOUT) flow/flat_extract.tcl > $(FLAT_LEVELS)/gsr_slice.log 2>&1 || { tail -20 $(FLAT_LEVELS)/gsr_slice.log; exit 1; }

$(FLAT_LEVELS)/gsr_top.stamp: FORCE
	$(call stamp,$(FLAT_TOP_DB) flow/flat_extract.tcl,$(FLAT_ROUTED) $(LAYOUT_VERSION))

$(FLAT_LEVELS)/gsr_top.v $(FLAT_LEVELS)/gsr_top.spef &: $(FLAT_LEVELS)/gsr_top.stamp
	$(flat_extract_env) LIB_FILES="$(TOP_PLACE_LIBS)" DB_IN=$(FLAT_TOP_DB) NETLIST_OUT=$(FLAT_LEVELS)/gsr_top.v \
	  SPEF_OUT=$(FLAT_LEVELS)/gsr_top.spef \
	  $(LAYOUT) flow/flat_extract.tcl > $(FLAT_LEVELS)/gsr_top.log 2>&1 || { tail -20 $(FLAT_LEVELS)/gsr_top.log; exit 1; }

# every cell, memory and sensor view at one corner
flat_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS)) $(foreach m,$(SLICE_MACROS) $(TOP_MACROS),$(LIB_DIR)/$(m).lib) \
  views/thermal_sensor_$(2).lib

# the top alone at one corner, with the slice as its timing view, names the register from which its port delays
# count, so that the flat sessions, which also see the slices' registers, take the same one
flat_reference_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS)) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) \
  views/thermal_sensor_$(2).lib $(SLICE_VIEWS)/gsr_slice_$(2).lib
flat_reference_inputs = $(FLAT_TOP_DB) $(if $(filter none,$(FLAT_PARASITICS)),,$(FLAT_TOP_SPEF)) \
  constraints/gsr_top_func.sdc flow/flat_reference.tcl

define flat_reference
$(FLAT_LEVELS)/port_reference_$(1).stamp: $(if $(filter none,$(FLAT_PARASITICS)),,$(FLAT_TOP_SPEF)) FORCE
	$$(call stamp,$(flat_reference_inputs) $$(call flat_reference_libs,$(2),$(1)),$(FLAT_CLOCKS) $(FLAT_PARASITICS) $$(LAYOUT_VERSION))

$(FLAT_LEVELS)/port_reference_$(1).txt: $(FLAT_LEVELS)/port_reference_$(1).stamp
	CORNER=$(1) LIB_FILES="$$(call flat_reference_libs,$(2),$(1))" DB_IN=$(FLAT_TOP_DB) \
	  PARASITICS=$$(call flat_parasitics,$(FLAT_TOP_SPEF)) SDC=constraints/gsr_top_func.sdc CLOCKS=$(FLAT_CLOCKS) \
	  REFERENCE_OUT=$$@ $$(LAYOUT) flow/flat_reference.tcl > $(FLAT_LEVELS)/port_reference_$(1).log 2>&1 || \
	  { tail -20 $(FLAT_LEVELS)/port_reference_$(1).log; exit 1; }
	grep "^port reference" $(FLAT_LEVELS)/port_reference_$(1).log
endef

$(eval $(call flat_reference,ss,SS))
$(eval $(call flat_reference,ff,FF))

flat_parasitics = $(if $(filter none,$(FLAT_PARASITICS)),none,$(1))
flat_slice_parasitics = $(call flat_parasitics,- $(FLAT_SLICE_SPEF))
flat_top_parasitics = $(call flat_parasitics,- $(FLAT_TOP_SPEF) $(foreach i,$(FLAT_SLICES),$(i) $(FLAT_SLICE_SPEF)))
flat_slice_inputs = $(FLAT_SLICE_NETLIST) $(if $(filter none,$(FLAT_PARASITICS)),,$(FLAT_SLICE_SPEF))
flat_inputs = $(flat_slice_inputs) $(FLAT_TOP_NETLIST) $(if $(filter none,$(FLAT_PARASITICS)),,$(FLAT_TOP_SPEF))

# one session for each mode and corner: the slice alone first, for its inside hold, then the flat top
define flat_session
$(FLAT)/slice_$(1)_$(2)/session.stamp: $(flat_slice_inputs) FORCE
	$$(call stamp,$(flat_slice_inputs) constraints/gsr_slice_$(1).sdc flow/flat_timing.tcl,$(FLAT_STAGE) $(FLAT_CLOCKS) $(FLAT_PARASITICS) $$(LAYOUT_VERSION))

$(FLAT)/slice_$(1)_$(2)/internal_hold.txt: $(FLAT)/slice_$(1)_$(2)/session.stamp
	TOP=gsr_slice INSTANCES= MODE=$(1) CORNER=$(2) LIB_FILES="$$(call flat_libs,$(3),$(2))" \
	  NETLISTS="$(FLAT_SLICE_NETLIST)" PARASITICS="$$(flat_slice_parasitics)" SDC=constraints/gsr_slice_$(1).sdc \
	  CLOCKS=$(FLAT_CLOCKS) TYPICAL_ONLY_CELLS= BUDGET_SDC= ALONE_HOLD= REFERENCE= REPORTS=$(FLAT)/slice_$(1)_$(2) \
	  $$(LAYOUT) flow/flat_timing.tcl > $(FLAT)/slice_$(1)_$(2)/log.txt 2>&1 || { tail -20 $(FLAT)/slice_$(1)_$(2)/log.txt; exit 1; }

$(FLAT)/$(1)_$(2)/session.stamp: $(flat_inputs) $(FLAT_LEVELS)/port_reference_$(2).txt FORCE
	$$(call stamp,$(flat_inputs) $(FLAT_LEVELS)/port_reference_$(2).txt constraints/gsr_top_$(1).sdc constraints/gsr_slice_$(1).sdc flow/flat_timing.tcl,$(FLAT_STAGE) $(FLAT_CLOCKS) $(FLAT_PARASITICS) $$(LAYOUT_VERSION))

$(FLAT)/$(1)_$(2)/slice_summary.txt: $(FLAT)/$(1)_$(2)/session.stamp $(FLAT)/slice_$(1)_$(2)/internal_hold.txt
	TOP=gsr_top INSTANCES="$(FLAT_SLICES)" MODE=$(1) CORNER=$(2) LIB_FILES="$$(call flat_libs,$(3),$(2))" \
	  NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)" PARASITICS="$$(flat_top_parasitics)" \
	  SDC=constraints/gsr_top_$(1).sdc CLOCKS=$(FLAT_CLOCKS) TYPICAL_ONLY_CELLS="$(SLICE_MACROS)" \
	  BUDGET_SDC=constraints/gsr_slice_$(1).sdc ALONE_HOLD=$(FLAT)/slice_$(1)_$(2)/internal_hold.txt \
	  REFERENCE=$(FLAT_LEVELS)/port_reference_$(2).txt REPORTS=$(FLAT)/$(1)_$(2) \
	  $$(LAYOUT) flow/flat_timing.tcl > $(FLAT)/$(1)_$(2)/log.txt 2>&1 || { tail -20 $(FLAT)/$(1)_$(2)/log.txt; exit 1; }
endef

$(foreach m,$(FLAT_MODES),$(eval $(call flat_session,$(m),ss,SS)))
$(foreach m,$(FLAT_MODES),$(eval $(call flat_session,$(m),ff,FF)))

FLAT_SESSIONS := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)_$(c)))

$(FLAT)/summary.txt: $(foreach s,$(FLAT_SESSIONS),$(FLAT)/$(s)/slice_summary.txt)
	{ echo "flat timing of gsr_top at $(basename $(notdir $(FLAT_TOP_DB))), parasitics $(if $(filter none,$(FLAT_PARASITICS)),none,$(if $(filter 1,$(FLAT_ROUTED)),extracted,estimated from placement)), clocks $(FLAT_CLOCKS), times in ps"; \
	  echo; \
	  printf "%-6s %-6s %9s %10s %6s %9s %10s %6s\n" mode corner WNS TNS failing hold hold_TNS failing; \
	  cat $(foreach s,$(FLAT_SESSIONS),$(FLAT)/$(s)/design.txt); \
	  echo; \
	  echo "slice pins: worst flat slack of the paths that cross them, the least margin to the slice budgets (setup, hold) with its port group, and hold inside the slice, flat and alone"; \
	  echo; \
	  printf "%-6s %-6s %-9s %9s %9s %9s %9s %9s %-10s %9s %-10s %9s %5s %9s %5s\n" mode corner instance in_setup in_hold out_setup out_hold budget ports hold_bud ports inside failing alone failing; \
	  cat $(foreach s,$(FLAT_SESSIONS),$(FLAT)/$(s)/slice_summary.txt); } > $@
	cat $@

# every slack, budget margin and hold inside the slices at least 0: summary, output
FLAT_CHECK := $(FLAT)/check.txt
flat_check = python3 checks/flat_timing.py --summary $(1) --sessions $(foreach s,$(FLAT_SESSIONS),$(FLAT)/$(s)) \
  --instances $(FLAT_SLICES) --out $(2)

.PHONY: flat-timing
flat-timing: $(FLAT)/summary.txt
	$(call flat_check,$(FLAT)/summary.txt,$(FLAT_CHECK))
