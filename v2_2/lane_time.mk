# Lane-time test of release 2.2
# The 2.2 bench is built at LANE_TIME_LANES lanes in a folder of its own and runs
# the lane-time test once for each seed. Every seed runs LANE_TIME_MIXES mixes.
LANE_TIME_LANES ?= 5
LANE_TIME_SEEDS ?= 1 2 3
LANE_TIME_MIXES ?= 12
LANE_TIME_DIR := $(BUILD)/v2_2_tb/lanes$(LANE_TIME_LANES)
LANE_TIME_BIN := $(LANE_TIME_DIR)/obj/Vbistort_dqe_tb
LANE_TIME_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Same options as the bench's own build, with the lane count on top
LANE_TIME_FLAGS := --binary --timing -j 4 --top-module bistort_dqe_tb --timescale 1ns/1ps \
	--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style +define+BENCH_LANES=$(LANE_TIME_LANES)

.PHONY: v2_2_lane_time v2_2_lane_time_bench

v2_2_lane_time_bench: $(LANE_TIME_BIN)

# The top's copy takes the lane count as its default, so the bench sets no parameter
$(LANE_TIME_BIN): $(V22_RTL_LIST)
	mkdir -p $(LANE_TIME_DIR)
	sed -e 's/parameter LANES = 2$$/parameter LANES = $(LANE_TIME_LANES)/' $(V22_SRC)/rtl/bistort_dqe.v > $(LANE_TIME_DIR)/bistort_dqe.v
	grep -q "parameter LANES = $(LANE_TIME_LANES)$$" $(LANE_TIME_DIR)/bistort_dqe.v
	verilator $(LANE_TIME_FLAGS) -Mdir $(LANE_TIME_DIR)/obj $(filter-out %/bistort_dqe.v,$(shell cat $(V22_RTL_LIST))) \
	  $(LANE_TIME_DIR)/bistort_dqe.v \
	  $(wildcard $(V22_SRC)/tests/models/*.v) -v $(LANE_TIME_CELLS) $(V22_SRC)/tests/tb/bistort_dqe_tb.sv \
	  > $(LANE_TIME_DIR)/build.log 2>&1 || (tail -20 $(LANE_TIME_DIR)/build.log; exit 1)

# Run every seed, then fail if any run did not end in BENCH PASS
v2_2_lane_time: $(LANE_TIME_BIN)
	mkdir -p $(LANE_TIME_DIR)/logs
	@status=0; for seed in $(LANE_TIME_SEEDS); do \
	  log=$(LANE_TIME_DIR)/logs/lane_time_seed$$seed.log; \
	  echo "lane_time at $(LANE_TIME_LANES) lanes, seed $$seed"; \
	  $(LANE_TIME_BIN) +test=lane_time +seed=$$seed +mixes=$(LANE_TIME_MIXES) +period_ns=0.833 \
	    +verilator+rand+reset+2 +verilator+seed+$$seed 2>&1 | tee $$log | \
	    grep --line-buffered -E "lane mix|lane [0-9]|worst|FIGURE|ERROR|BENCH"; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "  PASS, log $$log"; \
	  else echo "  FAIL, log $$log"; status=1; fi; \
	done; exit $$status
