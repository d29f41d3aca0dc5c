# Bistort-DQE build

include tools/tools.mk

BUILD ?= build
RTL_LIST ?= rtl/files.f
TOP := bistort_dqe
export FLOW_BUILD := $(BUILD)

STAMP := python3 scripts/stamp.py
SETTINGS := flow/settings.tcl flow/libraries.tcl flow/rc.tcl
LAYOUT_COMMON := $(SETTINGS) flow/common.tcl constraints/bistort_dqe_func.sdc
LAYOUT_LATE := $(LAYOUT_COMMON) constraints/bistort_dqe_flow.sdc $(LAYOUT_HOOKS)
LAYOUT_TEXT := --text "$(LAYOUT)" --text "$(LAYOUT_VERSION)"
CONFIG := signoff/$(TOP).toml

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
SCAN_DIR := $(BUILD)/scan
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/1_floorplan.odb
SCAN_DB := $(FLOORPLAN_DIR)/2_scan.odb
GRID_DB := $(FLOORPLAN_DIR)/3_grid.odb
PLACE_DB := $(PLACE_DIR)/4_place.odb
PLACE_DEF := $(PLACE_DIR)/4_place.def
STITCH_DB := $(SCAN_DIR)/5_stitch.odb
STITCH_DEF := $(SCAN_DIR)/5_stitch.def
CTS_DB := $(CTS_DIR)/6_cts.odb
GLOBAL_DB := $(ROUTE_DIR)/7_global.odb
ROUTE_DB := $(ROUTE_DIR)/8_route.odb
ROUTE_DEF := $(ROUTE_DIR)/8_route.def
FINAL_DB := $(FINAL_DIR)/9_final.odb
FINAL_DEF := $(FINAL_DIR)/9_final.def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
VIEWS := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP)_FF.lib $(VIEWS_DIR)/$(TOP)_shift.sdc
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE_PNG ?= doc/layout.png
PICTURE_ROUTED_PNG ?= doc/layout_routed.png

# Layout checks of a routed stage, with the slack that signoff/pending excuses
ROUTE_CHECK := python3 scripts/check_route.py --pending signoff/pending --name $(TOP) --log $(ROUTE_DIR)/8_route.log

.PHONY: all synth floorplan place scan cts groute route finish gds views picture \
	release_views check_floorplan utilization test_check_floorplan clock_tree shift_holds loop_slack ci signoff clean FORCE
.DELETE_ON_ERROR:

all: finish

synth: $(NETLIST)
floorplan: $(GRID_DB)
place: $(PLACE_DB)
scan: $(STITCH_DB)
cts: $(CTS_DB)
groute: $(GLOBAL_DB)
route: $(ROUTE_DB)
finish: $(FINAL_GDS)
gds: $(FINAL_GDS)
views: $(VIEWS)

# Synthesis
$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ --text "$(SYNTHESIS)" --text "$(SYNTHESIS_VERSION)" --list $(RTL_LIST) \
	  tools/synth.tcl $(SETTINGS) constraints/bistort_dqe_func.sdc

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(SYNTHESIS) $(RTL_LIST) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h . $(SYNTH_DIR)/flavors.txt

# Floorplan, scan swap and power grid
$(FLOORPLAN_DIR)/floorplan.stamp: $(NETLIST) FORCE
	@$(STAMP) $@ $(LAYOUT_TEXT) flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST)

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/1_floorplan.log 2>&1 || (tail -20 $(FLOORPLAN_DIR)/1_floorplan.log; exit 1)

$(FLOORPLAN_DIR)/scan.stamp: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(LAYOUT_TEXT) flow/scan_swap.tcl $(LAYOUT_COMMON) $(FLOORPLAN_DB)

