# Tool commands for the design checks

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CHECK_BUILD ?= $(CHECK_ROOT)/build/checks
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101

# Four-state reset simulation
XPROP_BUILD := $(CHECK_BUILD)/xprop
XPROP_NETLIST ?= $(CHECK_ROOT)/build/synth/bistort_dqe.v
XPROP_NETLIST_ARGS ?=
XPROP_RTL_LIST ?= $(CHECK_ROOT)/rtl/files.f
XPROP_TB ?= tests/xprop/xprop_tb.sv
XPROP_OPTIONS = --top xprop_tb --timescale 1ns/1ps --seed 1 --threads 1

.PHONY: xprop xprop-netlist eqcheck

# The bench prints its own PASS before the simulator counts the failed assertions,
# so the verdict comes from the simulator's exit status.
XPROP_VERDICT = status=$$(cat $(1)/status 2>/dev/null); \
	if [ "$$status" = 0 ]; then echo "XPROP PASS: the simulator exited 0"; \
	else echo "XPROP FAIL: the simulator exited $${status:-without a status}"; fi; \
	exit $${status:-1}

xprop:
	mkdir -p $(XPROP_BUILD)/rtl
	rm -f $(XPROP_BUILD)/rtl/status
	cd $(CHECK_ROOT) && { poppy sim $(XPROP_OPTIONS) --cache $(XPROP_BUILD)/rtl/cache \
	  -v $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(wildcard $(CHECK_ROOT)/tests/models/*.v) \
	  $(shell cat $(XPROP_RTL_LIST)) $(XPROP_TB); \
	  echo $$? > $(XPROP_BUILD)/rtl/status; } 2>&1 | tee $(XPROP_BUILD)/rtl/xprop.log
	@$(call XPROP_VERDICT,$(XPROP_BUILD)/rtl)

# The kit models only its RVT cells. The LVT and SLVT cells share their function,
# so run-time copies are renamed to the netlist's suffixes. The clock gate comes
# with them, which is why the RTL's clock-gate model is left out here.
xprop-netlist:
	mkdir -p $(XPROP_BUILD)/netlist/cells
	for group in $(KIT_CELL_GROUPS); do \
	  for suffix in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $(KIT_CELL_DIR)/asap7sc7p5t_$$group.v \
	      > $(XPROP_BUILD)/netlist/cells/$${group}_$$suffix.v; \
	  done; \
	done
	sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" $(KIT_CELL_DIR)/empty.v > $(XPROP_BUILD)/netlist/cells/physical_L.v
	rm -f $(XPROP_BUILD)/netlist/status
	cd $(CHECK_ROOT) && { poppy sim $(XPROP_OPTIONS) -nospecify --cache $(XPROP_BUILD)/netlist/cache \
	  $(foreach group,$(KIT_CELL_GROUPS),$(foreach suffix,L SL,-v $(XPROP_BUILD)/netlist/cells/$(group)_$(suffix).v)) \
	  -v $(XPROP_BUILD)/netlist/cells/physical_L.v -v tests/models/fakeram_256x64.v -v tests/models/fakeram_256x128.v \
	  $(XPROP_NETLIST) $(XPROP_TB) $(XPROP_NETLIST_ARGS); \
	  echo $$? > $(XPROP_BUILD)/netlist/status; } 2>&1 | tee $(XPROP_BUILD)/netlist/xprop.log
	@$(call XPROP_VERDICT,$(XPROP_BUILD)/netlist)

# Equivalence of a netlist with the RTL
# The routed netlist with stitched scan chains goes in through EQ_NETLIST, with
# the synthesis stages still as hints.
EQ_NETLIST ?= $(CHECK_ROOT)/build/synth/bistort_dqe.v
EQ_STAGES ?= $(CHECK_ROOT)/build/synth/stages
EQ_RTL_LIST ?= $(CHECK_ROOT)/rtl/files.f
EQ_WORK ?= $(CHECK_BUILD)/eqcheck

eqcheck:
	$(CHECK_ROOT)/tools/eqcheck.sh $(EQ_NETLIST) $(EQ_STAGES) $(EQ_WORK) $(EQ_RTL_LIST)

# Scan shift of the routed netlist through every chain
# Cell copies are renamed as for xprop-netlist, and the tap cells get an empty
# model the same way.
SCAN_BUILD ?= $(CHECK_BUILD)/scan
SCAN_NETLIST ?= $(CHECK_ROOT)/build/final/bistort_dqe.v
SCAN_REPORT ?= $(CHECK_ROOT)/build/scan/chains.rpt
SCAN_THREADS ?= 4
SCAN_OPTIONS = --top scan_shift_tb --timescale 1ns/1ps --seed 1 --threads $(SCAN_THREADS)

.PHONY: scan-shift

scan-shift:
	mkdir -p $(SCAN_BUILD)/cells
	for group in $(KIT_CELL_GROUPS); do \
	  for suffix in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $(KIT_CELL_DIR)/asap7sc7p5t_$$group.v \
	      > $(SCAN_BUILD)/cells/$${group}_$$suffix.v; \
	  done; \
	done
	sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" $(KIT_CELL_DIR)/empty.v > $(SCAN_BUILD)/cells/physical_L.v
	cd $(CHECK_ROOT) && python3 tests/scan/scan_chains.py $(SCAN_REPORT) $(SCAN_NETLIST) $(SCAN_BUILD)/lengths.f
	cd $(CHECK_ROOT) && { poppy sim $(SCAN_OPTIONS) -nospecify --cache $(SCAN_BUILD)/cache \
	  $(foreach group,$(KIT_CELL_GROUPS),$(foreach suffix,L SL,-v $(SCAN_BUILD)/cells/$(group)_$(suffix).v)) \
	  -v $(SCAN_BUILD)/cells/physical_L.v -v tests/models/fakeram_256x64.v -v tests/models/fakeram_256x128.v \
	  -f $(SCAN_BUILD)/lengths.f $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv; \
	  echo $$? > $(SCAN_BUILD)/status; } 2>&1 | tee $(SCAN_BUILD)/scan_shift.log
	grep -q "^SCAN PASS" $(SCAN_BUILD)/scan_shift.log && exit $$(cat $(SCAN_BUILD)/status)

# Tool-neutral name of the equivalence check
.PHONY: equivalence
equivalence: eqcheck
