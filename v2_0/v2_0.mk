# Release 2.0, the 1.2 GHz speed grade of the 1.1 function, laid out anew
# The source is the 1.1 copy of the RTL (the 1.0 RTL with the 1.1 patch) with the
# 2.0 patch on top, in the build folder. The stages are 2.0's own scripts in
# v2_0/flow, run with the 2.0 build folder; rtl/, constraints/ and flow/ stay as
# released.
V2_DIR := $(BUILD)/v2_0
V2_SRC := $(V2_DIR)/src
V2_RTL_LIST := $(V2_SRC)/rtl/files.f
V2_PATCH := v2_0/rtl.patch
V2_FLOW := v2_0/flow
V2_SETTINGS := $(V2_FLOW)/settings.tcl flow/libraries.tcl flow/rc.tcl
V2_COMMON := $(V2_SETTINGS) $(V2_FLOW)/common.tcl v2_0/constraints/bistort_dqe_func.sdc
V2_LATE := $(V2_COMMON) v2_0/constraints/bistort_dqe_flow.sdc $(LAYOUT_HOOKS)
V2_CONFIG := signoff/$(TOP)_2_0.toml
V2_LAYOUT := FLOW_BUILD=$(V2_DIR) $(LAYOUT)

V2_SYNTH_DIR := $(V2_DIR)/synth
V2_FLOORPLAN_DIR := $(V2_DIR)/floorplan
V2_PLACE_DIR := $(V2_DIR)/place
V2_SCAN_DIR := $(V2_DIR)/scan
V2_CTS_DIR := $(V2_DIR)/cts
V2_ROUTE_DIR := $(V2_DIR)/route
V2_FINAL_DIR := $(V2_DIR)/final
V2_VIEWS_DIR := $(V2_DIR)/views

V2_NETLIST := $(V2_SYNTH_DIR)/$(TOP).v
V2_FLOORPLAN_DB := $(V2_FLOORPLAN_DIR)/1_floorplan.odb
V2_SCAN_DB := $(V2_FLOORPLAN_DIR)/2_scan.odb
V2_GRID_DB := $(V2_FLOORPLAN_DIR)/3_grid.odb
V2_PLACE_DB := $(V2_PLACE_DIR)/4_place.odb
V2_PLACE_DEF := $(V2_PLACE_DIR)/4_place.def
V2_STITCH_DB := $(V2_SCAN_DIR)/5_stitch.odb
V2_STITCH_DEF := $(V2_SCAN_DIR)/5_stitch.def
V2_CTS_DB := $(V2_CTS_DIR)/6_cts.odb
V2_GLOBAL_DB := $(V2_ROUTE_DIR)/7_global.odb
V2_ROUTE_DB := $(V2_ROUTE_DIR)/8_route.odb
V2_ROUTE_DEF := $(V2_ROUTE_DIR)/8_route.def
V2_FINAL_DB := $(V2_FINAL_DIR)/9_final.odb
V2_FINAL_DEF := $(V2_FINAL_DIR)/9_final.def
V2_FINAL_GDS := $(V2_FINAL_DIR)/$(TOP).gds
V2_TEXT := --text "$(LAYOUT)" --text "$(LAYOUT_VERSION)"

.PHONY: v2_source v2_synth v2_floorplan v2_place v2_scan v2_cts v2_groute v2_route v2_finish v2_views

v2_source: $(V2_RTL_LIST)
v2_synth: $(V2_NETLIST)
v2_floorplan: $(V2_GRID_DB)
v2_place: $(V2_PLACE_DB)
v2_scan: $(V2_STITCH_DB)
v2_cts: $(V2_CTS_DB)
v2_groute: $(V2_GLOBAL_DB)
v2_route: $(V2_ROUTE_DB)
v2_finish: $(V2_FINAL_GDS)

# 1.1 copy with the 2.0 patch
$(V2_DIR)/source.stamp: $(ECO_RTL_LIST) FORCE
	@$(STAMP) $@ --list $(ECO_RTL_LIST) $(wildcard $(V2_PATCH))