$(SCAN_DB): $(FLOORPLAN_DIR)/scan.stamp
	$(LAYOUT) flow/scan_swap.tcl > $(FLOORPLAN_DIR)/2_scan.log 2>&1 || (tail -20 $(FLOORPLAN_DIR)/2_scan.log; exit 1)
	@grep -h "^swapped" $(FLOORPLAN_DIR)/2_scan.log

$(FLOORPLAN_DIR)/grid.stamp: $(SCAN_DB) FORCE
	@$(STAMP) $@ $(LAYOUT_TEXT) flow/pdn.tcl $(LAYOUT_COMMON) $(SCAN_DB)

$(GRID_DB): $(FLOORPLAN_DIR)/grid.stamp
	$(LAYOUT) flow/pdn.tcl > $(FLOORPLAN_DIR)/3_grid.log 2>&1 || (tail -20 $(FLOORPLAN_DIR)/3_grid.log; exit 1)

# Placement
$(PLACE_DIR)/inputs.stamp: $(GRID_DB) FORCE
	@$(STAMP) $@ $(LAYOUT_TEXT) flow/place.tcl $(LAYOUT_COMMON) $(GRID_DB)

$(PLACE_DB): $(PLACE_DIR)/inputs.stamp
	$(LAYOUT) flow/place.tcl > $(PLACE_DIR)/4_place.log 2>&1 || (tail -20 $(PLACE_DIR)/4_place.log; exit 1)
	@cat $(PLACE_DIR)/summary.txt

# Scan chains
$(SCAN_DIR)/inputs.stamp: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(LAYOUT_TEXT) flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_HOOKS) $(PLACE_DB)

$(STITCH_DB): $(SCAN_DIR)/inputs.stamp
	$(LAYOUT) flow/scan_stitch.tcl > $(SCAN_DIR)/5_stitch.log 2>&1 || (tail -20 $(SCAN_DIR)/5_stitch.log; exit 1)
	@grep -h "^stitched" $(SCAN_DIR)/5_stitch.log

# Clock tree and repair
$(CTS_DIR)/inputs.stamp: $(STITCH_DB) FORCE
	@$(STAMP) $@ $(LAYOUT_TEXT) flow/cts.tcl $(LAYOUT_LATE) $(STITCH_DB)

$(CTS_DB): $(CTS_DIR)/inputs.stamp
	$(LAYOUT) flow/cts.tcl > $(CTS_DIR)/6_cts.log 2>&1 || (tail -20 $(CTS_DIR)/6_cts.log; exit 1)
	@cat $(CTS_DIR)/summary.txt

# Global route, judged before the detailed route starts
$(ROUTE_DIR)/global.stamp: $(CTS_DB) FORCE
	@$(STAMP) $@ $(LAYOUT_TEXT) flow/global_route.tcl $(LAYOUT_LATE) $(CTS_DB)

$(GLOBAL_DB): $(ROUTE_DIR)/global.stamp
	$(LAYOUT) flow/global_route.tcl > $(ROUTE_DIR)/7_global.log 2>&1 || (tail -20 $(ROUTE_DIR)/7_global.log; exit 1)
	@cat $(ROUTE_DIR)/global/summary.txt

# Detailed route
$(ROUTE_DIR)/detail.stamp: $(GLOBAL_DB) FORCE
	@$(STAMP) $@ $(LAYOUT_TEXT) flow/detail_route.tcl $(LAYOUT_LATE) $(GLOBAL_DB)

$(ROUTE_DB): $(ROUTE_DIR)/detail.stamp
	python3 scripts/check_global_route.py $(ROUTE_DIR)/global --setup-floor -18 --hold-floor -10 --settings flow/settings.tcl
	$(LAYOUT) flow/detail_route.tcl > $(ROUTE_DIR)/8_route.log 2>&1 || (tail -20 $(ROUTE_DIR)/8_route.log; exit 1)
	@cat $(ROUTE_DIR)/detail/summary.txt

