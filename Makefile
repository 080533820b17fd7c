# Orangite-MUD block build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
BUILD := build/orangite_mud
PYTHON := /usr/bin/python3
RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

YOSYS := yosys -q
OPENROAD := openroad -exit -no_init
export BUILD_DIR := $(BUILD)
export DESIGN_JSON

# Yosys's ABC can hang with a long TMPDIR.
export TMPDIR := /tmp

SETUP := flow/setup.tcl flow/wire_rc.tcl flow/extraction.tcl constraints/func.sdc

.PHONY: synth floorplan scan pdn global_place resize detail_place placed reports picture place \
	check-floorplan clean-flow test model-test four-state bench-test early ci power-sources

# Flow stages, one database each
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
scan: $(BUILD)/2_2_scan.odb
pdn: $(BUILD)/2_3_pdn.odb
global_place: $(BUILD)/3_1_global_place.odb
resize: $(BUILD)/3_2_resize.odb
detail_place: $(BUILD)/3_3_detail_place.odb
placed: $(BUILD)/3_place.odb

# CI runs the flow through global placement (place) and the floorplan check, which adds the detailed placement
place: global_place

$(BUILD)/1_synth.v: flow/synth.tcl $(RTL) $(DESIGN_JSON)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(YOSYS) -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl
	grep -E 'cells$$|Chip area' $(BUILD)/reports/synth_stat.txt

# A committed flow/outline.tcl pins the outline; without it the outline follows the netlist.
$(BUILD)/2_1_floorplan.odb: flow/floorplan.tcl $(wildcard flow/outline.tcl) $(SETUP) $(BUILD)/1_synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_1_floorplan.log

$(BUILD)/2_2_scan.odb: flow/scan.tcl $(SETUP) $(BUILD)/2_1_floorplan.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/2_2_scan.log

$(BUILD)/2_3_pdn.odb: flow/pdn.tcl $(SETUP) $(BUILD)/2_2_scan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/2_3_pdn.log

$(BUILD)/3_1_global_place.odb: flow/global_place.tcl $(SETUP) $(BUILD)/2_3_pdn.odb
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/3_1_global_place.log

$(BUILD)/3_2_resize.odb: flow/resize.tcl $(SETUP) $(BUILD)/3_1_global_place.odb
	$(OPENROAD) flow/resize.tcl 2>&1 | tee $(BUILD)/logs/3_2_resize.log

$(BUILD)/3_3_detail_place.odb: flow/detail_place.tcl $(SETUP) $(BUILD)/3_2_resize.odb
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/3_3_detail_place.log

$(BUILD)/3_place.odb: flow/repair_timing.tcl $(SETUP) $(BUILD)/3_3_detail_place.odb
	$(OPENROAD) flow/repair_timing.tcl 2>&1 | tee $(BUILD)/logs/3_4_repair_timing.log

# Reports of the placed block in both modes, and its picture
reports: $(BUILD)/3_place.odb constraints/shift.sdc flow/report.tcl
	MODE=func $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/logs/report_func.log
	MODE=shift $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/logs/report_shift.log
	grep -h '^Report\|^Ports' $(BUILD)/logs/report_func.log $(BUILD)/logs/report_shift.log

# The README's pictures are these, reduced to 64 colours (ImageMagick). The routed block is shown without its
# metal fill, and a 100 by 50 um window in the middle of the lanes with it.
picture: doc/images/placed.png doc/images/routed.png doc/images/fill.png
$(BUILD)/reports/3_place.png: flow/picture.tcl $(BUILD)/3_place.odb
	PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/picture.tcl 2>&1 | \
		tee $(BUILD)/logs/picture_placed.log
	test -s $@
$(BUILD)/reports/6_final.png: flow/picture.tcl $(BUILD)/6_final.odb
	PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/picture.tcl 2>&1 | \
		tee $(BUILD)/logs/picture_routed.log
	test -s $@
