# Bistort-DQE build

include tools/tools.mk

BUILD ?= build
RTL_LIST ?= rtl/files.f
TOP := bistort_dqe
export FLOW_BUILD := $(BUILD)

STAMP := python3 scripts/stamp.py
SETTINGS := flow/settings.tcl flow/libraries.tcl flow/rc.tcl
LAYOUT_COMMON := $(SETTINGS) flow/common.tcl constraints/bistort_dqe_func.sdc

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/1_floorplan.odb
SCAN_DB := $(FLOORPLAN_DIR)/2_scan.odb
GRID_DB := $(FLOORPLAN_DIR)/3_grid.odb
PLACE_DB := $(PLACE_DIR)/4_place.odb
PLACE_DEF := $(PLACE_DIR)/4_place.def
PICTURE_DEF ?= $(PLACE_DEF)
PICTURE_PNG ?= doc/layout.png

.PHONY: all synth floorplan place picture check_floorplan test_check_floorplan clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(NETLIST)
floorplan: $(GRID_DB)
place: $(PLACE_DB)

# Synthesis
$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ --text "$(SYNTHESIS)" --text "$(SYNTHESIS_VERSION)" --list $(RTL_LIST) \
	  tools/synth.tcl $(SETTINGS) constraints/bistort_dqe_func.sdc

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(SYNTHESIS) $(RTL_LIST) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h . $(SYNTH_DIR)/flavors.txt

# Floorplan, scan swap and power grid
$(FLOORPLAN_DIR)/floorplan.stamp: $(NETLIST) FORCE
	@$(STAMP) $@ --text "$(LAYOUT)" --text "$(LAYOUT_VERSION)" flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST)

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/1_floorplan.log 2>&1 || (tail -20 $(FLOORPLAN_DIR)/1_floorplan.log; exit 1)

$(FLOORPLAN_DIR)/scan.stamp: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ --text "$(LAYOUT)" --text "$(LAYOUT_VERSION)" flow/scan_swap.tcl $(LAYOUT_COMMON) $(FLOORPLAN_DB)

$(SCAN_DB): $(FLOORPLAN_DIR)/scan.stamp
	$(LAYOUT) flow/scan_swap.tcl > $(FLOORPLAN_DIR)/2_scan.log 2>&1 || (tail -20 $(FLOORPLAN_DIR)/2_scan.log; exit 1)
	@grep -h "^swapped" $(FLOORPLAN_DIR)/2_scan.log

$(FLOORPLAN_DIR)/grid.stamp: $(SCAN_DB) FORCE
	@$(STAMP) $@ --text "$(LAYOUT)" --text "$(LAYOUT_VERSION)" flow/pdn.tcl $(LAYOUT_COMMON) $(SCAN_DB)

$(GRID_DB): $(FLOORPLAN_DIR)/grid.stamp
	$(LAYOUT) flow/pdn.tcl > $(FLOORPLAN_DIR)/3_grid.log 2>&1 || (tail -20 $(FLOORPLAN_DIR)/3_grid.log; exit 1)

# Placement
$(PLACE_DIR)/inputs.stamp: $(GRID_DB) FORCE
	@$(STAMP) $@ --text "$(LAYOUT)" --text "$(LAYOUT_VERSION)" flow/place.tcl $(LAYOUT_COMMON) $(GRID_DB)

$(PLACE_DB): $(PLACE_DIR)/inputs.stamp
	$(LAYOUT) flow/place.tcl > $(PLACE_DIR)/4_place.log 2>&1 || (tail -20 $(PLACE_DIR)/4_place.log; exit 1)
	@cat $(PLACE_DIR)/summary.txt

# Picture
picture: $(PLACE_DB)
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)
	@echo "wrote $(PICTURE_PNG)"

# Floorplan checks
check_floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py $(PLACE_DEF) flow/settings.tcl

test_check_floorplan: $(PLACE_DB)
	python3 tests/test_check_floorplan.py $(PLACE_DEF) flow/settings.tcl $(BUILD)/check_floorplan

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(BUILD)/check_floorplan $(BUILD)/picture.log