# Fill, final DEF and netlist, and the GDS with the cells' layouts
$(FINAL_DIR)/inputs.stamp: $(ROUTE_DB) FORCE
	@$(STAMP) $@ $(LAYOUT_TEXT) flow/finish.tcl $(LAYOUT_LATE) $(ROUTE_DB)

$(FINAL_DB): $(FINAL_DIR)/inputs.stamp
	$(LAYOUT) flow/finish.tcl > $(FINAL_DIR)/9_final.log 2>&1 || (tail -20 $(FINAL_DIR)/9_final.log; exit 1)
	@cat $(FINAL_DIR)/summary.txt

$(FINAL_GDS): $(FINAL_DB) flow/gds.py
	klayout -zz -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -r flow/gds.py > $(FINAL_DIR)/gds.log 2>&1 || (tail -20 $(FINAL_DIR)/gds.log; exit 1)
	@tail -1 $(FINAL_DIR)/gds.log

# Views of the block, each timing view in a run of its own
$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DB) flow/views.tcl constraints/bistort_dqe_func.sdc scripts/trim_abstract.py
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=SS VIEW_PARTS=abstract $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_abstract.log 2>&1 || (tail -20 $(VIEWS_DIR)/views_abstract.log; exit 1)
	python3 scripts/trim_abstract.py $@ $(FINAL_DEF)

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(FINAL_DB) flow/views.tcl constraints/bistort_dqe_shift.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=SS VIEW_PARTS=shift $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_shift.log 2>&1 || (tail -20 $(VIEWS_DIR)/views_shift.log; exit 1)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP).lef flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEW_PARTS=timing $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/views_$*.log; exit 1)

# Commit the abstract and timing views, which sign-off compares with fresh ones
release_views: $(VIEWS)
	mkdir -p views
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP)_FF.lib views/

# Picture
picture: $(FINAL_DB)
	python3 scripts/layout_picture.py units $(PICTURE_DEF) $(PICTURE_PNG)
	python3 scripts/layout_picture.py routed $(PICTURE_DEF) $(PICTURE_ROUTED_PNG)

# Copy the hand-off reports into the integration notes
.PHONY: handoff_reports
handoff_reports: vt_mix_report loop_slack clock_gating_report
	mkdir -p doc/reports
	cp $(BUILD)/reports/vt_mix.txt $(BUILD)/reports/loop_slack.txt $(BUILD)/reports/clock_gating.txt doc/reports/

# Pin table for the integration notes
.PHONY: pin_table
pin_table: $(FINAL_DB)
	python3 scripts/pin_table.py $(FINAL_DEF) --out doc/pins.rst

# Floorplan and scan checks
# ci and signoff check the routed DEF as well, since repair may put buffers and
# inverters into the chains.
check_floorplan: $(STITCH_DB)
	python3 scripts/check_floorplan.py $(STITCH_DEF) flow/settings.tcl

utilization: $(FINAL_GDS)
	python3 scripts/report_utilization.py flow/settings.tcl start=$(FLOORPLAN_DIR)/3_grid.def \
	  placed=$(PLACE_DEF) routed=$(FINAL_DEF)

test_check_floorplan: $(STITCH_DB)
	python3 tests/test_check_floorplan.py $(STITCH_DEF) flow/settings.tcl $(BUILD)/check_floorplan

