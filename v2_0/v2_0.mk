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

# Views of the block, each timing view in a run of its own
V2_VIEWS := $(V2_VIEWS_DIR)/$(TOP).lef $(V2_VIEWS_DIR)/$(TOP)_SS.lib $(V2_VIEWS_DIR)/$(TOP)_FF.lib $(V2_VIEWS_DIR)/$(TOP)_shift.sdc
v2_views: $(V2_VIEWS)

$(V2_VIEWS_DIR)/$(TOP).lef: $(V2_FINAL_DB) $(V2_FLOW)/views.tcl v2_0/constraints/bistort_dqe_func.sdc scripts/trim_abstract.py
	mkdir -p $(V2_VIEWS_DIR)
	VIEW_CORNER=SS VIEW_PARTS=abstract $(V2_LAYOUT) $(V2_FLOW)/views.tcl > $(V2_VIEWS_DIR)/views_abstract.log 2>&1 || (tail -20 $(V2_VIEWS_DIR)/views_abstract.log; exit 1)
	python3 scripts/trim_abstract.py $@ $(V2_FINAL_DEF)

$(V2_VIEWS_DIR)/$(TOP)_shift.sdc: $(V2_FINAL_DB) $(V2_FLOW)/views.tcl v2_0/constraints/bistort_dqe_shift.sdc
	mkdir -p $(V2_VIEWS_DIR)
	VIEW_CORNER=SS VIEW_PARTS=shift $(V2_LAYOUT) $(V2_FLOW)/views.tcl > $(V2_VIEWS_DIR)/views_shift.log 2>&1 || (tail -20 $(V2_VIEWS_DIR)/views_shift.log; exit 1)

$(V2_VIEWS_DIR)/$(TOP)_%.lib: $(V2_VIEWS_DIR)/$(TOP).lef $(V2_FLOW)/views.tcl
	mkdir -p $(V2_VIEWS_DIR)
	VIEW_CORNER=$* VIEW_PARTS=timing $(V2_LAYOUT) $(V2_FLOW)/views.tcl > $(V2_VIEWS_DIR)/views_$*.log 2>&1 || (tail -20 $(V2_VIEWS_DIR)/views_$*.log; exit 1)

# Commit the 2.0 abstract and timing views under names of their own
.PHONY: v2_release_views
v2_release_views: $(V2_VIEWS)
	mkdir -p views
	cp $(V2_VIEWS_DIR)/$(TOP).lef views/$(TOP)_2_0.lef
	cp $(V2_VIEWS_DIR)/$(TOP)_SS.lib views/$(TOP)_2_0_SS.lib
	cp $(V2_VIEWS_DIR)/$(TOP)_FF.lib views/$(TOP)_2_0_FF.lib

# Reports and checks of the 2.0 layout
V2_REPORTS_DIR := $(V2_DIR)/reports
V2_CHECKS := CHECK_BUILD=$(abspath $(V2_DIR))/checks
V2_REPORT_LAYOUT := FLOW_DIR=$(V2_FLOW) FLOW_BUILD=$(V2_DIR) $(REPORT_LAYOUT)
V2_ROUTE_CHECK := python3 scripts/check_route.py --pending signoff/pending --name $(TOP)_2_0 --log $(V2_ROUTE_DIR)/8_route.log

.PHONY: v2_clock_tree v2_loop_slack v2_shift_holds v2_check_vt_mix v2_vt_mix_report v2_utilization v2_scan_shift \
	v2_equivalence v2_xprop v2_checks v2_picture v2_route_check

v2_route_check: $(V2_ROUTE_DB)
	$(V2_ROUTE_CHECK) $(V2_ROUTE_DIR)/detail

