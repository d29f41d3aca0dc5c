# Release 2.2, the 2.1 function with the register-port and lane-time mends, laid out anew
# The source is the 2.1 copy of the RTL and bench with the 2.2 patches on top, in the
# build folder. The stages are 2.0's scripts in v2_0/flow, run with the 2.2 build
# folder, on the 2.0 floorplan, pins and constraints.
V22_DIR := $(BUILD)/v2_2
V22_SRC := $(V22_DIR)/src
V22_RTL_LIST := $(V22_SRC)/rtl/files.f
V22_CONFIG := signoff/$(TOP)_2_2.toml
V22_SETTINGS := v2_2/flow/settings.tcl
V22_LAYOUT := FLOW_OVERRIDES=$(V22_SETTINGS) FLOW_BUILD=$(V22_DIR) $(LAYOUT)

V22_SYNTH_DIR := $(V22_DIR)/synth
V22_FLOORPLAN_DIR := $(V22_DIR)/floorplan
V22_PLACE_DIR := $(V22_DIR)/place
V22_SCAN_DIR := $(V22_DIR)/scan
V22_CTS_DIR := $(V22_DIR)/cts
V22_ROUTE_DIR := $(V22_DIR)/route
V22_FINAL_DIR := $(V22_DIR)/final
V22_VIEWS_DIR := $(V22_DIR)/views

V22_NETLIST := $(V22_SYNTH_DIR)/$(TOP).v
V22_FLOORPLAN_DB := $(V22_FLOORPLAN_DIR)/1_floorplan.odb
V22_SCAN_DB := $(V22_FLOORPLAN_DIR)/2_scan.odb
V22_GRID_DB := $(V22_FLOORPLAN_DIR)/3_grid.odb
V22_PLACE_DB := $(V22_PLACE_DIR)/4_place.odb
V22_PLACE_DEF := $(V22_PLACE_DIR)/4_place.def
V22_STITCH_DB := $(V22_SCAN_DIR)/5_stitch.odb
V22_STITCH_DEF := $(V22_SCAN_DIR)/5_stitch.def
V22_CTS_DB := $(V22_CTS_DIR)/6_cts.odb
V22_GLOBAL_DB := $(V22_ROUTE_DIR)/7_global.odb
V22_ROUTE_DB := $(V22_ROUTE_DIR)/8_route.odb
V22_ROUTE_DEF := $(V22_ROUTE_DIR)/8_route.def
V22_FINAL_DB := $(V22_FINAL_DIR)/9_final.odb
V22_FINAL_DEF := $(V22_FINAL_DIR)/9_final.def
V22_FINAL_GDS := $(V22_FINAL_DIR)/$(TOP).gds

.PHONY: v2_2_source v2_2_synth v2_2_floorplan v2_2_place v2_2_scan v2_2_cts v2_2_groute v2_2_route v2_2_finish v2_2_views

v2_2_source: $(V22_RTL_LIST)
v2_2_synth: $(V22_NETLIST)
v2_2_floorplan: $(V22_GRID_DB)
v2_2_place: $(V22_PLACE_DB)
v2_2_scan: $(V22_STITCH_DB)
v2_2_cts: $(V22_CTS_DB)
v2_2_groute: $(V22_GLOBAL_DB)
v2_2_route: $(V22_ROUTE_DB)
v2_2_finish: $(V22_FINAL_GDS)

# 2.1 copy with the 2.2 patches
$(V22_DIR)/source.stamp: $(V21_RTL_LIST) FORCE
	@$(STAMP) $@ --list $(V21_RTL_LIST) $(V21_SRC)/tests/tb/bistort_dqe_tb.sv $(V21_SRC)/tests/xprop/xprop_tb.sv \
	  v2_2/rtl.patch v2_2/xprop.patch $(wildcard v2_2/tb.patch)

$(V22_RTL_LIST): $(V22_DIR)/source.stamp
	rm -rf $(V22_SRC)
	mkdir -p $(V22_SRC)
	cp -r $(V21_SRC)/rtl $(V21_SRC)/tests $(V22_SRC)/
	patch -d $(V22_SRC) -p1 --quiet --no-backup-if-mismatch < v2_2/rtl.patch
	patch -d $(V22_SRC) -p1 --quiet --no-backup-if-mismatch < v2_2/xprop.patch
	$(if $(wildcard v2_2/tb.patch),patch -d $(V22_SRC) -p1 --quiet --no-backup-if-mismatch < v2_2/tb.patch)
	sed -e 's|^$(V21_SRC)/rtl/|$(V22_SRC)/rtl/|' $(V21_RTL_LIST) > $@

