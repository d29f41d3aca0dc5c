# Release 2.1, a metal-only ECO on the 2.0 layout
# The source is the 1.1 copy of the RTL and bench with the 2.1 patches on top, in
# the build folder. Its synthesis serves only as the equivalence reference. The ECO
# stage connects spare cells of the 2.0 final database and routes the touched nets
# again; the views and checks are 2.0's, run with the 2.1 build folder.
V21_DIR := $(BUILD)/v2_1
V21_SRC := $(V21_DIR)/src
V21_RTL_LIST := $(V21_SRC)/rtl/files.f
V21_CONFIG := signoff/$(TOP)_2_1.toml
V21_LAYOUT := FLOW_BUILD=$(V21_DIR) $(LAYOUT)
V21_SYNTH_DIR := $(V21_DIR)/synth
V21_NETLIST := $(V21_SYNTH_DIR)/$(TOP).v
V21_ROUTE_DIR := $(V21_DIR)/route
V21_FINAL_DIR := $(V21_DIR)/final
V21_VIEWS_DIR := $(V21_DIR)/views
V21_REPORTS_DIR := $(V21_DIR)/reports
V21_FINAL_DB := $(V21_FINAL_DIR)/9_final.odb
V21_FINAL_DEF := $(V21_FINAL_DIR)/9_final.def
V21_FINAL_GDS := $(V21_FINAL_DIR)/$(TOP).gds
V21_SPARES := v2_1/spares.tsv
V21_CHECKS := CHECK_BUILD=$(abspath $(V21_DIR))/checks
V21_REPORT_LAYOUT := FLOW_DIR=$(V2_FLOW) FLOW_BUILD=$(V21_DIR) $(REPORT_LAYOUT)

.PHONY: v2_1_source v2_1_synth v2_1_eco v2_1_finish v2_1_views v2_1_checks v2_1_release_views

v2_1_source: $(V21_RTL_LIST)
v2_1_synth: $(V21_NETLIST)
v2_1_eco: $(V21_FINAL_DB)
v2_1_finish: $(V21_FINAL_GDS)

# 1.1 copy with the 2.1 patches
$(V21_DIR)/source.stamp: $(ECO_RTL_LIST) FORCE
	@$(STAMP) $@ --list $(ECO_RTL_LIST) $(ECO_SRC)/tests/tb/bistort_dqe_tb.sv $(ECO_SRC)/tests/xprop/xprop_tb.sv \
	  v2_1/rtl.patch v2_1/xprop.patch $(wildcard v2_1/tb.patch)