v2_clock_tree: $(V2_ROUTE_DB)
	status=0; for corner in SS FF; do \
	  FLOW_DIR=$(V2_FLOW) FLOW_BUILD=$(V2_DIR) CLOCK_CORNER=$$corner $(REPORT_LAYOUT) scripts/report_clock_tree.tcl \
	    > $(V2_ROUTE_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -h "^\(PASS\|FAIL\|clock\|lane\|loop pairs\)" $(V2_ROUTE_DIR)/clock_tree_$$corner.log; \
	done; exit $$status

v2_loop_slack: $(V2_ROUTE_DB)
	mkdir -p $(V2_REPORTS_DIR)
	rm -f $(V2_REPORTS_DIR)/loop_slack.txt $(foreach corner,$(LOOP_CORNERS),$(V2_REPORTS_DIR)/loop_slack_$(corner).part)
	status=0; for corner in $(LOOP_CORNERS); do \
	  LOOP_CORNER=$$corner LOOP_SLACK_FLOOR=$(LOOP_SLACK_FLOOR) $(V2_REPORT_LAYOUT) scripts/report_loop_slack.tcl \
	    > $(V2_REPORTS_DIR)/loop_slack_$$corner.log 2>&1 || status=1; \
	  grep -h "^\(PASS\|FAIL\|found\|read [0-9]\)" $(V2_REPORTS_DIR)/loop_slack_$$corner.log; \
	done; \
	python3 scripts/loop_slack_summary.py $(V2_REPORTS_DIR)/loop_slack.txt --floor $(LOOP_SLACK_FLOOR) \
	  --layout "$(V2_ROUTE_DB) with $(V2_ROUTE_DIR)/detail/8_route.spef" \
	  $(foreach corner,$(LOOP_CORNERS),$(V2_REPORTS_DIR)/loop_slack_$(corner).part) || status=1; \
	exit $$status

v2_shift_holds: $(V2_ROUTE_DB)
	FLOW_DIR=$(V2_FLOW) FLOW_BUILD=$(V2_DIR) $(LAYOUT) scripts/check_shift_holds.tcl > $(V2_ROUTE_DIR)/shift_holds.log 2>&1; status=$$?; \
	  grep -h "^\(PASS\|FAIL\|found\|scan flops\|lockup\|shift hold\)" $(V2_ROUTE_DIR)/shift_holds.log; exit $$status

v2_check_vt_mix: $(V2_FINAL_GDS)
	python3 scripts/check_vt_mix.py $(V2_FINAL_DIR)/$(TOP).v $(KIT_LEFS)

v2_vt_mix_report: $(V2_FINAL_DB)
	mkdir -p $(V2_REPORTS_DIR)
	python3 scripts/check_vt_mix.py $(V2_FINAL_DIR)/$(TOP).v $(KIT_LEFS) --report $(V2_REPORTS_DIR)/vt_mix.txt

v2_utilization: $(V2_FINAL_GDS)
	python3 scripts/report_utilization.py $(V2_FLOW)/settings.tcl start=$(V2_FLOORPLAN_DIR)/3_grid.def \
	  placed=$(V2_PLACE_DEF) routed=$(V2_FINAL_DEF)

v2_scan_shift: $(V2_FINAL_GDS)
	$(MAKE) $(V2_CHECKS) scan-shift SCAN_NETLIST=$(abspath $(V2_FINAL_DIR)/$(TOP).v) \
	  SCAN_REPORT=$(abspath $(V2_SCAN_DIR)/chains.rpt)

v2_equivalence: $(V2_FINAL_GDS)
	$(MAKE) $(V2_CHECKS) equivalence EQ_NETLIST=$(abspath $(V2_FINAL_DIR)/$(TOP).v) \
	  EQ_STAGES=$(abspath $(V2_SYNTH_DIR)/stages) EQ_RTL_LIST=$(abspath $(V2_RTL_LIST)) EQ_WORK=$(abspath $(V2_DIR))/checks/eqcheck

v2_xprop: $(V2_FINAL_GDS) eco_source
	$(MAKE) $(V2_CHECKS) xprop XPROP_RTL_LIST=$(abspath $(V2_RTL_LIST)) XPROP_TB=$(ECO_SRC)/tests/xprop/xprop_tb.sv
	$(MAKE) $(V2_CHECKS) xprop-netlist XPROP_NETLIST=$(abspath $(V2_FINAL_DIR)/$(TOP).v) XPROP_NETLIST_ARGS=+stitched \
	  XPROP_TB=$(ECO_SRC)/tests/xprop/xprop_tb.sv

V2_PICTURE_PNG ?= doc/layout_2_0.png
v2_picture: $(V2_FINAL_GDS)
	python3 scripts/layout_picture.py units $(V2_FINAL_DEF) $(V2_PICTURE_PNG) --rtl $(V2_SRC)/rtl

# Floorplan and chain check with the 2.0 rules, on the stitched and the routed DEF
V2_FLOORPLAN_FLAGS := $(V2_FLOW)/settings.tcl --pins-from $(ECO_FINAL_DEF) --regions --spares

.PHONY: v2_check_floorplan v2_test_check_floorplan v2_spare_cells v2_clamp
v2_check_floorplan: $(V2_STITCH_DB) $(V2_ROUTE_DB) $(ECO_FINAL_DEF)
	python3 scripts/check_floorplan.py $(V2_STITCH_DEF) $(V2_FLOORPLAN_FLAGS)
	python3 scripts/check_floorplan.py $(V2_ROUTE_DEF) $(V2_FLOORPLAN_FLAGS)

v2_test_check_floorplan: $(V2_STITCH_DB) $(ECO_FINAL_DEF)
	python3 tests/test_check_floorplan_2_0.py $(V2_STITCH_DEF) $(V2_FLOW)/settings.tcl $(ECO_FINAL_DEF) $(V2_DIR)/check_floorplan

# Spare-cell table of the integration notes
v2_spare_cells: $(V2_FINAL_DB)
	python3 scripts/spare_cells.py $(V2_FINAL_DEF) doc/spare_cells_2_0.rst

# Clamp constant of the 2.0 source
v2_clamp: $(V2_RTL_LIST)
	python3 tests/test_clamp_constant.py --rtl $(V2_SRC)/rtl

# Own checks of the 2.0 layout
v2_checks: $(V2_FINAL_GDS) $(V2_VIEWS)
	$(MAKE) v2_route_check v2_check_floorplan v2_utilization v2_clock_tree v2_loop_slack v2_check_vt_mix v2_shift_holds
	$(MAKE) v2_xprop v2_scan_shift v2_equivalence v2_clamp v2_link_check

# Lane-link checker with the locked bench on the 2.0 RTL
V2_LINK_DIR := $(V2_DIR)/link_check
V2_LINK_BENCH := $(CURDIR)/$(ECO_SRC)/tests/tb/bistort_dqe_tb.sv $(CURDIR)/tests/v2_0/lane_link_check.sv
V2_LINK_RUNS := test=backpressure test=workload

.PHONY: v2_link_check
v2_link_check: $(V2_RTL_LIST) $(ECO_RTL_LIST)
	mkdir -p $(V2_LINK_DIR)
	$(MAKE) -f tests/tb/Makefile build BUILD=$(abspath $(V2_LINK_DIR)) \
	  RTL="$(addprefix $(CURDIR)/,$(shell cat $(V2_RTL_LIST)))" \
	  MODELS="$(wildcard $(CURDIR)/$(ECO_SRC)/tests/models/*.v)" BENCH="$(V2_LINK_BENCH)" \
	  > $(V2_LINK_DIR)/build.log 2>&1 || (tail -20 $(V2_LINK_DIR)/build.log; exit 1)
	for run in $(V2_LINK_RUNS); do \
	  python3 tests/tb/run_bench.py --binary $(V2_LINK_DIR)/obj/Vbistort_dqe_tb --period-ns 0.833 \
	    --logs $(V2_LINK_DIR)/logs --only $$run || exit 1; \
	done

# Hand-off reports of 2.0, copied into the integration notes
.PHONY: v2_handoff_reports
v2_handoff_reports: v2_vt_mix_report v2_loop_slack
	mkdir -p doc/reports
	cp $(V2_REPORTS_DIR)/vt_mix.txt doc/reports/vt_mix_2_0.txt
	cp $(V2_REPORTS_DIR)/loop_slack.txt doc/reports/loop_slack_2_0.txt