# Synthesis at 833 ps
$(V22_SYNTH_DIR)/inputs.stamp: $(V22_RTL_LIST) FORCE
	@$(STAMP) $@ --text "$(SYNTHESIS)" --text "$(SYNTHESIS_VERSION)" --list $(V22_RTL_LIST) \
	  tools/synth.tcl $(V2_SETTINGS) v2_0/constraints/bistort_dqe_func.sdc

$(V22_NETLIST): $(V22_SYNTH_DIR)/inputs.stamp
	$(SYNTHESIS) $(V22_RTL_LIST) $(V22_SYNTH_DIR) $(V2_FLOW)/settings.tcl > $(V22_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(V22_SYNTH_DIR)/synth.log; exit 1)
	@grep -h . $(V22_SYNTH_DIR)/flavors.txt

# Floorplan, scan swap and power grid
$(V22_FLOORPLAN_DIR)/floorplan.stamp: $(V22_NETLIST) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V22_SETTINGS) $(V2_FLOW)/floorplan.tcl $(V2_COMMON) $(V22_NETLIST)

$(V22_FLOORPLAN_DB): $(V22_FLOORPLAN_DIR)/floorplan.stamp
	$(V22_LAYOUT) $(V2_FLOW)/floorplan.tcl > $(V22_FLOORPLAN_DIR)/1_floorplan.log 2>&1 || (tail -20 $(V22_FLOORPLAN_DIR)/1_floorplan.log; exit 1)

$(V22_FLOORPLAN_DIR)/scan.stamp: $(V22_FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V22_SETTINGS) $(V2_FLOW)/scan_swap.tcl $(V2_COMMON) $(V22_FLOORPLAN_DB)

$(V22_SCAN_DB): $(V22_FLOORPLAN_DIR)/scan.stamp
	$(V22_LAYOUT) $(V2_FLOW)/scan_swap.tcl > $(V22_FLOORPLAN_DIR)/2_scan.log 2>&1 || (tail -20 $(V22_FLOORPLAN_DIR)/2_scan.log; exit 1)
	@grep -h "^swapped" $(V22_FLOORPLAN_DIR)/2_scan.log

$(V22_FLOORPLAN_DIR)/grid.stamp: $(V22_SCAN_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V22_SETTINGS) $(V2_FLOW)/pdn.tcl $(V2_COMMON) $(V22_SCAN_DB)

$(V22_GRID_DB): $(V22_FLOORPLAN_DIR)/grid.stamp
	$(V22_LAYOUT) $(V2_FLOW)/pdn.tcl > $(V22_FLOORPLAN_DIR)/3_grid.log 2>&1 || (tail -20 $(V22_FLOORPLAN_DIR)/3_grid.log; exit 1)

# Placement regions' members, from the synthesized netlist
$(V22_PLACE_DIR)/regions.tcl: $(V22_NETLIST) scripts/unit_regions.py scripts/netlist_cells.py
	mkdir -p $(V22_PLACE_DIR)
	python3 scripts/unit_regions.py $(V22_NETLIST) $@ $(KIT_LEFS) > $(V22_PLACE_DIR)/regions.log || (cat $(V22_PLACE_DIR)/regions.log; exit 1)
	@cat $(V22_PLACE_DIR)/regions.log

# Placement, in the regions, with the spare cells
$(V22_PLACE_DIR)/inputs.stamp: $(V22_GRID_DB) $(V22_PLACE_DIR)/regions.tcl FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V22_SETTINGS) $(V2_FLOW)/place.tcl $(V2_COMMON) $(V22_GRID_DB) $(V22_PLACE_DIR)/regions.tcl

$(V22_PLACE_DB): $(V22_PLACE_DIR)/inputs.stamp
	$(V22_LAYOUT) $(V2_FLOW)/place.tcl > $(V22_PLACE_DIR)/4_place.log 2>&1 || (tail -20 $(V22_PLACE_DIR)/4_place.log; exit 1)
	@cat $(V22_PLACE_DIR)/summary.txt

# Scan chains, spare flops included
$(V22_SCAN_DIR)/inputs.stamp: $(V22_PLACE_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V22_SETTINGS) $(V2_FLOW)/scan_stitch.tcl $(V2_COMMON) $(LAYOUT_HOOKS) $(V22_PLACE_DB)