$(BUILD)/reports/6_final_fill.png: flow/picture.tcl $(BUILD)/6_final.odb
	PICTURE_STAGE=6_final PICTURE_NAME=6_final_fill PICTURE_FILL=1 PICTURE_AREA="1600 400 1700 450" \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture_fill.log
	test -s $@
doc/images/placed.png: $(BUILD)/reports/3_place.png
	mkdir -p doc/images
	convert $< -colors 64 -define png:compression-level=9 $@
doc/images/routed.png: $(BUILD)/reports/6_final.png
	mkdir -p doc/images
	convert $< -colors 64 -define png:compression-level=9 $@
doc/images/fill.png: $(BUILD)/reports/6_final_fill.png
	mkdir -p doc/images
	convert $< -colors 64 -define png:compression-level=9 $@

# Floorplan targets held against the placed database
check-floorplan: $(BUILD)/3_3_detail_place.odb
	openroad -python -exit -no_init scripts/check_floorplan.py $(BUILD)/3_3_detail_place.odb 2>&1 | grep -v '^swig/python'

clean-flow:
	rm -rf $(BUILD)

# Wire RC for the estimates before routing, fitted to a filled, routed block's extraction (flow/wire_rc.tcl), and
# the estimates' error against the extraction on the window nets and the rest, at placement and global route
.PHONY: wire-rc estimate-error
wire-rc: $(BUILD)/5_5_fill.odb $(BUILD)/5_5_fill_slow.spef scripts/rc_calibration.tcl
	DATABASE=$(BUILD)/5_5_fill.odb SPEF=$(BUILD)/5_5_fill.spef $(OPENROAD) scripts/rc_calibration.tcl 2>&1 | \
		grep '^rc_calibration'

