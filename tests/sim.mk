# gate-level scan shift and four-state reset simulations

SIM := build/sim

# each level's routed netlist, unless named. A netlist chosen by what happened to be built gave
# prerequisites from one stage and cell models from another on a clean checkout
SIM_SLICE_NETLIST ?= $(SLICE)/6_final.v
SIM_TOP_NETLIST ?= $(TOP_DIR)/6_final.v

# the kit's cell models where they lie; its dff.v repeats the sequential cells, and empty.v holds the
# physical cells
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
SLICE_MODELS := models/fakeram_256x128.sv models/fakeram7_64x28.sv
TOP_MODELS := models/fakeram7_64x256.sv models/fakeregfile_128x64.sv models/thermal_sensor_pkg.sv models/thermal_sensor.sv

# low-Vt cell models, rewritten on every run because the netlists can be named on the command line
$(SIM)/slice_lvt_cells.v: $(SIM_SLICE_NETLIST) tests/scan/lvt_cells.py FORCE
	@mkdir -p $(SIM)
	python3 tests/scan/lvt_cells.py $@ $(CELL_MODEL_DIR) $(SIM_SLICE_NETLIST)

$(SIM)/top_lvt_cells.v: $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) tests/scan/lvt_cells.py FORCE
	@mkdir -p $(SIM)
	python3 tests/scan/lvt_cells.py $@ $(CELL_MODEL_DIR) $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST)

slice_cells = $(SIM)/slice_lvt_cells.v $(CELL_MODELS) $(SLICE_MODELS)
top_cells = $(SIM_SLICE_NETLIST) $(SIM)/top_lvt_cells.v $(CELL_MODELS) $(SLICE_MODELS) $(TOP_MODELS)
slice_scan = tests/scan/scan_check.sv tests/scan/slice_scan_tb.sv
top_scan = tests/scan/scan_check.sv tests/scan/top_scan_tb.sv
slice_reset = tests/reset_x/slice_reset_tb.sv
top_reset = tests/reset_x/top_reset_tb.sv

# scan flops that the chains of each level must hold
scan_flops = $$(grep -c '^ *SDFH' $(1))
slice_flops = +flops=$(call scan_flops,$(SIM_SLICE_NETLIST))
top_flops = +flops=$$(( $(call scan_flops,$(SIM_TOP_NETLIST)) + 4 * $(call scan_flops,$(SIM_SLICE_NETLIST)) ))

# run: log name, bench top, files, plusargs. A run passes on exit status 0 with its PASS line.
define simulate
	@mkdir -p $(dir $(SIM)/$(1))
	@test -n "$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	$(call SIMULATE_GATES,$(2)) $(3) $(4) > $(SIM)/$(1).log 2>&1 || { tail -20 $(SIM)/$(1).log; exit 1; }
	@grep -E '^(SCAN|RESET) ' $(SIM)/$(1).log
	@grep -q -E '^(SCAN|RESET) PASS' $(SIM)/$(1).log
endef

# a run on a damaged netlist, which must end on the check's own failure
define simulate_fault
	@mkdir -p $(SIM)/faults
	! $(call SIMULATE_GATES,$(2)) $(3) $(4) > $(SIM)/faults/$(1).log 2>&1
	@grep -E -m4 '(SCAN|RESET) FAIL' $(SIM)/faults/$(1).log || { echo "$(1): no check failed"; tail $(SIM)/faults/$(1).log; exit 1; }
endef

# scan shift through every chain

.PHONY: scan-sim scan-sim-slice scan-sim-top
scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: $(SIM_SLICE_NETLIST) $(SIM)/slice_lvt_cells.v
	$(call simulate,slice_scan,slice_scan_tb,$(slice_scan) $< $(slice_cells),$(slice_flops))

scan-sim-top: $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM)/top_lvt_cells.v
	$(call simulate,top_scan,top_scan_tb,$(top_scan) $< $(top_cells),$(top_flops))

# control outputs after reset from an unknown state

.PHONY: reset-x-sim reset-x-sim-slice reset-x-sim-top
reset-x-sim: reset-x-sim-slice reset-x-sim-top

reset-x-sim-slice: $(SIM_SLICE_NETLIST) $(SIM)/slice_lvt_cells.v
	$(call simulate,slice_reset,slice_reset_tb,$(slice_reset) $< $(slice_cells))

reset-x-sim-top: $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM)/top_lvt_cells.v
	$(call simulate,top_reset,top_reset_tb,$(top_reset) $< $(top_cells),+test_mode=0)
	$(call simulate,top_reset_test_mode,top_reset_tb,$(top_reset) $< $(top_cells),+test_mode=1)

# each check on a damaged copy of a netlist

