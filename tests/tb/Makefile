# Top-level testbench in Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/tb
JOBS ?= 4
PERIOD_NS ?= 0.909

BENCH := $(ROOT)/tests/tb/bistort_dqe_tb.sv
MODELS := $(wildcard $(ROOT)/tests/models/*.v)
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f))
SHELL_RTL := $(ROOT)/build/tb_shell/bistort_dqe.v

EXTRA_FLAGS ?=
VERILATOR_FLAGS := --binary --timing -j $(JOBS) --top-module bistort_dqe_tb --timescale 1ns/1ps \
	--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style $(EXTRA_FLAGS)

.PHONY: build shell run clean

# Build against the design
build: $(BUILD)/obj/Vbistort_dqe_tb

$(BUILD)/obj/Vbistort_dqe_tb: $(BENCH) $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj $(RTL) $(MODELS) -v $(KIT_CELLS) $(BENCH)

# Build against a port-only stand-in of the top
shell: $(BENCH) $(SHELL_RTL)
	verilator $(VERILATOR_FLAGS) -Mdir $(ROOT)/build/tb_shell/obj $(SHELL_RTL) $(BENCH)

# Run every entry of the bench's plusargs list from the project's root, timed
run: build
	cd $(ROOT) && python3 tests/tb/run_bench.py --binary $(BUILD)/obj/Vbistort_dqe_tb --period-ns $(PERIOD_NS) \
		--logs $(BUILD)/logs

clean:
	rm -rf $(BUILD)