$(V2_RTL_LIST): $(V2_DIR)/source.stamp
	rm -rf $(V2_SRC)
	mkdir -p $(V2_SRC)
	cp -r $(ECO_SRC)/rtl $(V2_SRC)/rtl
	$(if $(wildcard $(V2_PATCH)),patch -d $(V2_SRC) -p1 --quiet --no-backup-if-mismatch < $(V2_PATCH))
	sed -e 's|^$(ECO_SRC)/rtl/|$(V2_SRC)/rtl/|' $(ECO_RTL_LIST) > $@

# Synthesis at 833 ps
$(V2_SYNTH_DIR)/inputs.stamp: $(V2_RTL_LIST) FORCE
	@$(STAMP) $@ --text "$(SYNTHESIS)" --text "$(SYNTHESIS_VERSION)" --list $(V2_RTL_LIST) \
	  tools/synth.tcl $(V2_SETTINGS) v2_0/constraints/bistort_dqe_func.sdc

$(V2_NETLIST): $(V2_SYNTH_DIR)/inputs.stamp
	$(SYNTHESIS) $(V2_RTL_LIST) $(V2_SYNTH_DIR) $(V2_FLOW)/settings.tcl > $(V2_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(V2_SYNTH_DIR)/synth.log; exit 1)
	@grep -h . $(V2_SYNTH_DIR)/flavors.txt

# Floorplan, scan swap and power grid
$(V2_FLOORPLAN_DIR)/floorplan.stamp: $(V2_NETLIST) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V2_FLOW)/floorplan.tcl $(V2_COMMON) $(V2_NETLIST)

$(V2_FLOORPLAN_DB): $(V2_FLOORPLAN_DIR)/floorplan.stamp
	$(V2_LAYOUT) $(V2_FLOW)/floorplan.tcl > $(V2_FLOORPLAN_DIR)/1_floorplan.log 2>&1 || (tail -20 $(V2_FLOORPLAN_DIR)/1_floorplan.log; exit 1)

$(V2_FLOORPLAN_DIR)/scan.stamp: $(V2_FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V2_FLOW)/scan_swap.tcl $(V2_COMMON) $(V2_FLOORPLAN_DB)

$(V2_SCAN_DB): $(V2_FLOORPLAN_DIR)/scan.stamp
	$(V2_LAYOUT) $(V2_FLOW)/scan_swap.tcl > $(V2_FLOORPLAN_DIR)/2_scan.log 2>&1 || (tail -20 $(V2_FLOORPLAN_DIR)/2_scan.log; exit 1)
	@grep -h "^swapped" $(V2_FLOORPLAN_DIR)/2_scan.log

$(V2_FLOORPLAN_DIR)/grid.stamp: $(V2_SCAN_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V2_FLOW)/pdn.tcl $(V2_COMMON) $(V2_SCAN_DB)

$(V2_GRID_DB): $(V2_FLOORPLAN_DIR)/grid.stamp
	$(V2_LAYOUT) $(V2_FLOW)/pdn.tcl > $(V2_FLOORPLAN_DIR)/3_grid.log 2>&1 || (tail -20 $(V2_FLOORPLAN_DIR)/3_grid.log; exit 1)

# Placement regions' members, from the synthesized netlist
$(V2_PLACE_DIR)/regions.tcl: $(V2_NETLIST) scripts/unit_regions.py scripts/netlist_cells.py
	mkdir -p $(V2_PLACE_DIR)
	python3 scripts/unit_regions.py $(V2_NETLIST) $@ $(KIT_LEFS) > $(V2_PLACE_DIR)/regions.log || (cat $(V2_PLACE_DIR)/regions.log; exit 1)
	@cat $(V2_PLACE_DIR)/regions.log

# Placement, in the regions, with the spare cells
$(V2_PLACE_DIR)/inputs.stamp: $(V2_GRID_DB) $(V2_PLACE_DIR)/regions.tcl FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V2_FLOW)/place.tcl $(V2_COMMON) $(V2_GRID_DB) $(V2_PLACE_DIR)/regions.tcl

