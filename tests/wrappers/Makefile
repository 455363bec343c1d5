ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OUT := $(ROOT)/build/wrappers
THREADS ?= 4
SEEDS ?= 1 2 3
CORNERS ?= ss tt ff
SOURCES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/tests/wrappers/wrappers.f))

.PHONY: all check views clean

all: check views

check: $(OUT)/verilator/wrappers_tb
	@cd $(ROOT) && for seed in $(SEEDS); do \
	  $(OUT)/verilator/wrappers_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $(OUT)/run_$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E 'passed|BENCH|FAIL' $(OUT)/run_$$seed.log; \
	  test $$status -eq 0 || exit 1; \
	  grep -qx 'BENCH PASS' $(OUT)/run_$$seed.log || exit 1; \
	done

$(OUT)/verilator/wrappers_tb: $(SOURCES) $(ROOT)/tests/wrappers/wrappers.f $(ROOT)/tests/wrappers/kit_cells.vlt
	mkdir -p $(OUT)
	cd $(ROOT) && verilator --binary --timing -Wall -j $(THREADS) \
	  --x-initial unique --x-assign unique \
	  --top-module wrappers_tb --Mdir $(OUT)/verilator -o wrappers_tb \
	  tests/wrappers/kit_cells.vlt -f tests/wrappers/wrappers.f $(KIT_CELLS)

views:
	mkdir -p $(OUT)
	cd $(ROOT) && tclsh views/thermal_sensor_lef.tcl > $(OUT)/thermal_sensor.lef
	diff $(OUT)/thermal_sensor.lef $(ROOT)/views/thermal_sensor.lef
	cd $(ROOT) && for corner in $(CORNERS); do \
	  SENSOR_CORNER=$$corner openroad -no_splash -threads $(THREADS) -exit tests/wrappers/sensor_views.tcl > $(OUT)/views_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAULT|sensor views)' $(OUT)/views_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done
	cd $(ROOT) && openroad -no_splash -threads $(THREADS) -exit tests/wrappers/sensor_route.tcl > $(OUT)/route.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAULT|sensor route|\[ERROR)' $(OUT)/route.log; \
	  test $$status -eq 0

clean:
	rm -rf $(OUT)/verilator $(OUT)/views $(OUT)/route $(OUT)/*.log $(OUT)/thermal_sensor.lef