$(V21_RTL_LIST): $(V21_DIR)/source.stamp
	rm -rf $(V21_SRC)
	mkdir -p $(V21_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tests $(V21_SRC)/
	patch -d $(V21_SRC) -p1 --quiet --no-backup-if-mismatch < v2_1/rtl.patch
	patch -d $(V21_SRC) -p1 --quiet --no-backup-if-mismatch < v2_1/xprop.patch
	$(if $(wildcard v2_1/tb.patch),patch -d $(V21_SRC) -p1 --quiet --no-backup-if-mismatch < v2_1/tb.patch)
	sed -e 's|^$(ECO_SRC)/rtl/|$(V21_SRC)/rtl/|' $(ECO_RTL_LIST) > $@

# Synthesis of the patched RTL at 833 ps, the reference for equivalence
$(V21_SYNTH_DIR)/inputs.stamp: $(V21_RTL_LIST) FORCE
	@$(STAMP) $@ --text "$(SYNTHESIS)" --text "$(SYNTHESIS_VERSION)" --list $(V21_RTL_LIST) \
	  tools/synth.tcl $(V2_SETTINGS) v2_0/constraints/bistort_dqe_func.sdc

$(V21_NETLIST): $(V21_SYNTH_DIR)/inputs.stamp
	$(SYNTHESIS) $(V21_RTL_LIST) $(V21_SYNTH_DIR) $(V2_FLOW)/settings.tcl > $(V21_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(V21_SYNTH_DIR)/synth.log; exit 1)

# ECO stage on the 2.0 final database
# The reports and checks of 2.0 read the routed stage, so the ECO layout also
# stands there, with its extracted wires.
$(V21_ROUTE_DIR)/inputs.stamp: $(V2_FINAL_DB) FORCE
	@$(STAMP) $@ $(V2_TEXT) v2_1/flow/eco.tcl $(V21_SPARES) $(V2_LATE) $(V2_FINAL_DB)

$(V21_FINAL_DB): $(V21_ROUTE_DIR)/inputs.stamp
	mkdir -p $(V21_FINAL_DIR)
	ECO_START=$(V2_FINAL_DB) ECO_SPARES=$(V21_SPARES) $(V21_LAYOUT) v2_1/flow/eco.tcl > $(V21_ROUTE_DIR)/eco.log 2>&1 \
	  || (tail -20 $(V21_ROUTE_DIR)/eco.log; exit 1)
	ln -sfn ../final/9_final.odb $(V21_ROUTE_DIR)/8_route.odb
	ln -sfn ../final/9_final.def $(V21_ROUTE_DIR)/8_route.def
	@grep -h "^\(spare table\|connected\|rerouting\|used\|antenna\)" $(V21_ROUTE_DIR)/eco.log
	@cat $(V21_ROUTE_DIR)/detail/summary.txt

$(V21_FINAL_GDS): $(V21_FINAL_DB) flow/gds.py
	klayout -zz -rd def_file=$(V21_FINAL_DEF) -rd gds_file=$@ -r flow/gds.py > $(V21_FINAL_DIR)/gds.log 2>&1 || (tail -20 $(V21_FINAL_DIR)/gds.log; exit 1)
	@tail -1 $(V21_FINAL_DIR)/gds.log

# Views of the ECO layout, each timing view in a run of its own
V21_VIEWS := $(V21_VIEWS_DIR)/$(TOP).lef $(V21_VIEWS_DIR)/$(TOP)_SS.lib $(V21_VIEWS_DIR)/$(TOP)_FF.lib $(V21_VIEWS_DIR)/$(TOP)_shift.sdc
v2_1_views: $(V21_VIEWS)

$(V21_VIEWS_DIR)/$(TOP).lef: $(V21_FINAL_DB) $(V2_FLOW)/views.tcl v2_0/constraints/bistort_dqe_func.sdc scripts/trim_abstract.py
	mkdir -p $(V21_VIEWS_DIR)
	VIEW_CORNER=SS VIEW_PARTS=abstract $(V21_LAYOUT) $(V2_FLOW)/views.tcl > $(V21_VIEWS_DIR)/views_abstract.log 2>&1 || (tail -20 $(V21_VIEWS_DIR)/views_abstract.log; exit 1)
	python3 scripts/trim_abstract.py $@ $(V21_FINAL_DEF)

$(V21_VIEWS_DIR)/$(TOP)_shift.sdc: $(V21_FINAL_DB) $(V2_FLOW)/views.tcl v2_0/constraints/bistort_dqe_shift.sdc
	mkdir -p $(V21_VIEWS_DIR)
	VIEW_CORNER=SS VIEW_PARTS=shift $(V21_LAYOUT) $(V2_FLOW)/views.tcl > $(V21_VIEWS_DIR)/views_shift.log 2>&1 || (tail -20 $(V21_VIEWS_DIR)/views_shift.log; exit 1)

$(V21_VIEWS_DIR)/$(TOP)_%.lib: $(V21_VIEWS_DIR)/$(TOP).lef $(V2_FLOW)/views.tcl
	mkdir -p $(V21_VIEWS_DIR)
	VIEW_CORNER=$* VIEW_PARTS=timing $(V21_LAYOUT) $(V2_FLOW)/views.tcl > $(V21_VIEWS_DIR)/views_$*.log 2>&1 || (tail -20 $(V21_VIEWS_DIR)/views_$*.log; exit 1)

# Commit the 2.1 abstract and timing views under names of their own
v2_1_release_views: $(V21_VIEWS)
	mkdir -p views
	cp $(V21_VIEWS_DIR)/$(TOP).lef views/$(TOP)_2_1.lef
	cp $(V21_VIEWS_DIR)/$(TOP)_SS.lib views/$(TOP)_2_1_SS.lib
	cp $(V21_VIEWS_DIR)/$(TOP)_FF.lib views/$(TOP)_2_1_FF.lib

# Checks of the ECO layout
V21_ROUTE_CHECK := python3 scripts/check_route.py --pending signoff/pending --name $(TOP)_2_1 --log $(V21_ROUTE_DIR)/eco.log

.PHONY: v2_1_route_check v2_1_check_floorplan v2_1_clock_tree v2_1_loop_slack v2_1_eco_paths v2_1_scan_shift \
	v2_1_equivalence v2_1_xprop v2_1_spare_cells v2_1_masks v2_1_check_vt_mix v2_1_shift_holds

v2_1_route_check: $(V21_FINAL_DB)
	$(V21_ROUTE_CHECK) $(V21_ROUTE_DIR)/detail

v2_1_check_floorplan: $(V21_FINAL_DB) $(ECO_FINAL_DEF)
	python3 scripts/check_floorplan.py $(V21_FINAL_DEF) $(V2_FLOORPLAN_FLAGS) --spares-used $(V21_SPARES)

v2_1_clock_tree: $(V21_FINAL_DB)
	status=0; for corner in SS FF; do \
	  FLOW_DIR=$(V2_FLOW) FLOW_BUILD=$(V21_DIR) CLOCK_CORNER=$$corner $(REPORT_LAYOUT) scripts/report_clock_tree.tcl \
	    > $(V21_ROUTE_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -h "^\(PASS\|FAIL\|clock\|lane\|loop pairs\)" $(V21_ROUTE_DIR)/clock_tree_$$corner.log; \
	done; exit $$status

# Loop slack of the ECO layout beside 2.0's
v2_1_loop_slack: $(V21_FINAL_DB)
	test -f $(V2_REPORTS_DIR)/loop_slack.txt || $(MAKE) v2_loop_slack
	mkdir -p $(V21_REPORTS_DIR)
	rm -f $(V21_REPORTS_DIR)/loop_slack.txt $(foreach corner,$(LOOP_CORNERS),$(V21_REPORTS_DIR)/loop_slack_$(corner).part)
	status=0; for corner in $(LOOP_CORNERS); do \
	  LOOP_CORNER=$$corner LOOP_SLACK_FLOOR=$(LOOP_SLACK_FLOOR) $(V21_REPORT_LAYOUT) scripts/report_loop_slack.tcl \
	    > $(V21_REPORTS_DIR)/loop_slack_$$corner.log 2>&1 || status=1; \
	  grep -h "^\(PASS\|FAIL\|found\|read [0-9]\)" $(V21_REPORTS_DIR)/loop_slack_$$corner.log; \
	done; \
	python3 scripts/loop_slack_summary.py $(V21_REPORTS_DIR)/loop_slack.txt --floor $(LOOP_SLACK_FLOOR) \
	  --layout "$(V21_FINAL_DB) with $(V21_ROUTE_DIR)/detail/8_route.spef" \
	  $(foreach corner,$(LOOP_CORNERS),$(V21_REPORTS_DIR)/loop_slack_$(corner).part) || status=1; \
	python3 scripts/compare_loop_slack.py $(V2_REPORTS_DIR)/loop_slack.txt $(V21_REPORTS_DIR)/loop_slack.txt || status=1; \
	exit $$status

# Setup and hold through every touched net, on the ECO layout and on 2.0
v2_1_eco_paths: $(V21_FINAL_DB)
	mkdir -p $(V21_REPORTS_DIR)
	status=0; for corner in SS FF; do \
	  for release in 2_0 2_1; do \
	    build=$$( [ $$release = 2_0 ] && echo $(V2_DIR) || echo $(V21_DIR) ); \
	    ECO_CORNER=$$corner ECO_NETS=$(V21_FINAL_DIR)/eco_nets.txt ECO_PATHS=$(V21_REPORTS_DIR)/eco_paths_$${release}_$$corner.tsv \
	      FLOW_DIR=$(V2_FLOW) FLOW_BUILD=$$build $(REPORT_LAYOUT) scripts/report_eco_paths.tcl \
	      > $(V21_REPORTS_DIR)/eco_paths_$${release}_$$corner.log 2>&1 || status=1; \
	    grep -h "^\(PASS\|FAIL\)" $(V21_REPORTS_DIR)/eco_paths_$${release}_$$corner.log | sed -e "s/^/$$release /"; \
	  done; \
	done; exit $$status

v2_1_shift_holds: $(V21_FINAL_DB)
	FLOW_DIR=$(V2_FLOW) FLOW_BUILD=$(V21_DIR) $(LAYOUT) scripts/check_shift_holds.tcl > $(V21_ROUTE_DIR)/shift_holds.log 2>&1; status=$$?; \
	  grep -h "^\(PASS\|FAIL\|found\|scan flops\|lockup\|shift hold\)" $(V21_ROUTE_DIR)/shift_holds.log; exit $$status

v2_1_check_vt_mix: $(V21_FINAL_DB)
	python3 scripts/check_vt_mix.py $(V21_FINAL_DIR)/$(TOP).v $(KIT_LEFS)

# Scan shift through every chain, the 2.0 chain report standing for the ECO's
v2_1_scan_shift: $(V21_FINAL_DB)
	$(MAKE) $(V21_CHECKS) scan-shift SCAN_NETLIST=$(abspath $(V21_FINAL_DIR)/$(TOP).v) \
	  SCAN_REPORT=$(abspath $(V2_SCAN_DIR)/chains.rpt)

# Equivalence of the ECO netlist with the 2.1 RTL
# The reference synthesis guides the proof. Its hints are fitted to the ECO netlist,
# which holds stray in a spare flop and keeps the 2.0 subset of the traceback slot
# bits that are never read (record bits 16, 20, 24 and 28).
V21_EQ_HINTS := $(V21_DIR)/checks/hints
V21_EQ_FIT := --register u_regs.stray=spare_lane0_55_sdfhx1 \
  --free-array 'gen_lane[0].u_lane.u_traceback.slot[' --free-array 'gen_lane[1].u_lane.u_traceback.slot['

v2_1_equivalence: $(V21_FINAL_DB) $(V21_NETLIST)
	rm -rf $(V21_EQ_HINTS)
	python3 tools/fit_hints.py $(V21_SYNTH_DIR)/stages $(V21_FINAL_DIR)/$(TOP).v $(V21_EQ_HINTS) $(V21_EQ_FIT) \
	  > $(V21_DIR)/checks/fit_hints.log || (cat $(V21_DIR)/checks/fit_hints.log; exit 1)
	@grep -h "rows changed" $(V21_DIR)/checks/fit_hints.log
	$(MAKE) $(V21_CHECKS) equivalence EQ_NETLIST=$(abspath $(V21_FINAL_DIR)/$(TOP).v) \
	  EQ_STAGES=$(abspath $(V21_EQ_HINTS)) EQ_RTL_LIST=$(abspath $(V21_RTL_LIST)) EQ_WORK=$(abspath $(V21_DIR))/checks/eqcheck

# Four-state reset simulation of the 2.1 RTL and the ECO netlist
v2_1_xprop: $(V21_FINAL_DB) $(V21_RTL_LIST)
	$(MAKE) $(V21_CHECKS) xprop XPROP_RTL_LIST=$(abspath $(V21_RTL_LIST)) XPROP_TB=$(V21_SRC)/tests/xprop/xprop_tb.sv
	$(MAKE) $(V21_CHECKS) xprop-netlist XPROP_NETLIST=$(abspath $(V21_FINAL_DIR)/$(TOP).v) XPROP_NETLIST_ARGS=+stitched \
	  XPROP_TB=$(V21_SRC)/tests/xprop/xprop_tb.sv

# Spare-cell table of the integration notes, the used cells marked
v2_1_spare_cells: $(V21_FINAL_DB)
	python3 scripts/spare_cells.py $(V21_FINAL_DEF) doc/spare_cells_2_1.rst --used $(V21_SPARES)

# Masks to make again: the GDS layers on which 2.1 differs from 2.0
v2_1_masks: $(V21_FINAL_GDS) $(V2_FINAL_GDS)
	mkdir -p $(V21_REPORTS_DIR)
	python3 scripts/mask_layers.py $(V2_FINAL_GDS) $(V21_FINAL_GDS) --report $(V21_REPORTS_DIR)/masks.txt

# The mask listing fails on copies of the 2.0 GDS with a base-layer change, in a window
V21_MASK_WINDOW := 20 20 60 60

.PHONY: v2_1_test_masks v2_1_picture
v2_1_test_masks: $(V2_FINAL_GDS)
	python3 tests/test_mask_layers.py $(V2_FINAL_GDS) $(V21_DIR)/test_masks --window $(V21_MASK_WINDOW)

# ECO picture on the 2.0 layout
V21_PICTURE_PNG ?= doc/layout_2_1.png
v2_1_picture: $(V21_FINAL_DB)
	python3 scripts/layout_picture.py eco $(V21_FINAL_DEF) $(V21_PICTURE_PNG) --cells $(V21_FINAL_DIR)/eco_cells.txt \
	  --nets $(V21_FINAL_DIR)/eco_nets.txt --title "Release 2.1 ECO" --base 2.0 --cell-label "spare cell used"

v2_1_checks: $(V21_FINAL_GDS) $(V21_VIEWS)
	$(MAKE) v2_1_route_check v2_1_check_floorplan v2_1_clock_tree v2_1_loop_slack v2_1_eco_paths v2_1_check_vt_mix v2_1_shift_holds
	$(MAKE) v2_1_xprop v2_1_scan_shift v2_1_equivalence v2_1_masks v2_1_test_masks

# Hand-off reports of 2.1, copied into the integration notes
.PHONY: v2_1_vt_mix_report v2_1_handoff_reports
v2_1_vt_mix_report: $(V21_FINAL_DB)
	mkdir -p $(V21_REPORTS_DIR)
	python3 scripts/check_vt_mix.py $(V21_FINAL_DIR)/$(TOP).v $(KIT_LEFS) --report $(V21_REPORTS_DIR)/vt_mix.txt

v2_1_handoff_reports: v2_1_vt_mix_report v2_1_loop_slack
	mkdir -p doc/reports
	cp $(V21_REPORTS_DIR)/vt_mix.txt doc/reports/vt_mix_2_1.txt
	cp $(V21_REPORTS_DIR)/loop_slack.txt doc/reports/loop_slack_2_1.txt
	cp $(V21_REPORTS_DIR)/masks.txt doc/reports/masks_2_1.txt