$(V2_PLACE_DB): $(V2_PLACE_DIR)/inputs.stamp
	$(V2_LAYOUT) $(V2_FLOW)/place.tcl > $(V2_PLACE_DIR)/4_place.log 2>&1 || (tail -20 $(V2_PLACE_DIR)/4_place.log; exit 1)
	@cat $(V2_PLACE_DIR)/summary.txt

# Scan chains, spare flops included
$(V2_SCAN_DIR)/inputs.stamp: $(V2_PLACE_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V2_FLOW)/scan_stitch.tcl $(V2_COMMON) $(LAYOUT_HOOKS) $(V2_PLACE_DB)

$(V2_STITCH_DB): $(V2_SCAN_DIR)/inputs.stamp
	$(V2_LAYOUT) $(V2_FLOW)/scan_stitch.tcl > $(V2_SCAN_DIR)/5_stitch.log 2>&1 || (tail -20 $(V2_SCAN_DIR)/5_stitch.log; exit 1)
	@grep -h "^stitched" $(V2_SCAN_DIR)/5_stitch.log

# Clock tree and repair
$(V2_CTS_DIR)/inputs.stamp: $(V2_STITCH_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V2_FLOW)/cts.tcl $(V2_LATE) $(V2_STITCH_DB)

$(V2_CTS_DB): $(V2_CTS_DIR)/inputs.stamp
	$(V2_LAYOUT) $(V2_FLOW)/cts.tcl > $(V2_CTS_DIR)/6_cts.log 2>&1 || (tail -20 $(V2_CTS_DIR)/6_cts.log; exit 1)
	@cat $(V2_CTS_DIR)/summary.txt

# Global route, judged before the detailed route starts
$(V2_ROUTE_DIR)/global.stamp: $(V2_CTS_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V2_FLOW)/global_route.tcl $(V2_LATE) $(V2_CTS_DB)

$(V2_GLOBAL_DB): $(V2_ROUTE_DIR)/global.stamp
	$(V2_LAYOUT) $(V2_FLOW)/global_route.tcl > $(V2_ROUTE_DIR)/7_global.log 2>&1 || (tail -20 $(V2_ROUTE_DIR)/7_global.log; exit 1)
	@cat $(V2_ROUTE_DIR)/global/summary.txt

# Detailed route
$(V2_ROUTE_DIR)/detail.stamp: $(V2_GLOBAL_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V2_FLOW)/detail_route.tcl $(V2_LATE) $(V2_GLOBAL_DB)

$(V2_ROUTE_DB): $(V2_ROUTE_DIR)/detail.stamp
	python3 scripts/check_global_route.py $(V2_ROUTE_DIR)/global --setup-floor -18 --hold-floor -10 --settings $(V2_FLOW)/settings.tcl
	$(V2_LAYOUT) $(V2_FLOW)/detail_route.tcl > $(V2_ROUTE_DIR)/8_route.log 2>&1 || (tail -20 $(V2_ROUTE_DIR)/8_route.log; exit 1)
	@cat $(V2_ROUTE_DIR)/detail/summary.txt

# Fill, final DEF and netlist, and the GDS
$(V2_FINAL_DIR)/inputs.stamp: $(V2_ROUTE_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V2_FLOW)/finish.tcl $(V2_LATE) $(V2_ROUTE_DB)

$(V2_FINAL_DB): $(V2_FINAL_DIR)/inputs.stamp
	$(V2_LAYOUT) $(V2_FLOW)/finish.tcl > $(V2_FINAL_DIR)/9_final.log 2>&1 || (tail -20 $(V2_FINAL_DIR)/9_final.log; exit 1)
	@cat $(V2_FINAL_DIR)/summary.txt

$(V2_FINAL_GDS): $(V2_FINAL_DB) flow/gds.py
	klayout -zz -rd def_file=$(V2_FINAL_DEF) -rd gds_file=$@ -r flow/gds.py > $(V2_FINAL_DIR)/gds.log 2>&1 || (tail -20 $(V2_FINAL_DIR)/gds.log; exit 1)
	@tail -1 $(V2_FINAL_DIR)/gds.log