estimate-error: $(BUILD)/3_place.odb $(BUILD)/5_1_global_route.odb $(BUILD)/5_5_fill_slow.spef scripts/estimate_error.tcl
	for stage in 3_place:placement 5_1_global_route:global_route; do \
		DATABASE=$(BUILD)/$${stage%:*}.odb ESTIMATE=$${stage#*:} SPEF=$(BUILD)/5_5_fill_slow.spef RC=flow/wire_rc.tcl \
			$(OPENROAD) scripts/estimate_error.tcl 2>&1 | grep '^estimate_error' || exit 1; \
	done

# Static-drop feed points for sign-off, where the chip's TopMetal2 straps cross the block's TopMetal1 straps
power-sources: $(BUILD)/2_3_pdn.odb
	openroad -python -exit -no_init scripts/power_sources.py $< 2>&1 | grep '^power_sources'

# Tests
SIGNOFF := signoff run signoff/orangite_mud.toml

# Reference model, its cases and the generated NCO table
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests
	$(PYTHON) scripts/gen_nco_table.py --check

# Testbench on the RTL, with coverage and mutants
bench-test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Constraints and taps on the placed database
early: $(BUILD)/3_3_detail_place.odb
	$(SIGNOFF) --early $(BUILD)/3_3_detail_place.odb

# No control output unknown after reset, in a four-state simulation
four-state:
	bash scripts/own_bench.sh four_state

# rst_n meeting a waiting APB write whose request flop misses the reset edge
.PHONY: reset-race
reset-race:
	bash scripts/own_bench.sh reset_race

test: model-test four-state reset-race bench-test

# What CI runs on every landing
ci: test early check-floorplan

# Back end from the placed block: scan chains, clock trees, routing, fill and GDS
.PHONY: scan_stitch cts global_route route fill eco final gds routed check-scan clock-skew check-window check-ports \
	check-fill backend

scan_stitch: $(BUILD)/4_1_scan_stitch.odb
cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_7_eco.odb
fill: $(BUILD)/5_5_fill.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
routed: gds

$(BUILD)/4_1_scan_stitch.odb: flow/4_1_scan_stitch.tcl $(SETUP) $(BUILD)/3_place.odb
	$(OPENROAD) flow/4_1_scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/4_1_scan_stitch.log

$(BUILD)/4_cts.odb: flow/4_2_cts.tcl flow/clock_split.tcl $(SETUP) $(BUILD)/4_1_scan_stitch.odb
	$(OPENROAD) flow/4_2_cts.tcl 2>&1 | tee $(BUILD)/logs/4_2_cts.log

$(BUILD)/5_1_global_route.odb: flow/5_1_global_route.tcl $(SETUP) $(BUILD)/4_cts.odb
	$(OPENROAD) flow/5_1_global_route.tcl 2>&1 | tee $(BUILD)/logs/5_1_global_route.log

$(BUILD)/5_route.odb: flow/5_2_route.tcl $(SETUP) $(BUILD)/5_1_global_route.odb
	$(OPENROAD) flow/5_2_route.tcl 2>&1 | tee $(BUILD)/logs/5_2_route.log

$(BUILD)/5_3_antenna.odb: flow/5_3_antenna.tcl $(SETUP) $(BUILD)/5_route.odb
	$(OPENROAD) flow/5_3_antenna.tcl 2>&1 | tee $(BUILD)/logs/5_3_antenna.log

# Repair on extracted wires after routing, and routing of the nets that it changed
$(BUILD)/5_3_antenna_slow.spef $(BUILD)/5_3_antenna_fast.spef &: flow/extract.tcl $(SETUP) \
		$(BUILD)/5_3_antenna.odb
	STAGE=5_3_antenna $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/5_3_extract.log

$(BUILD)/5_4_eco.odb: flow/eco.tcl flow/clock_split.tcl flow/clock_balance.tcl $(SETUP) $(BUILD)/5_3_antenna_slow.spef
	ECO_FROM=5_3_antenna ECO_TO=5_4_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_4_eco.log

$(BUILD)/5_4_eco_slow.spef $(BUILD)/5_4_eco_fast.spef &: flow/extract.tcl $(SETUP) $(BUILD)/5_4_eco.odb
	STAGE=5_4_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/5_4_extract.log

# Metal fill on the first round's routes, so that the last two rounds repair with the fill in their extraction
$(BUILD)/5_5_fill.odb: flow/5_5_fill.tcl flow/fill.tcl $(SETUP) $(BUILD)/5_4_eco_slow.spef
	$(OPENROAD) flow/5_5_fill.tcl 2>&1 | tee $(BUILD)/logs/5_5_fill.log

$(BUILD)/5_5_fill_slow.spef $(BUILD)/5_5_fill_fast.spef &: flow/extract.tcl $(SETUP) $(BUILD)/5_5_fill.odb
	STAGE=5_5_fill $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/5_5_extract.log

$(BUILD)/5_6_eco.odb: flow/eco.tcl flow/fill.tcl flow/clock_split.tcl flow/clock_balance.tcl $(SETUP) \
		$(BUILD)/5_5_fill_slow.spef
	ECO_FROM=5_5_fill ECO_TO=5_6_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_6_eco.log

# A last round on fresh extraction, for what the previous round's estimates of its own new nets missed
$(BUILD)/5_6_eco_slow.spef $(BUILD)/5_6_eco_fast.spef &: flow/extract.tcl $(SETUP) $(BUILD)/5_6_eco.odb
	STAGE=5_6_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/5_6_extract.log

$(BUILD)/5_7_eco.odb: flow/eco.tcl flow/fill.tcl flow/clock_split.tcl flow/clock_balance.tcl $(SETUP) \
		$(BUILD)/5_6_eco_slow.spef
	ECO_FROM=5_6_eco ECO_TO=5_7_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_7_eco.log

$(BUILD)/6_final.odb: flow/6_1_final.tcl $(SETUP) $(BUILD)/5_7_eco.odb
	$(OPENROAD) flow/6_1_final.tcl 2>&1 | tee $(BUILD)/logs/6_1_final.log

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
	test -s $@

$(BUILD)/6_2_gds.gds: flow/6_2_gds.py $(BUILD)/6_final.def
	klayout -b -r flow/6_2_gds.py -rd def_file=$(BUILD)/6_final.def -rd out_file=$@ 2>&1 | tee $(BUILD)/logs/6_2_gds.log
	test -s $@

# Activ fill, which the technology LEF cannot describe, is added to the streamed layout.
$(BUILD)/6_final.gds: flow/6_3_fill.py $(BUILD)/6_2_gds.gds
	klayout -b -r flow/6_3_fill.py -rd in_file=$(BUILD)/6_2_gds.gds -rd out_file=$@ 2>&1 | tee $(BUILD)/logs/6_3_fill.log
	test -s $@

# Scan shift through every chain of the final netlist
check-scan: $(BUILD)/6_final.v
	$(PYTHON) scripts/check_scan.py $<

# Skew and insertion delay of clk at every corner in both modes
CLOCK_DATABASE ?= $(BUILD)/6_final.odb
clock-skew: $(CLOCK_DATABASE)
	status=0; \
	for run in slow:func typ:func fast:func slow:shift typ:shift fast:shift; do \
		CORNER=$${run%:*} MODE=$${run#*:} DATABASE=$< $(OPENROAD) scripts/clock_skew.tcl 2>&1 | \
			tee $(BUILD)/logs/clock_skew_$${run/:/_}.log || status=1; \
	done; \
	exit $$status

# Setup slack of the window path group after routing, at the slow corner
check-window: $(BUILD)/6_final.odb scripts/window_slack.tcl
	DATABASE=$< SPEF=$(BUILD)/6_final_slow.spef $(OPENROAD) scripts/window_slack.tcl 2>&1 | tee $(BUILD)/logs/window_slack.log

# Setup and hold slack of the routed block at its budgeted ports, at slow and at fast, each corner in a session of
# its own, for comparison with the models (make check-views)
check-ports: $(BUILD)/6_final.odb scripts/port_slack.tcl
	status=0; \
	for corner in slow fast; do \
		CORNER=$$corner DATABASE=$< SPEF=$(BUILD)/6_final_$$corner.spef $(OPENROAD) scripts/port_slack.tcl 2>&1 | \
			tee $(BUILD)/logs/port_slack_$$corner.log || status=1; \
	done; \
	exit $$status

backend: gds check-scan clock-skew check-window check-ports check-fill

# The kit's density deck on the final GDS, which the sign-off DRC leaves out, judged for the block's own layers
# (scripts/check_density.py)
DENSITY_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_GDS ?= $(BUILD)/6_final.gds
DENSITY_DIR ?= $(BUILD)/density
.PHONY: density
density: $(DENSITY_GDS) scripts/check_density.py
	rm -rf $(DENSITY_DIR)
	# The deck's runner fails on any marker, TopMetal2's global minimum among them, so its verdict is the
	# script's below, which fails unless the deck finished.
	$(PYTHON_EXE) $(DENSITY_RUNNER) --path=$(abspath $<) --topcell=orangite_mud --density_only --density_thr=4 \
		--run_dir=$(abspath $(DENSITY_DIR)) 2>&1 | tee $(DENSITY_DIR).log || true
	$(PYTHON) scripts/check_density.py $(DENSITY_DIR) 2>&1 | tee $(BUILD)/logs/check_density.log

# Slack of the filled block at every corner in both modes, with the fill extracted as metal of VSS, since
# sign-off's extraction leaves the fill out
check-fill: $(BUILD)/6_final.odb scripts/fill_timing.tcl
	status=0; \
	for run in slow:func typ:func fast:func slow:shift typ:shift fast:shift; do \
		CORNER=$${run%:*} MODE=$${run#*:} DATABASE=$< $(OPENROAD) scripts/fill_timing.tcl 2>&1 | \
			tee $(BUILD)/logs/fill_timing_$${run/:/_}.log || status=1; \
	done; \
	exit $$status

# Hand-off views from the routed block: GDS, LEF, netlist, SDC, and Liberty and SPEF at each corner. Each timing
# model is written in a session with only its corner loaded, and padded to the block's own slack at the budgeted
# ports (scripts/pad_model.tcl). The LEF, the models and the SDC are also copied to views/, where they are
# committed and sign-off holds them to this build.
VIEWS := $(BUILD)/views
COMMITTED_VIEWS ?= views
COMMITTED := $(addprefix $(COMMITTED_VIEWS)/,orangite_mud.lef orangite_mud_slow.lib orangite_mud_fast.lib orangite_mud.sdc)
PADDING := scripts/pad_model.tcl scripts/model_timing.tcl scripts/port_groups.tcl
.PHONY: views check-views
views: $(COMMITTED) $(VIEWS)/orangite_mud.gds $(VIEWS)/orangite_mud.v $(VIEWS)/orangite_mud_fast.spef

$(VIEWS)/orangite_mud_slow.lib $(VIEWS)/orangite_mud_slow.spef &: flow/7_views.tcl flow/extraction.tcl \
		constraints/func.sdc $(PADDING) $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/logs
	VIEW=slow $(OPENROAD) flow/7_views.tcl 2>&1 | tee $(BUILD)/logs/7_views_slow.log
	test -s $(VIEWS)/orangite_mud_slow.lib

$(VIEWS)/orangite_mud_fast.lib $(VIEWS)/orangite_mud_fast.spef &: flow/7_views.tcl flow/extraction.tcl \
		constraints/func.sdc $(PADDING) $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/logs
	VIEW=fast $(OPENROAD) flow/7_views.tcl 2>&1 | tee $(BUILD)/logs/7_views_fast.log
	test -s $(VIEWS)/orangite_mud_fast.lib

$(VIEWS)/orangite_mud.lef $(VIEWS)/orangite_mud.sdc $(VIEWS)/orangite_mud.v &: flow/7_views.tcl \
		constraints/func.sdc $(BUILD)/6_final.odb $(VIEWS)/orangite_mud_slow.spef
	VIEW=abstract $(OPENROAD) flow/7_views.tcl 2>&1 | tee $(BUILD)/logs/7_views_abstract.log
	test -s $(VIEWS)/orangite_mud.lef && test -s $(VIEWS)/orangite_mud.sdc && test -s $(VIEWS)/orangite_mud.v

$(VIEWS)/orangite_mud.gds: $(BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(COMMITTED): $(COMMITTED_VIEWS)/%: $(VIEWS)/%
	mkdir -p $(COMMITTED_VIEWS)
	cp $< $@

# The committed views read as the chip reads them, against the integration notes' pin table, the port budgets,
# the block's own slack at its ports (make check-ports) and the skew script's insertion delay (make clock-skew)
check-views: $(COMMITTED) doc/integration.rst scripts/check_views.tcl scripts/model_timing.tcl
	CHECKED_VIEWS=$(COMMITTED_VIEWS) SKEW_LOGS="$(BUILD)/logs/clock_skew_slow_func.log $(BUILD)/logs/clock_skew_fast_func.log" \
		PORT_LOGS="$(BUILD)/logs/port_slack_slow.log $(BUILD)/logs/port_slack_fast.log" \
		$(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(BUILD)/logs/check_views.log

# Full sign-off from a clean checkout: every stage to GDS and the views, then the sign-off command beside the own
# checks, each run whatever the others found, ending on their joint verdict
OWN_CHECKS := check-scan clock-skew check-window check-ports check-fill density check-views four-state reset-race \
	check-floorplan
.PHONY: signoff own-checks
signoff: gds views
	$(MAKE) --no-print-directory -k -j 2 signoff-run own-checks

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "make signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# make signoff records the figures in runs/signoff.csv. The release bars, under which an open item fails,
# compare the figures with that record, so the release run (make release-run) comes after it, on the same build.
SIGNOFF_FLAGS ?= --record -j 14
.PHONY: signoff-run release-run
signoff-run:
	$(SIGNOFF) $(SIGNOFF_FLAGS)

release-run:
	$(SIGNOFF) --release -j 14
