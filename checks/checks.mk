# the project's own checks of the targets that the sign-off command does not measure

CHECK_STAGE ?= 6_final
CHECK_SLICE_DB ?= $(SLICE)/$(CHECK_STAGE).odb
CHECK_SLICE_DEF ?= $(SLICE)/$(CHECK_STAGE).def
CHECK_SLICE_NETLIST ?= $(SLICE)/$(CHECK_STAGE).v
CHECK_TOP_DB ?= $(TOP_DIR)/$(CHECK_STAGE).odb
CHECK_TOP_DEF ?= $(TOP_DIR)/$(CHECK_STAGE).def
CHECK_TOP_NETLIST ?= $(TOP_DIR)/$(CHECK_STAGE).v

# for an ECO's top: the release's netlist and the scan flops that the ECO adds to its chains
CHECK_SCAN_RELEASE ?=
CHECK_SCAN_ADDED ?= 0

# parasitics of the top for the sensor timing: a SPEF when given, else extracted from the routed database;
# CHECK_PARASITICS=placement lets a placed database stand in, with estimates and ideal clocks
CHECK_TOP_SPEF ?=
CHECK_PARASITICS ?= extracted
CHECKS := build/checks

check_lefs = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach m,$(SLICE_MACROS) $(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) views/thermal_sensor.lef $(SLICE_VIEWS)/gsr_slice.lef
top_corner_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS)) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) \
  $(or $(3),views/thermal_sensor_$(2).lib) $(SLICE_VIEWS)/gsr_slice_$(2).lib

# check commands: output folder, then the inputs that the failure runs replace
check_slice_power = DB_IN=$(CHECK_SLICE_DB) LIB_FILES="$(call corner_libs,TT)" SDC=$(SLICE_SDC) POWER_OUT=$(1)/slice_power.txt \
  $(LAYOUT) checks/slice_power.tcl
check_sensor_ir = DB_IN=$(2) LIB_FILES="$(call top_corner_libs,TT,tt)" SDC=$(TOP_SDC) SLICE_POWER=$(CHECKS)/slice_power.txt \
  SOURCES=$(3) WORK=$(1)/ir RESULT=$(1)/sensor_ir_drop.result $(LAYOUT) checks/sensor_ir.tcl
