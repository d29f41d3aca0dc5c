# Simulator runs of the top-level testbench

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_TEST ?= workload
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.909
SIM_START ?= x
SIM_BUILD ?= $(SIM_ROOT)/build/tb_sim
SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SOURCES = $(addprefix $(SIM_ROOT)/,$(shell cat $(SIM_ROOT)/rtl/files.f)) \
	$(wildcard $(SIM_ROOT)/tests/models/*.v) -v $(SIM_KIT_CELLS) $(SIM_ROOT)/tests/tb/bistort_dqe_tb.sv

# Start from X (four states) or from random ones and zeros in the design
SIM_START_x :=
SIM_START_random := --two-state=random:$(SIM_SEED) --two-state-module bistort_dqe
SIM_OPTIONS = --top bistort_dqe_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads 1 \
	--cache $(SIM_BUILD)/cache $(SIM_START_$(SIM_START))

.PHONY: sim sim-runs

# One test, e.g. make sim SIM_TEST=regs SIM_START=random
sim:
	cd $(SIM_ROOT) && poppy sim $(SIM_OPTIONS) $(SIM_SOURCES) +test=$(SIM_TEST) +period_ns=$(SIM_PERIOD_NS)

# Every run of design.json, one log each
sim-runs:
	mkdir -p $(SIM_BUILD)/logs
	cd $(SIM_ROOT) && status=0; \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_BUILD)/runs.txt; \
	while read -r args; do \
	  log=$(SIM_BUILD)/logs/$$(echo $$args | tr ' +' '_-').log; \
	  if poppy sim $(SIM_OPTIONS) $(SIM_SOURCES) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  then echo "PASS $$args"; else echo "FAIL $$args ($$log)"; status=1; fi; \
	done < $(SIM_BUILD)/runs.txt; \
	exit $$status