$(V22_STITCH_DB): $(V22_SCAN_DIR)/inputs.stamp
	$(V22_LAYOUT) $(V2_FLOW)/scan_stitch.tcl > $(V22_SCAN_DIR)/5_stitch.log 2>&1 || (tail -20 $(V22_SCAN_DIR)/5_stitch.log; exit 1)
	@grep -h "^stitched" $(V22_SCAN_DIR)/5_stitch.log

# Clock tree and repair
$(V22_CTS_DIR)/inputs.stamp: $(V22_STITCH_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V22_SETTINGS) $(V2_FLOW)/cts.tcl $(V2_LATE) $(V22_STITCH_DB)

$(V22_CTS_DB): $(V22_CTS_DIR)/inputs.stamp
	$(V22_LAYOUT) $(V2_FLOW)/cts.tcl > $(V22_CTS_DIR)/6_cts.log 2>&1 || (tail -20 $(V22_CTS_DIR)/6_cts.log; exit 1)
	@cat $(V22_CTS_DIR)/summary.txt

# Global route, judged before the detailed route starts
$(V22_ROUTE_DIR)/global.stamp: $(V22_CTS_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V22_SETTINGS) $(V2_FLOW)/global_route.tcl $(V2_LATE) $(V22_CTS_DB)

$(V22_GLOBAL_DB): $(V22_ROUTE_DIR)/global.stamp
	$(V22_LAYOUT) $(V2_FLOW)/global_route.tcl > $(V22_ROUTE_DIR)/7_global.log 2>&1 || (tail -20 $(V22_ROUTE_DIR)/7_global.log; exit 1)
	@cat $(V22_ROUTE_DIR)/global/summary.txt

# Detailed route
$(V22_ROUTE_DIR)/detail.stamp: $(V22_GLOBAL_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V22_SETTINGS) $(V2_FLOW)/detail_route.tcl v2_2/flow/hold_eco.tcl $(V2_LATE) $(V22_GLOBAL_DB)

# The detailed route is kept as 8_detail, and the hold repair on it writes 8_route
$(V22_ROUTE_DB): $(V22_ROUTE_DIR)/detail.stamp
	python3 scripts/check_global_route.py $(V22_ROUTE_DIR)/global --setup-floor -18 --hold-floor -10 --settings $(V2_FLOW)/settings.tcl
	$(V22_LAYOUT) $(V2_FLOW)/detail_route.tcl > $(V22_ROUTE_DIR)/8_route.log 2>&1 || (tail -20 $(V22_ROUTE_DIR)/8_route.log; exit 1)
	@cat $(V22_ROUTE_DIR)/detail/summary.txt
	mv $(V22_ROUTE_DIR)/8_route.odb $(V22_ROUTE_DIR)/8_detail.odb
	mv $(V22_ROUTE_DIR)/8_route.def $(V22_ROUTE_DIR)/8_detail.def
	rm -rf $(V22_ROUTE_DIR)/detail_first
	mv $(V22_ROUTE_DIR)/detail $(V22_ROUTE_DIR)/detail_first
	$(V22_LAYOUT) v2_2/flow/hold_eco.tcl > $(V22_ROUTE_DIR)/8_eco.log 2>&1 || (tail -20 $(V22_ROUTE_DIR)/8_eco.log; exit 1)
	@grep -h "^\(hold repair\|routing\|antenna\)" $(V22_ROUTE_DIR)/8_eco.log
	@cat $(V22_ROUTE_DIR)/detail/summary.txt

# Fill, final DEF and netlist, and the GDS
$(V22_FINAL_DIR)/inputs.stamp: $(V22_ROUTE_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) $(V22_SETTINGS) $(V2_FLOW)/finish.tcl $(V2_LATE) $(V22_ROUTE_DB)

$(V22_FINAL_DB): $(V22_FINAL_DIR)/inputs.stamp
	$(V22_LAYOUT) $(V2_FLOW)/finish.tcl > $(V22_FINAL_DIR)/9_final.log 2>&1 || (tail -20 $(V22_FINAL_DIR)/9_final.log; exit 1)
	@cat $(V22_FINAL_DIR)/summary.txt

$(V22_FINAL_GDS): $(V22_FINAL_DB) flow/gds.py
	klayout -zz -rd def_file=$(V22_FINAL_DEF) -rd gds_file=$@ -r flow/gds.py > $(V22_FINAL_DIR)/gds.log 2>&1 || (tail -20 $(V22_FINAL_DIR)/gds.log; exit 1)
	@tail -1 $(V22_FINAL_DIR)/gds.log