check_sensor_timing = DB_IN=$(CHECK_TOP_DB) LIB_FILES="$(call top_corner_libs,$(2),$(3),$(4))" CORNER=$(3) SDC=$(TOP_SDC) \
  SPEF=$(CHECK_TOP_SPEF) PARASITICS=$(CHECK_PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  RESULT=$(1)/sensor_timing_$(3).result $(LAYOUT) checks/sensor_timing.tcl
check_slvt = python3 checks/vt_share.py --def $(2) --lef $(check_lefs) --level $(3) --result $(1)/slvt_share_$(3).result
check_utilization = python3 checks/utilization.py --def $(CHECK_SLICE_DEF) --netlist $(2) --lef $(check_lefs) \
  --result $(1)/slice_utilization.result
check_channels = python3 checks/channels.py --def $(2) --lef $(check_lefs) --result $(1)/slice_channels.result
check_m6 = python3 checks/m6_reserve.py --slice-def $(2) --top-def $(3) --lef $(check_lefs) \
  --slice-result $(1)/m6_free_tracks_gsr_slice.result --top-result $(1)/top_below_m7_over_slices.result
check_ports = DB_IN=$(2) LEVEL=$(3) RESULT=$(1)/port_edges_$(3).result $(LAYOUT) checks/ports.tcl
check_latency = python3 checks/latency.py --top $(2) --slice $(CHECK_SLICE_NETLIST) --lef $(check_lefs) \
  --result $(1)/latency_cycles.result
check_outline = python3 checks/outline.py --def $(2) --result $(1)/slice_outline.result
check_keepout = python3 checks/sensor_keepout.py --def $(2) --lef $(check_lefs) --result $(1)/sensor_keepout.result
check_scan = python3 checks/scan_chains.py --top $(2) --slice $(3) --lef $(check_lefs) --top-exclude $(foreach p,$(TOP_SCAN_EXCLUDE),'$(p)') \
  $(if $(SLICE_SCAN_EXCLUDE),--slice-exclude $(foreach p,$(SLICE_SCAN_EXCLUDE),'$(p)')) \
  $(if $(CHECK_SCAN_RELEASE),--release-top $(CHECK_SCAN_RELEASE) --added $(CHECK_SCAN_ADDED)) --result $(1)/scan_chains.result
check_scan_slice = python3 checks/scan_chains.py --slice $(2) --lef $(check_lefs) \
  $(if $(SLICE_SCAN_EXCLUDE),--slice-exclude $(foreach p,$(SLICE_SCAN_EXCLUDE),'$(p)')) --result $(1)/scan_chains_gsr_slice.result
check_ir_shares = python3 checks/ir_shares.py --slice-report $(2) --top-report $(3) --result $(1)/ir_shares.result

# sign-off's reports of the static drop, one a level
CHECK_SLICE_REPORT ?= build/signoff/gsr_slice/report.json
CHECK_TOP_REPORT ?= build/signoff/gsr_top/report.json

# netlists and parasitics of both levels for the clock arrival at the slice copies, written from the databases
# alone, and the arrival at one corner: output folder, corner, corner of the cell views, top netlist, slice netlist
CHECK_FLAT := $(CHECKS)/flat
check_routed = $(if $(filter 6_final,$(CHECK_STAGE)),1,0)
check_extract = PLATFORM_DIR=$(PLATFORM_DIR) ROUTED=$(check_routed) LIB_FILES="$(3)" DB_IN=$(2) \
  NETLIST_OUT=$(CHECK_FLAT)/$(1).v SPEF_OUT=$(CHECK_FLAT)/$(1).spef $(LAYOUT) flow/flat_extract.tcl

# the specification allows 5% of the period or 30 ps, and the check holds the stricter 30 ps that the kit applies
PORT_CLOCK_LIMIT_PS := 30
check_port_clock = LIB_FILES="$(call flat_libs,$(3),$(2))" CORNER=$(2) LIMIT_PS=$(PORT_CLOCK_LIMIT_PS) SDC=constraints/gsr_top_func.sdc \
  TOP_NETLIST=$(4) SLICE_NETLIST=$(5) TOP_SPEF=$(CHECK_FLAT)/gsr_top.spef \
  SLICE_SPEF=$(CHECK_FLAT)/gsr_slice.spef RESULT=$(1)/port_clock_arrival_$(2).result $(LAYOUT) checks/port_clock_arrival.tcl

OWN_CHECKS := sensor_ir_drop sensor_timing_ss sensor_timing_ff slvt_share_gsr_slice slvt_share_gsr_top slice_utilization \
  slice_outline slice_channels m6_free_tracks_gsr_slice top_below_m7_over_slices port_edges_slice port_edges_top \
  sensor_keepout ir_shares port_clock_arrival_ss port_clock_arrival_ff scan_chains latency_cycles
CHECK_SCRIPTS := $(wildcard checks/*.py checks/*.tcl)

# every check runs, even after a miss, and the summary fails on any miss or on a check that did not run
.PHONY: own-checks
own-checks:
	rm -rf $(CHECKS)/results && mkdir -p $(CHECKS)/results
	-$(call check_slice_power,$(CHECKS)) > $(CHECKS)/results/slice_power.log 2>&1
	-$(call check_sensor_ir,$(CHECKS)/results,$(CHECK_TOP_DB),signoff/gsr_top_power.toml) > $(CHECKS)/results/sensor_ir.log 2>&1
	-$(call check_sensor_timing,$(CHECKS)/results,SS,ss) > $(CHECKS)/results/sensor_timing_ss.log 2>&1
	-$(call check_sensor_timing,$(CHECKS)/results,FF,ff) > $(CHECKS)/results/sensor_timing_ff.log 2>&1
	-$(call check_slvt,$(CHECKS)/results,$(CHECK_SLICE_DEF),gsr_slice) > $(CHECKS)/results/slvt_slice.log 2>&1
	-$(call check_slvt,$(CHECKS)/results,$(CHECK_TOP_DEF),gsr_top) > $(CHECKS)/results/slvt_top.log 2>&1
	-$(call check_utilization,$(CHECKS)/results,$(SLICE)/1_synth.v) > $(CHECKS)/results/utilization.log 2>&1
	-$(call check_channels,$(CHECKS)/results,$(CHECK_TOP_DEF)) > $(CHECKS)/results/channels.log 2>&1
	-$(call check_m6,$(CHECKS)/results,$(CHECK_SLICE_DEF),$(CHECK_TOP_DEF)) > $(CHECKS)/results/m6.log 2>&1
	-$(call check_ports,$(CHECKS)/results,$(CHECK_SLICE_DB),slice) > $(CHECKS)/results/ports_slice.log 2>&1
	-$(call check_ports,$(CHECKS)/results,$(CHECK_TOP_DB),top) > $(CHECKS)/results/ports_top.log 2>&1
	-$(call check_latency,$(CHECKS)/results,$(CHECK_TOP_NETLIST)) > $(CHECKS)/results/latency.log 2>&1
	-$(call check_outline,$(CHECKS)/results,$(CHECK_SLICE_DEF)) > $(CHECKS)/results/outline.log 2>&1
	-$(call check_keepout,$(CHECKS)/results,$(CHECK_TOP_DEF)) > $(CHECKS)/results/keepout.log 2>&1
	-$(call check_scan,$(CHECKS)/results,$(CHECK_TOP_NETLIST),$(CHECK_SLICE_NETLIST)) > $(CHECKS)/results/scan.log 2>&1
	-$(call check_ir_shares,$(CHECKS)/results,$(CHECK_SLICE_REPORT),$(CHECK_TOP_REPORT)) > $(CHECKS)/results/ir_shares.log 2>&1
	rm -rf $(CHECK_FLAT) && mkdir -p $(CHECK_FLAT)
	-$(call check_extract,gsr_slice,$(CHECK_SLICE_DB),$(SLICE_LIBS)) > $(CHECK_FLAT)/gsr_slice.log 2>&1
	-$(call check_extract,gsr_top,$(CHECK_TOP_DB),$(TOP_PLACE_LIBS)) > $(CHECK_FLAT)/gsr_top.log 2>&1
	-$(call check_port_clock,$(CHECKS)/results,ss,SS,$(CHECK_FLAT)/gsr_top.v,$(CHECK_FLAT)/gsr_slice.v) > $(CHECKS)/results/port_clock_ss.log 2>&1
	-$(call check_port_clock,$(CHECKS)/results,ff,FF,$(CHECK_FLAT)/gsr_top.v,$(CHECK_FLAT)/gsr_slice.v) > $(CHECKS)/results/port_clock_ff.log 2>&1
	python3 checks/summary.py --results $(CHECKS)/results --out $(CHECKS)/summary.txt $(OWN_CHECKS)

# each check on a copy of its input with one thing broken must fail, and on the good input pass
DAMAGED := $(CHECKS)/damaged

# a run that must fail and one that must pass: label, command on the damaged input, command on the good one
define failure_run
	@if $(2) > $(DAMAGED)/$(1).damaged.log 2>&1; then echo "$(1): passes on its damaged input"; exit 1; fi
	@grep -h "MISS\|FAULT\|ERROR" $(DAMAGED)/$(1).damaged.log | head -3 | sed 's/^/  damaged: /'
	@$(3) > $(DAMAGED)/$(1).good.log 2>&1 || { echo "$(1): fails on its good input"; tail -5 $(DAMAGED)/$(1).good.log; exit 1; }
	@echo "$(1): fails on the damaged copy and passes on the good input"
endef

.PHONY: own-checks-faults
own-checks-faults:
	rm -rf $(DAMAGED) && mkdir -p $(DAMAGED)/runs $(DAMAGED)/good
	$(call check_slice_power,$(CHECKS)) > $(DAMAGED)/slice_power.log 2>&1
	python3 checks/damage.py sources signoff/gsr_top_power.toml $(DAMAGED)/power.toml
	$(call failure_run,sensor_ir_drop,$(call check_sensor_ir,$(DAMAGED)/runs,$(CHECK_TOP_DB),$(DAMAGED)/power.toml),$(call check_sensor_ir,$(DAMAGED)/good,$(CHECK_TOP_DB),signoff/gsr_top_power.toml))
	python3 checks/damage.py sensor_setup views/thermal_sensor_ss.lib $(DAMAGED)/thermal_sensor_ss.lib
	$(call failure_run,sensor_timing_ss,$(call check_sensor_timing,$(DAMAGED)/runs,SS,ss,$(DAMAGED)/thermal_sensor_ss.lib),$(call check_sensor_timing,$(DAMAGED)/good,SS,ss))
	python3 checks/damage.py slvt $(CHECK_SLICE_DEF) $(DAMAGED)/slice_slvt.def
	$(call failure_run,slvt_share,$(call check_slvt,$(DAMAGED)/runs,$(DAMAGED)/slice_slvt.def,gsr_slice),$(call check_slvt,$(DAMAGED)/good,$(CHECK_SLICE_DEF),gsr_slice))
	python3 checks/damage.py netlist_cells $(SLICE)/1_synth.v $(DAMAGED)/slice_synth.v
	$(call failure_run,slice_utilization,$(call check_utilization,$(DAMAGED)/runs,$(DAMAGED)/slice_synth.v),$(call check_utilization,$(DAMAGED)/good,$(SLICE)/1_synth.v))
	python3 checks/damage.py channel $(CHECK_TOP_DEF) $(DAMAGED)/top_channel.def
	$(call failure_run,slice_channels,$(call check_channels,$(DAMAGED)/runs,$(DAMAGED)/top_channel.def),$(call check_channels,$(DAMAGED)/good,$(CHECK_TOP_DEF)))
	python3 checks/damage.py m6_wires $(CHECK_SLICE_DEF) $(DAMAGED)/slice_m6.def
	$(call failure_run,m6_free_tracks,$(call check_m6,$(DAMAGED)/runs,$(DAMAGED)/slice_m6.def,$(CHECK_TOP_DEF)),$(call check_m6,$(DAMAGED)/good,$(CHECK_SLICE_DEF),$(CHECK_TOP_DEF)))
	python3 checks/damage.py top_m5_wire $(CHECK_TOP_DEF) $(DAMAGED)/top_m5.def
	$(call failure_run,top_below_m7,$(call check_m6,$(DAMAGED)/runs,$(CHECK_SLICE_DEF),$(DAMAGED)/top_m5.def),$(call check_m6,$(DAMAGED)/good,$(CHECK_SLICE_DEF),$(CHECK_TOP_DEF)))
	DB_IN=$(CHECK_SLICE_DB) DB_OUT=$(DAMAGED)/slice_pins.odb DAMAGE=slice_clock_pin $(LAYOUT) checks/damage.tcl > $(DAMAGED)/damage_slice.log 2>&1
	$(call failure_run,port_edges_slice,$(call check_ports,$(DAMAGED)/runs,$(DAMAGED)/slice_pins.odb,slice),$(call check_ports,$(DAMAGED)/good,$(CHECK_SLICE_DB),slice))
	DB_IN=$(CHECK_TOP_DB) DB_OUT=$(DAMAGED)/top_pins.odb DAMAGE=top_rast_pin $(LAYOUT) checks/damage.tcl > $(DAMAGED)/damage_top.log 2>&1
	$(call failure_run,port_edges_top,$(call check_ports,$(DAMAGED)/runs,$(DAMAGED)/top_pins.odb,top),$(call check_ports,$(DAMAGED)/good,$(CHECK_TOP_DB),top))
	python3 checks/damage.py latency $(CHECK_TOP_NETLIST) $(DAMAGED)/top_latency.v
	$(call failure_run,latency_cycles,$(call check_latency,$(DAMAGED)/runs,$(DAMAGED)/top_latency.v),$(call check_latency,$(DAMAGED)/good,$(CHECK_TOP_NETLIST)))
	python3 checks/damage.py outline $(CHECK_SLICE_DEF) $(DAMAGED)/slice_outline.def
	$(call failure_run,slice_outline,$(call check_outline,$(DAMAGED)/runs,$(DAMAGED)/slice_outline.def),$(call check_outline,$(DAMAGED)/good,$(CHECK_SLICE_DEF)))
	python3 checks/damage.py sensor_wire $(CHECK_TOP_DEF) $(DAMAGED)/top_sensor.def
	$(call failure_run,sensor_keepout,$(call check_keepout,$(DAMAGED)/runs,$(DAMAGED)/top_sensor.def),$(call check_keepout,$(DAMAGED)/good,$(CHECK_TOP_DEF)))
	python3 checks/damage.py scan_break $(CHECK_SLICE_NETLIST) $(DAMAGED)/slice_scan.v
	$(call failure_run,scan_chains,$(call check_scan,$(DAMAGED)/runs,$(CHECK_TOP_NETLIST),$(DAMAGED)/slice_scan.v),$(call check_scan,$(DAMAGED)/good,$(CHECK_TOP_NETLIST),$(CHECK_SLICE_NETLIST)))
	test -f $(CHECK_FLAT)/gsr_top.v || { echo "run make own-checks first, for the netlists and parasitics in $(CHECK_FLAT)"; exit 1; }
	python3 checks/damage.py port_register_clock $(CHECK_FLAT)/gsr_slice.v $(DAMAGED)/slice_clock.v
	$(call failure_run,port_clock_arrival,$(call check_port_clock,$(DAMAGED)/runs,ff,FF,$(CHECK_FLAT)/gsr_top.v,$(DAMAGED)/slice_clock.v),$(call check_port_clock,$(DAMAGED)/good,ff,FF,$(CHECK_FLAT)/gsr_top.v,$(CHECK_FLAT)/gsr_slice.v))
	python3 checks/damage.py ir_report $(CHECK_SLICE_REPORT) $(DAMAGED)/slice_report.json
	$(call failure_run,ir_shares,$(call check_ir_shares,$(DAMAGED)/runs,$(DAMAGED)/slice_report.json,$(CHECK_TOP_REPORT)),$(call check_ir_shares,$(DAMAGED)/good,$(CHECK_SLICE_REPORT),$(CHECK_TOP_REPORT)))
	test -f $(FLAT)/summary.txt || { echo "run make flat-timing first, for its summary in $(FLAT)"; exit 1; }
	python3 checks/damage.py flat_hold $(FLAT)/summary.txt $(DAMAGED)/flat_summary.txt
	$(call failure_run,flat_timing,$(call flat_check,$(DAMAGED)/flat_summary.txt,$(DAMAGED)/runs/flat_timing.txt),$(call flat_check,$(FLAT)/summary.txt,$(DAMAGED)/good/flat_timing.txt))
	@echo "every own check fails on its damaged input and passes on the good one"

# the checks of the slice alone that read its placed database, DEF and netlist, fast enough for every landing
SLICE_CHECK_STAGE ?= 6_place
.PHONY: own-checks-slice
own-checks-slice: CHECK_SLICE_DEF = $(SLICE)/$(SLICE_CHECK_STAGE).def
own-checks-slice: check_lefs = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
own-checks-slice: $(SLICE)/$(SLICE_CHECK_STAGE).odb $(SLICE)/1_synth.v
	rm -rf $(CHECKS)/slice && mkdir -p $(CHECKS)/slice
	-$(call check_outline,$(CHECKS)/slice,$(SLICE)/$(SLICE_CHECK_STAGE).def) > $(CHECKS)/slice/outline.log 2>&1
	-$(call check_utilization,$(CHECKS)/slice,$(SLICE)/1_synth.v) > $(CHECKS)/slice/utilization.log 2>&1
	-$(call check_slvt,$(CHECKS)/slice,$(SLICE)/$(SLICE_CHECK_STAGE).def,gsr_slice) > $(CHECKS)/slice/slvt.log 2>&1
	-$(call check_ports,$(CHECKS)/slice,$(SLICE)/$(SLICE_CHECK_STAGE).odb,slice) > $(CHECKS)/slice/ports.log 2>&1
	-$(call check_scan_slice,$(CHECKS)/slice,$(SLICE)/$(SLICE_CHECK_STAGE).v) > $(CHECKS)/slice/scan.log 2>&1
	python3 checks/summary.py --results $(CHECKS)/slice --out $(CHECKS)/slice/summary.txt slice_outline slice_utilization \
	  slvt_share_gsr_slice port_edges_slice scan_chains_gsr_slice

# cells and registers per unit of both levels, for the specification
.PHONY: unit-cells
unit-cells:
	python3 checks/unit_cells.py --top $(TOP_DIR)/1_synth.v --slice $(SLICE)/1_synth.v --lef $(check_lefs) --out checks/unit_cells.rst