FAULTS := $(SIM)/faults
FAULT_SCRIPT := tests/scan/netlist_fault.py

$(FAULTS)/slice_cut.v: $(SIM_SLICE_NETLIST) $(FAULT_SCRIPT) FORCE
	@mkdir -p $(FAULTS)
	python3 $(FAULT_SCRIPT) cut $< $@

$(FAULTS)/slice_swap.v: $(SIM_SLICE_NETLIST) $(FAULT_SCRIPT) FORCE
	@mkdir -p $(FAULTS)
	python3 $(FAULT_SCRIPT) swap $< $@

$(FAULTS)/top_swap.v: $(SIM_TOP_NETLIST) $(FAULT_SCRIPT) FORCE
	@mkdir -p $(FAULTS)
	python3 $(FAULT_SCRIPT) swap $< $@

# the slice's reset input tied off behind its pin
$(FAULTS)/slice_reset.v: $(SIM_SLICE_NETLIST) $(FAULT_SCRIPT) FORCE
	@mkdir -p $(FAULTS)
	python3 $(FAULT_SCRIPT) tie $< $@ rst_n_stage D

# the asynchronous clear of the rasterizer port's enable removed
$(FAULTS)/top_enable.v: $(SIM_TOP_NETLIST) $(FAULT_SCRIPT) FORCE
	@mkdir -p $(FAULTS)
	python3 $(FAULT_SCRIPT) tie $< $@ 'u_reset.g_port[4].u_enable.enable' RESETN

# one slice left out of reset
$(FAULTS)/top_slice.v: $(SIM_TOP_NETLIST) $(FAULT_SCRIPT) FORCE
	@mkdir -p $(FAULTS)
	python3 $(FAULT_SCRIPT) tie $< $@ u_slice2 rst_n

.PHONY: sim-faults
sim-faults: $(addprefix $(FAULTS)/,slice_cut.v slice_swap.v top_swap.v slice_reset.v top_enable.v top_slice.v) \
  $(SIM)/slice_lvt_cells.v $(SIM)/top_lvt_cells.v
	$(call simulate_fault,slice_cut,slice_scan_tb,$(slice_scan) $(FAULTS)/slice_cut.v $(slice_cells),$(slice_flops))
	$(call simulate_fault,slice_swap,slice_scan_tb,$(slice_scan) $(FAULTS)/slice_swap.v $(slice_cells),$(slice_flops))
	$(call simulate_fault,top_swap,top_scan_tb,$(top_scan) $(FAULTS)/top_swap.v $(top_cells),$(top_flops))
	$(call simulate_fault,slice_reset,slice_reset_tb,$(slice_reset) $(FAULTS)/slice_reset.v $(slice_cells))
	$(call simulate_fault,top_enable,top_reset_tb,$(top_reset) $(FAULTS)/top_enable.v $(top_cells),+test_mode=0)
	$(call simulate_fault,top_slice,top_reset_tb,$(top_reset) $(FAULTS)/top_slice.v $(top_cells),+test_mode=0)
	@echo "every scan and reset simulation failed on its damaged netlist"

# the top-level bench on the RTL in the four-state simulator, every run of the design description,
# with the macro models and the kit's clock-gate cell; a run passes with its BENCH PASS line
BENCH_FOUR_STATE := $(SIM)/bench_four_state
BENCH_MODELS := $(SLICE_MODELS) $(TOP_MODELS)

$(BENCH_FOUR_STATE)/files.f: designs/gsr_top.json FORCE
	@mkdir -p $(dir $@)
	python3 -c 'import json, os; d = json.load(open("$<")); print("\n".join(os.path.abspath(f) for f in "$(BENCH_MODELS)".split() + d["files"] + d["bench"]["files"]))' > $@

.PHONY: bench-four-state
bench-four-state: $(BENCH_FOUR_STATE)/files.f
	@python3 -c 'import json; [print(r) for r in json.load(open("designs/gsr_top.json"))["bench"]["plusargs"]]' > $(BENCH_FOUR_STATE)/runs.txt
	@n=0; fails=0; while read -r run; do n=$$((n + 1)); \
	  seed=$$(echo "$$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  $(SIMULATE_FOUR_STATE) -f $< $(KIT_SEQ_MODELS) --top gsr_tb --seed $${seed:-1} $$run > $(BENCH_FOUR_STATE)/run$$n.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_FOUR_STATE)/run$$n.log; then echo "pass  $$run"; \
	  else echo "FAIL  $$run ($(BENCH_FOUR_STATE)/run$$n.log)"; fails=$$((fails + 1)); fi; \
	  done < $(BENCH_FOUR_STATE)/runs.txt; \
	  echo "$$n runs, $$fails failed"; test $$n -gt 0 -a $$fails -eq 0