# Views of the block, each timing view in a run of its own
V22_VIEWS := $(V22_VIEWS_DIR)/$(TOP).lef $(V22_VIEWS_DIR)/$(TOP)_SS.lib $(V22_VIEWS_DIR)/$(TOP)_FF.lib $(V22_VIEWS_DIR)/$(TOP)_shift.sdc
v2_2_views: $(V22_VIEWS)

$(V22_VIEWS_DIR)/$(TOP).lef: $(V22_FINAL_DB) $(V2_FLOW)/views.tcl v2_0/constraints/bistort_dqe_func.sdc scripts/trim_abstract.py
	mkdir -p $(V22_VIEWS_DIR)
	VIEW_CORNER=SS VIEW_PARTS=abstract $(V22_LAYOUT) $(V2_FLOW)/views.tcl > $(V22_VIEWS_DIR)/views_abstract.log 2>&1 || (tail -20 $(V22_VIEWS_DIR)/views_abstract.log; exit 1)
	python3 scripts/trim_abstract.py $@ $(V22_FINAL_DEF)

$(V22_VIEWS_DIR)/$(TOP)_shift.sdc: $(V22_FINAL_DB) $(V2_FLOW)/views.tcl v2_0/constraints/bistort_dqe_shift.sdc
	mkdir -p $(V22_VIEWS_DIR)
	VIEW_CORNER=SS VIEW_PARTS=shift $(V22_LAYOUT) $(V2_FLOW)/views.tcl > $(V22_VIEWS_DIR)/views_shift.log 2>&1 || (tail -20 $(V22_VIEWS_DIR)/views_shift.log; exit 1)

$(V22_VIEWS_DIR)/$(TOP)_%.lib: $(V22_VIEWS_DIR)/$(TOP).lef $(V2_FLOW)/views.tcl
	mkdir -p $(V22_VIEWS_DIR)
	VIEW_CORNER=$* VIEW_PARTS=timing $(V22_LAYOUT) $(V2_FLOW)/views.tcl > $(V22_VIEWS_DIR)/views_$*.log 2>&1 || (tail -20 $(V22_VIEWS_DIR)/views_$*.log; exit 1)

# Commit the 2.2 abstract and timing views under names of their own
.PHONY: v2_2_release_views
v2_2_release_views: $(V22_VIEWS)
	mkdir -p views
	cp $(V22_VIEWS_DIR)/$(TOP).lef views/$(TOP)_2_2.lef
	cp $(V22_VIEWS_DIR)/$(TOP)_SS.lib views/$(TOP)_2_2_SS.lib
	cp $(V22_VIEWS_DIR)/$(TOP)_FF.lib views/$(TOP)_2_2_FF.lib

# Reports and checks of the 2.2 layout
V22_REPORTS_DIR := $(V22_DIR)/reports
V22_CHECKS := CHECK_BUILD=$(abspath $(V22_DIR))/checks
V22_REPORT_LAYOUT := FLOW_DIR=$(V2_FLOW) FLOW_OVERRIDES=$(V22_SETTINGS) FLOW_BUILD=$(V22_DIR) $(REPORT_LAYOUT)
V22_ROUTE_CHECK := python3 scripts/check_route.py --pending signoff/pending --name $(TOP)_2_2 --log $(V22_ROUTE_DIR)/8_route.log

.PHONY: v2_2_clock_tree v2_2_loop_slack v2_2_shift_holds v2_2_check_vt_mix v2_2_vt_mix_report v2_2_utilization v2_2_scan_shift \
	v2_2_equivalence v2_2_xprop v2_2_checks v2_2_picture v2_2_route_check

v2_2_route_check: $(V22_ROUTE_DB)
	$(V22_ROUTE_CHECK) $(V22_ROUTE_DIR)/detail