# Clock tree and loop slack on the routed layout
clock_tree: $(ROUTE_DB)
	status=0; for corner in SS FF; do \
	  CLOCK_CORNER=$$corner $(LAYOUT) scripts/report_clock_tree.tcl > $(ROUTE_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -h "^\(PASS\|FAIL\|clock\)" $(ROUTE_DIR)/clock_tree_$$corner.log; \
	done; exit $$status

shift_holds: $(ROUTE_DB)
	$(LAYOUT) scripts/check_shift_holds.tcl > $(ROUTE_DIR)/shift_holds.log 2>&1; status=$$?; \
	  grep -h "^\(PASS\|FAIL\|found\|scan flops\|lockup\|shift hold\)" $(ROUTE_DIR)/shift_holds.log; exit $$status

# Reports on the routed layout and the final netlist, each timing run on 4 threads
REPORTS_DIR := $(BUILD)/reports
REPORT_LAYOUT := $(subst -threads $(THREADS),-threads 4,$(LAYOUT))
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(foreach flavor,R L SL,--lef $(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  --lef $(KIT_LEF_DIR)/fakeram_256x64.lef --lef $(KIT_LEF_DIR)/fakeram_256x128.lef
LOOP_CORNERS := SS FF
LOOP_SLACK_FLOOR ?= 0

# Each corner is timed in a session of its own, since with both corners loaded
# the fast one can take slow delays.
loop_slack: $(ROUTE_DB)
	$(if $(findstring -threads 4,$(REPORT_LAYOUT)),,$(error the layout command gives no thread count to replace))
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/loop_slack.txt $(foreach corner,$(LOOP_CORNERS),$(REPORTS_DIR)/loop_slack_$(corner).part)
	status=0; for corner in $(LOOP_CORNERS); do \
	  LOOP_CORNER=$$corner LOOP_SLACK_FLOOR=$(LOOP_SLACK_FLOOR) $(REPORT_LAYOUT) scripts/report_loop_slack.tcl \
	    > $(REPORTS_DIR)/loop_slack_$$corner.log 2>&1 || status=1; \
	  grep -h "^\(PASS\|FAIL\|found\|read [0-9]\)" $(REPORTS_DIR)/loop_slack_$$corner.log; \
	done; \
	python3 scripts/loop_slack_summary.py $(REPORTS_DIR)/loop_slack.txt --floor $(LOOP_SLACK_FLOOR) \
	  --layout "$(ROUTE_DB) with $(ROUTE_DIR)/detail/8_route.spef" \
	  $(foreach corner,$(LOOP_CORNERS),$(REPORTS_DIR)/loop_slack_$(corner).part) || status=1; \
	exit $$status

# Checks of every landing
# The layout steps and the sign-off runs go in two chains side by side, with one
# sign-off run at a time. Every level is synthesized first, because a sign-off run
# reads the level's netlist when it exists and must not meet one half written.
ci:
	$(MAKE) -j 1 synth eco_synth v2_synth v2_1_synth v2_2_synth
	$(MAKE) -j 2 ci_early_2_2

.PHONY: ci_layout_1_0 ci_own_checks ci_layout_1_1 ci_layout_2_0 ci_layout_2_1 ci_layout_2_2 \
	ci_signoff_1_0 ci_early_1_0 ci_signoff_1_1 ci_signoff_2_0 ci_signoff_2_1 ci_signoff_2_2 ci_early_2_2

# Layout chain
ci_layout_1_0:
	$(MAKE) -j 1 route
	$(ROUTE_CHECK) $(ROUTE_DIR)/detail
	$(MAKE) -j 1 check_floorplan
	python3 scripts/check_floorplan.py $(ROUTE_DEF) flow/settings.tcl

ci_own_checks: ci_layout_1_0
	$(MAKE) -j 1 own_checks

ci_layout_1_1: ci_own_checks
	$(MAKE) -j 1 eco_route
	$(ECO_ROUTE_CHECK) $(ECO_ROUTE_DIR)/detail

ci_layout_2_0: ci_layout_1_1
	$(MAKE) -j 1 v2_route
	$(V2_ROUTE_CHECK) $(V2_ROUTE_DIR)/detail

ci_layout_2_1: ci_layout_2_0
	$(MAKE) -j 1 v2_1_eco
	$(V21_ROUTE_CHECK) $(V21_ROUTE_DIR)/detail

# The 2.2 floorplan check takes its pins from the 2.0 final DEF, which the 2.1 ECO
# stage builds.
ci_layout_2_2: ci_layout_2_1
	$(MAKE) -j 1 v2_2_route
	$(V22_ROUTE_CHECK) $(V22_ROUTE_DIR)/detail
	$(MAKE) -j 1 v2_2_check_floorplan
	$(MAKE) -j 1 v2_2_test_check_floorplan

# Sign-off chain
# The 1.0 mutants and coverage groups are left to the whole sign-off run, since
# with the 2.2 ones CI would take longer than 30 minutes.
ci_signoff_1_0:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_ci

ci_early_1_0: ci_signoff_1_0 ci_layout_1_0
	signoff run $(CONFIG) --early $(STITCH_DEF) --out $(BUILD)/signoff_early

ci_signoff_1_1: ci_early_1_0
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_ci_1_1

ci_signoff_2_0: ci_signoff_1_1
	signoff run $(V2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_ci_2_0

ci_signoff_2_1: ci_signoff_2_0
	signoff run $(V21_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_ci_2_1

ci_signoff_2_2: ci_signoff_2_1
	signoff run $(V22_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci_2_2

ci_early_2_2: ci_signoff_2_2 ci_layout_2_2
	signoff run $(V22_CONFIG) --early $(V22_STITCH_DEF) --out $(BUILD)/signoff_early_2_2

# Everything from a clean checkout, then the whole sign-off of 1.0, 1.1, 2.0, 2.1 and 2.2
# SIGNOFF_FLAGS can add --release or --record to every run.
SIGNOFF_FLAGS ?=
# The 2.0 run holds 133,000 placed cells and ran out of memory on 47 GB three times,
# with the default parallelism and with four cores (four compilers of the gate-level
# bench at 8 GB each beside the run's own 20 GB), so it takes three (the release run of 82faa73 used at most 36 GB in one-minute samples).
# V2_SIGNOFF_FLAGS adds flags to the 2.0 run alone (--record for its first record),
# V21_SIGNOFF_FLAGS and V22_SIGNOFF_FLAGS to the 2.1 and 2.2 runs. 2.1 takes as many jobs as 2.0.
V2_SIGNOFF_JOBS ?= 3
V2_SIGNOFF_FLAGS ?=
V21_SIGNOFF_FLAGS ?=
V22_SIGNOFF_FLAGS ?=
# 2.2 holds 147,000 placed cells, so its run takes two jobs.
V22_SIGNOFF_JOBS ?= 2

# The five sign-off runs take about seven hours one after another, so each level's
# layout and checks run beside the sign-off of the level before. A level's build
# writes only its own folder, which that sign-off does not read. Beside the 2.0 and
# 2.1 runs, which hold up to 41 GB, only the next level's layout and views run, and
# its checks follow the run.
.PHONY: signoff_prep_1_0 signoff_run_1_0 signoff_prep_1_1 signoff_run_1_1 signoff_prep_2_0 signoff_run_2_0 \
	signoff_prep_2_1 signoff_run_2_1 signoff_prep_2_2 signoff_run_2_2

signoff:
	$(MAKE) clean
	$(MAKE) -j 1 signoff_prep_1_0
	$(MAKE) -j 2 signoff_run_1_0 signoff_prep_1_1
	$(MAKE) -j 2 signoff_run_1_1 signoff_prep_2_0
	$(MAKE) -j 2 signoff_run_2_0 signoff_prep_2_1
	$(MAKE) -j 1 v2_1_checks
	$(MAKE) -j 2 signoff_run_2_1 signoff_prep_2_2
	$(MAKE) -j 1 v2_2_checks
	$(MAKE) -j 1 signoff_run_2_2

signoff_prep_1_0:
	$(MAKE) -j 1 finish views
	$(ROUTE_CHECK) $(ROUTE_DIR)/detail
	$(MAKE) -j 1 check_floorplan clock_tree loop_slack
	python3 scripts/check_floorplan.py $(ROUTE_DEF) flow/settings.tcl
	$(MAKE) -j 1 own_checks

signoff_run_1_0:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff

signoff_prep_1_1:
	$(MAKE) -j 1 eco eco_checks

signoff_run_1_1:
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_1_1

signoff_prep_2_0:
	$(MAKE) -j 1 v2_finish v2_views
	$(MAKE) -j 1 v2_checks

signoff_run_2_0:
	signoff run $(V2_CONFIG) $(SIGNOFF_FLAGS) $(V2_SIGNOFF_FLAGS) -j $(V2_SIGNOFF_JOBS) --out $(BUILD)/signoff_2_0

signoff_prep_2_1:
	$(MAKE) -j 1 v2_1_finish v2_1_views

signoff_run_2_1:
	signoff run $(V21_CONFIG) $(SIGNOFF_FLAGS) $(V21_SIGNOFF_FLAGS) -j $(V2_SIGNOFF_JOBS) --out $(BUILD)/signoff_2_1

signoff_prep_2_2:
	$(MAKE) -j 1 v2_2_finish v2_2_views

signoff_run_2_2:
	signoff run $(V22_CONFIG) $(SIGNOFF_FLAGS) $(V22_SIGNOFF_FLAGS) -j $(V22_SIGNOFF_JOBS) --out $(BUILD)/signoff_2_2

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(SCAN_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(VIEWS_DIR) \
	  $(BUILD)/check_floorplan $(BUILD)/eco $(BUILD)/v2_0 $(BUILD)/v2_1 $(BUILD)/v2_2 $(BUILD)/v2_2_tb

# Project checks on the final netlist
.PHONY: own_checks check_vt_mix vt_mix_report clock_gating_report

own_checks: $(FINAL_GDS)
	$(MAKE) xprop
	$(MAKE) xprop-netlist XPROP_NETLIST=$(abspath $(FINAL_DIR)/$(TOP).v) XPROP_NETLIST_ARGS=+stitched
	$(MAKE) equivalence EQ_NETLIST=$(abspath $(FINAL_DIR)/$(TOP).v)
	$(MAKE) scan-shift
	$(MAKE) shift_holds
	python3 tests/test_clamp_constant.py
	tests/unit/run_lane.sh
	tests/unit/run_traceback.sh
	$(MAKE) check_vt_mix

check_vt_mix: $(FINAL_GDS)
	python3 scripts/check_vt_mix.py $(FINAL_DIR)/$(TOP).v $(KIT_LEFS)

vt_mix_report: $(FINAL_DB)
	mkdir -p $(REPORTS_DIR)
	python3 scripts/check_vt_mix.py $(FINAL_DIR)/$(TOP).v $(KIT_LEFS) --report $(REPORTS_DIR)/vt_mix.txt

# Clock gating from the final netlist, and the power split of the routed layout
# Sign-off times power at the typical corner, with the activity of its workload run.
POWER_CORNER := TT
POWER_ACTIVITY ?= $(BUILD)/signoff/activity/activity.tcl

clock_gating_report: $(FINAL_DB)
	$(if $(findstring -threads 4,$(REPORT_LAYOUT)),,$(error the layout command gives no thread count to replace))
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/clock_gating.txt $(REPORTS_DIR)/power_$(POWER_CORNER).tsv $(REPORTS_DIR)/power_$(POWER_CORNER).txt
	POWER_CORNER=$(POWER_CORNER) POWER_ACTIVITY=$(POWER_ACTIVITY) $(REPORT_LAYOUT) scripts/report_power_split.tcl \
	  > $(REPORTS_DIR)/power_$(POWER_CORNER).log 2>&1; status=$$?; \
	  grep -h "^\(PASS\|FAIL\|annotated\|read the\)" $(REPORTS_DIR)/power_$(POWER_CORNER).log; \
	  [ $$status -eq 0 ] || { tail -5 $(REPORTS_DIR)/power_$(POWER_CORNER).log; exit 1; }
	python3 scripts/report_clock_gating.py $(FINAL_DIR)/$(TOP).v $(KIT_LEFS) --limits signoff/$(TOP).limits.toml \
	  --power $(REPORTS_DIR)/power_$(POWER_CORNER).tsv --groups $(REPORTS_DIR)/power_$(POWER_CORNER).txt \
	  --report $(REPORTS_DIR)/clock_gating.txt

# Release 1.1, a functional ECO on the 1.0 routed database
# The RTL and testbench changes are patches applied to a copy in the build folder.
# The copy is synthesized only as the reference of the equivalence checks, and the
# ECO stage edits the 1.0 routed database. The stages after it are the 1.0 ones,
# run with the ECO's build folder.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_LIST := $(ECO_SRC)/rtl/files.f
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_ROUTE_DB := $(ECO_ROUTE_DIR)/8_route.odb
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/9_final.def
ECO_CONFIG := signoff/$(TOP)_1_1.toml
ECO_MAKE := $(MAKE) BUILD=$(ECO_DIR) -o $(abspath $(ECO_ROUTE_DB)) -o $(ECO_ROUTE_DB)
ECO_CHECKS := CHECK_BUILD=$(abspath $(ECO_DIR))/checks
ECO_ROUTE_CHECK := python3 scripts/check_route.py --pending signoff/pending --name $(TOP)_1_1 --log $(ECO_ROUTE_DIR)/eco.log
ECO_PICTURE_PNG ?= doc/layout_1_1.png

.PHONY: eco eco_source eco_synth eco_route eco_views eco_checks eco_picture eco_release_views

eco: eco_views
eco_source: $(ECO_RTL_LIST)
eco_synth: $(ECO_NETLIST)
eco_route: $(ECO_ROUTE_DB)

# Patched copy of the RTL and the testbench
$(ECO_DIR)/source.stamp: FORCE
	@$(STAMP) $@ --list $(RTL_LIST) tests/tb/bistort_dqe_tb.sv tests/xprop/xprop_tb.sv $(wildcard tests/models/*.v) \
	  eco/rtl.patch eco/tb.patch

$(ECO_RTL_LIST): $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl $(ECO_SRC)/rtl
	cp -r tests/tb $(ECO_SRC)/tests/tb
	cp -r tests/xprop $(ECO_SRC)/tests/xprop
	cp -r tests/models $(ECO_SRC)/tests/models
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < eco/tb.patch
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' $(RTL_LIST) > $@

# Synthesis of the patched RTL, the reference for equivalence
$(ECO_DIR)/synth/inputs.stamp: $(ECO_RTL_LIST) FORCE
	@$(STAMP) $@ --text "$(SYNTHESIS)" --text "$(SYNTHESIS_VERSION)" --list $(ECO_RTL_LIST) \
	  tools/synth.tcl $(SETTINGS) constraints/bistort_dqe_func.sdc

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.stamp
	$(SYNTHESIS) $(ECO_RTL_LIST) $(ECO_DIR)/synth > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)

# ECO stage on the 1.0 routed database
$(ECO_ROUTE_DIR)/inputs.stamp: $(ROUTE_DB) FORCE
	@$(STAMP) $@ $(LAYOUT_TEXT) flow/eco_1_1.tcl $(LAYOUT_LATE) $(ROUTE_DB)

$(ECO_ROUTE_DB): $(ECO_ROUTE_DIR)/inputs.stamp
	ECO_BUILD=$(ECO_DIR) $(LAYOUT) flow/eco_1_1.tcl > $(ECO_ROUTE_DIR)/eco.log 2>&1 || (tail -20 $(ECO_ROUTE_DIR)/eco.log; exit 1)
	@grep -h "^\(lanes found\|lane [0-9]\|any_free\|stitched\|chains\|repair added\|added\)" $(ECO_ROUTE_DIR)/eco.log
	@cat $(ECO_ROUTE_DIR)/detail/summary.txt

# Fill, GDS and views of the ECO, by the 1.0 stages
eco_views: $(ECO_NETLIST) $(ECO_ROUTE_DB)
	$(ECO_MAKE) finish views

eco_release_views: eco_views
	mkdir -p views
	cp $(ECO_DIR)/views/$(TOP).lef views/$(TOP)_1_1.lef
	cp $(ECO_DIR)/views/$(TOP)_SS.lib views/$(TOP)_1_1_SS.lib
	cp $(ECO_DIR)/views/$(TOP)_FF.lib views/$(TOP)_1_1_FF.lib

# Port timing of the 1.1 views against 1.0's
.PHONY: eco_compare_views
eco_compare_views: eco_views
	for corner in SS FF; do \
	  python3 scripts/compare_liberty.py views/$(TOP)_$$corner.lib $(ECO_DIR)/views/$(TOP)_$$corner.lib --top 5 || exit 1; \
	done
	cmp -s views/$(TOP).lef $(ECO_DIR)/views/$(TOP).lef || echo "the 1.1 abstract differs from 1.0's"
	python3 scripts/pin_table.py $(ECO_FINAL_DEF) --out $(ECO_DIR)/pins.rst
	tail -n +3 doc/pins.rst > $(ECO_DIR)/pins_1_0.body
	tail -n +3 $(ECO_DIR)/pins.rst > $(ECO_DIR)/pins_1_1.body
	cmp $(ECO_DIR)/pins_1_0.body $(ECO_DIR)/pins_1_1.body && echo "pin table below its generator line equal to 1.0's"

eco_picture: eco_views
	python3 scripts/layout_picture.py eco $(ECO_FINAL_DEF) $(ECO_PICTURE_PNG) --cells $(ECO_DIR)/eco_cells.txt

# Own checks of the ECO layout
eco_checks: eco_views
	$(ECO_ROUTE_CHECK) $(ECO_ROUTE_DIR)/detail
	python3 scripts/check_floorplan.py $(ECO_DIR)/route/8_route.def flow/settings.tcl
	python3 scripts/report_utilization.py flow/settings.tcl start=$(FLOORPLAN_DIR)/3_grid.def \
	  placed=$(PLACE_DEF) routed=$(ECO_FINAL_DEF)
	$(ECO_MAKE) clock_tree loop_slack check_vt_mix shift_holds
	test -f $(REPORTS_DIR)/loop_slack.txt || $(MAKE) loop_slack
	python3 scripts/compare_loop_slack.py $(REPORTS_DIR)/loop_slack.txt $(ECO_DIR)/reports/loop_slack.txt
	$(MAKE) $(ECO_CHECKS) xprop XPROP_RTL_LIST=$(abspath $(ECO_RTL_LIST)) XPROP_TB=$(ECO_SRC)/tests/xprop/xprop_tb.sv
	$(MAKE) $(ECO_CHECKS) xprop-netlist XPROP_NETLIST=$(abspath $(ECO_FINAL_DIR)/$(TOP).v) XPROP_NETLIST_ARGS=+stitched \
	  XPROP_TB=$(ECO_SRC)/tests/xprop/xprop_tb.sv
	$(MAKE) eco_scan_shift

# Scan shift through every chain of the ECO netlist, new flops included
.PHONY: eco_scan_shift
eco_scan_shift:
	$(MAKE) $(ECO_CHECKS) scan-shift SCAN_NETLIST=$(abspath $(ECO_FINAL_DIR)/$(TOP).v) \
	  SCAN_REPORT=$(abspath $(ECO_DIR)/scan/chains.rpt)

# Release 2.0
include v2_0/v2_0.mk
include v2_1/v2_1.mk
include v2_2/v2_2.mk

# Kept last, so that the build's default goal stays first
include tools/checks.mk