v2_2_clock_tree: $(V22_ROUTE_DB)
	status=0; for corner in SS FF; do \
	  FLOW_DIR=$(V2_FLOW) FLOW_OVERRIDES=$(V22_SETTINGS) FLOW_BUILD=$(V22_DIR) CLOCK_CORNER=$$corner $(REPORT_LAYOUT) scripts/report_clock_tree.tcl \
	    > $(V22_ROUTE_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -h "^\(PASS\|FAIL\|clock\|lane\|loop pairs\)" $(V22_ROUTE_DIR)/clock_tree_$$corner.log; \
	done; python3 scripts/own_pending.py --pending signoff/own_pending --name $(TOP)_2_2 --check clock_tree \
	  --status $$status $(V22_ROUTE_DIR)/clock_tree_SS.log $(V22_ROUTE_DIR)/clock_tree_FF.log

v2_2_loop_slack: $(V22_ROUTE_DB)
	mkdir -p $(V22_REPORTS_DIR)
	rm -f $(V22_REPORTS_DIR)/loop_slack.txt $(foreach corner,$(LOOP_CORNERS),$(V22_REPORTS_DIR)/loop_slack_$(corner).part)
	status=0; for corner in $(LOOP_CORNERS); do \
	  LOOP_CORNER=$$corner LOOP_SLACK_FLOOR=$(LOOP_SLACK_FLOOR) $(V22_REPORT_LAYOUT) scripts/report_loop_slack.tcl \
	    > $(V22_REPORTS_DIR)/loop_slack_$$corner.log 2>&1 || status=1; \
	  grep -h "^\(PASS\|FAIL\|found\|read [0-9]\)" $(V22_REPORTS_DIR)/loop_slack_$$corner.log; \
	done; \
	python3 scripts/loop_slack_summary.py $(V22_REPORTS_DIR)/loop_slack.txt --floor $(LOOP_SLACK_FLOOR) \
	  --layout "$(V22_ROUTE_DB) with $(V22_ROUTE_DIR)/detail/8_route.spef" \
	  $(foreach corner,$(LOOP_CORNERS),$(V22_REPORTS_DIR)/loop_slack_$(corner).part) || status=1; \
	exit $$status

v2_2_shift_holds: $(V22_ROUTE_DB)
	FLOW_DIR=$(V2_FLOW) FLOW_OVERRIDES=$(V22_SETTINGS) FLOW_BUILD=$(V22_DIR) $(LAYOUT) scripts/check_shift_holds.tcl > $(V22_ROUTE_DIR)/shift_holds.log 2>&1; status=$$?; \
	  grep -h "^\(PASS\|FAIL\|found\|scan flops\|lockup\|shift hold\)" $(V22_ROUTE_DIR)/shift_holds.log; exit $$status

v2_2_check_vt_mix: $(V22_FINAL_GDS)
	python3 scripts/check_vt_mix.py $(V22_FINAL_DIR)/$(TOP).v $(KIT_LEFS)

v2_2_vt_mix_report: $(V22_FINAL_DB)
	mkdir -p $(V22_REPORTS_DIR)
	python3 scripts/check_vt_mix.py $(V22_FINAL_DIR)/$(TOP).v $(KIT_LEFS) --report $(V22_REPORTS_DIR)/vt_mix.txt

v2_2_utilization: $(V22_FINAL_GDS)
	python3 scripts/report_utilization.py $(V2_FLOW)/settings.tcl start=$(V22_FLOORPLAN_DIR)/3_grid.def \
	  placed=$(V22_PLACE_DEF) routed=$(V22_FINAL_DEF)

v2_2_scan_shift: $(V22_FINAL_GDS)
	$(MAKE) $(V22_CHECKS) scan-shift SCAN_NETLIST=$(abspath $(V22_FINAL_DIR)/$(TOP).v) \
	  SCAN_REPORT=$(abspath $(V22_SCAN_DIR)/chains.rpt)

v2_2_equivalence: $(V22_FINAL_GDS)
	$(MAKE) $(V22_CHECKS) equivalence EQ_NETLIST=$(abspath $(V22_FINAL_DIR)/$(TOP).v) \
	  EQ_STAGES=$(abspath $(V22_SYNTH_DIR)/stages) EQ_RTL_LIST=$(abspath $(V22_RTL_LIST)) EQ_WORK=$(abspath $(V22_DIR))/checks/eqcheck

v2_2_xprop: $(V22_FINAL_GDS) $(V22_RTL_LIST)
	$(MAKE) $(V22_CHECKS) xprop XPROP_RTL_LIST=$(abspath $(V22_RTL_LIST)) XPROP_TB=$(V22_SRC)/tests/xprop/xprop_tb.sv
	$(MAKE) $(V22_CHECKS) xprop-netlist XPROP_NETLIST=$(abspath $(V22_FINAL_DIR)/$(TOP).v) XPROP_NETLIST_ARGS=+stitched \
	  XPROP_TB=$(V22_SRC)/tests/xprop/xprop_tb.sv

V22_PICTURE_PNG ?= doc/layout_2_2.png
v2_2_picture: $(V22_FINAL_GDS)
	python3 scripts/layout_picture.py units $(V22_FINAL_DEF) $(V22_PICTURE_PNG) --rtl $(V22_SRC)/rtl

# Floorplan and chain check with the 2.0 rules, on the stitched and the routed DEF
V22_FLOORPLAN_FLAGS := $(V2_FLOW)/settings.tcl --pins-from $(V2_FINAL_DEF) --regions --spares --pending signoff/own_pending --name $(TOP)_2_2

.PHONY: v2_2_check_floorplan v2_2_test_check_floorplan v2_2_spare_cells v2_2_clamp
v2_2_check_floorplan: $(V22_STITCH_DB) $(V22_ROUTE_DB) $(V2_FINAL_DEF)
	python3 scripts/check_floorplan.py $(V22_STITCH_DEF) $(V22_FLOORPLAN_FLAGS)
	python3 scripts/check_floorplan.py $(V22_ROUTE_DEF) $(V22_FLOORPLAN_FLAGS)

v2_2_test_check_floorplan: $(V22_STITCH_DB) $(V2_FINAL_DEF)
	python3 tests/test_check_floorplan_2_0.py $(V22_STITCH_DEF) $(V2_FLOW)/settings.tcl $(V2_FINAL_DEF) $(V22_DIR)/check_floorplan \
	  --pending signoff/own_pending --name $(TOP)_2_2

# Spare-cell table of the integration notes
v2_2_spare_cells: $(V22_FINAL_DB)
	python3 scripts/spare_cells.py $(V22_FINAL_DEF) doc/spare_cells_2_2.rst

# Clamp constant of the 2.2 source
v2_2_clamp: $(V22_RTL_LIST)
	python3 tests/test_clamp_constant.py --rtl $(V22_SRC)/rtl

# Own checks of the 2.2 layout
v2_2_checks: $(V22_FINAL_GDS) $(V22_VIEWS)
	$(MAKE) v2_2_route_check v2_2_check_floorplan v2_2_utilization v2_2_clock_tree v2_2_loop_slack v2_2_check_vt_mix v2_2_shift_holds
	$(MAKE) v2_2_xprop v2_2_scan_shift v2_2_equivalence v2_2_clamp v2_2_link_check v2_2_lane_time

# Lane-link checker with the 2.2 bench on the 2.2 RTL
V22_LINK_DIR := $(V22_DIR)/link_check
V22_LINK_BENCH := $(CURDIR)/$(V22_SRC)/tests/tb/bistort_dqe_tb.sv $(CURDIR)/tests/v2_0/lane_link_check.sv
V22_LINK_RUNS := test=backpressure test=workload

.PHONY: v2_2_link_check
v2_2_link_check: $(V22_RTL_LIST)
	mkdir -p $(V22_LINK_DIR)
	$(MAKE) -f tests/tb/Makefile build BUILD=$(abspath $(V22_LINK_DIR)) EXTRA_FLAGS=+define+LINK_LANE_FIELD \
	  RTL="$(addprefix $(CURDIR)/,$(shell cat $(V22_RTL_LIST)))" \
	  MODELS="$(wildcard $(CURDIR)/$(V22_SRC)/tests/models/*.v)" BENCH="$(V22_LINK_BENCH)" \
	  > $(V22_LINK_DIR)/build.log 2>&1 || (tail -20 $(V22_LINK_DIR)/build.log; exit 1)
	for run in $(V22_LINK_RUNS); do \
	  python3 tests/tb/run_bench.py --binary $(V22_LINK_DIR)/obj/Vbistort_dqe_tb --period-ns 0.833 \
	    --logs $(V22_LINK_DIR)/logs --only $$run || exit 1; \
	done

# Hand-off reports of 2.2, copied into the integration notes
.PHONY: v2_2_handoff_reports
v2_2_handoff_reports: v2_2_vt_mix_report v2_2_loop_slack
	mkdir -p doc/reports
	cp $(V22_REPORTS_DIR)/vt_mix.txt doc/reports/vt_mix_2_2.txt
	cp $(V22_REPORTS_DIR)/loop_slack.txt doc/reports/loop_slack_2_2.txt

# Lane-time test at five lanes
include v2_2/lane_time.mk
