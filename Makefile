# ============================================================================
# Makefile : build of the Dawn-LEU tile
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

SYNTH_DIR := build/synth
PNR_DIR   := build/pnr

FILE_LIST := rtl/leu_tile.f
RTL       := $(shell cat $(FILE_LIST))
FUNC_SDC  := constraints/leu_tile.func.sdc
SHIFT_SDC := constraints/leu_tile.shift.sdc
PHY_LEF   := views/link_phy.lef
PHY_SS    := views/link_phy_ss.lib

.PHONY: all synth counts floorplan place groute cts route eco gds pictures pictures-routed

all: groute

# A stamp holds the md5 sums of a stage's inputs and is rewritten only when
# they change, so a stage is redone for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_DIR)/leu_tile.v

$(SYNTH_DIR)/inputs.md5: $(FILE_LIST) $(RTL) $(FUNC_SDC) $(PHY_SS) tools/synth.tcl tools/tools.mk
	$(stamp)

$(SYNTH_DIR)/leu_tile.v: $(SYNTH_DIR)/inputs.md5
	$(SYNTH) $(SYNTH_DIR) $(FILE_LIST) $(FUNC_SDC) $(PHY_SS) 2>&1 | tee $(SYNTH_DIR)/synth.log

counts: $(SYNTH_DIR)/leu_tile.v
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# ============================================================================
# Layout
# ============================================================================

LAYOUT_ENV := LEU_BUILD=$(PNR_DIR) LEU_NETLIST=$(SYNTH_DIR)/leu_tile.v LEU_SDC=$(FUNC_SDC)

FLOORPLAN_TCL := flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl \
                 flow/taps.tcl flow/pdn.tcl flow/pins.tcl

floorplan: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/floorplan.md5: $(SYNTH_DIR)/leu_tile.v $(FUNC_SDC) $(PHY_LEF) $(PHY_SS) $(FLOORPLAN_TCL)
	$(stamp)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.md5
	$(LAYOUT_ENV) $(PNR) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

place: $(PNR_DIR)/2_place.odb

$(PNR_DIR)/place.md5: $(PNR_DIR)/1_floorplan.odb $(FUNC_SDC) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl
	$(stamp)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/place.md5
	$(LAYOUT_ENV) $(PNR) -log $(PNR_DIR)/2_place.log flow/place.tcl

groute: $(PNR_DIR)/3_groute.odb

$(PNR_DIR)/groute.md5: $(PNR_DIR)/2_place.odb flow/settings.tcl flow/groute.tcl
	$(stamp)

$(PNR_DIR)/3_groute.odb: $(PNR_DIR)/groute.md5
	$(LAYOUT_ENV) $(PNR) -log $(PNR_DIR)/3_groute.log flow/groute.tcl

cts: $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/cts.md5: $(PNR_DIR)/3_groute.odb $(FUNC_SDC) flow/settings.tcl flow/cts.tcl flow/clock_taps.tcl flow/sram_clock.tcl
	$(stamp)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/cts.md5
	$(LAYOUT_ENV) $(PNR) -log $(PNR_DIR)/4_cts.log flow/cts.tcl

# A trial past the overflow gate of the routing stage sets this on the command
# line and says so in its record. Empty keeps the stage's own limit.
ROUTE_OVERFLOW_LIMIT ?=

route: $(PNR_DIR)/5_route.odb

$(PNR_DIR)/route.md5: $(PNR_DIR)/4_cts.odb $(FUNC_SDC) flow/settings.tcl flow/route.tcl
	$(stamp)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/route.md5
	LEU_ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT) $(LAYOUT_ENV) $(PNR) -log $(PNR_DIR)/5_route.log flow/route.tcl

# Repair on the extracted wires of the routed database, incremental reroute
# and fill
eco: $(PNR_DIR)/6_final.odb

$(PNR_DIR)/eco.md5: $(PNR_DIR)/5_route.odb $(FUNC_SDC) flow/settings.tcl flow/eco.tcl flow/clock_taps.tcl flow/sram_clock.tcl
	$(stamp)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/eco.md5
	$(LAYOUT_ENV) $(PNR) -log $(PNR_DIR)/6_eco.log flow/eco.tcl

gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb flow/gds.py
	LEU_BUILD=$(PNR_DIR) $(PYTHON_EXE) flow/gds.py --build $(PNR_DIR)

# The routed tile without fill and standard cells (doc/images/routed.png)
pictures-routed: $(PNR_DIR)/6_final.odb
	LEU_BUILD=$(PNR_DIR) LEU_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit flow/pictures.tcl

pictures: $(PNR_DIR)/3_groute.odb
	LEU_BUILD=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -exit flow/pictures.tcl
	python3 flow/congestion_map.py $(PNR_DIR)/3_groute.guide $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(PNR_DIR)/3_groute_congestion.png --window spine 0 145 368.064 207 --window link_band 0 0 368.064 72

# ============================================================================
# Equivalence
# ============================================================================

.PHONY: equivalence equivalence-synth equivalence-bad equivalence-lane-bad

LEC_DIR := build/lec

equivalence: $(PNR_DIR)/6_final.odb $(SYNTH_DIR)/leu_tile.v
	$(LEC_RUN) $(FILE_LIST) $(SYNTH_DIR) $(PHY_SS) $(PNR_DIR)/6_final.v $(LEC_DIR)/final

equivalence-synth: $(SYNTH_DIR)/leu_tile.v
	$(LEC_RUN) $(FILE_LIST) $(SYNTH_DIR) $(PHY_SS) $(SYNTH_DIR)/leu_tile.v $(LEC_DIR)/synth_netlist

# A copy of the final netlist with one sequencer AND made an OR must fail.
equivalence-bad: $(PNR_DIR)/6_final.odb $(SYNTH_DIR)/leu_tile.v
	mkdir -p $(LEC_DIR)/bad
	python3 tests/cases/lec_bad/swap_gate.py $(PNR_DIR)/6_final.v $(LEC_DIR)/bad/6_final_swapped.v
	! $(LEC_RUN) $(FILE_LIST) $(SYNTH_DIR) $(PHY_SS) $(LEC_DIR)/bad/6_final_swapped.v $(LEC_DIR)/bad/run

# A copy with one inverter of a lane's sum of products made a buffer must be
# disproved (exit 1), not merely left without an answer.
LEC_LANE_NETLIST ?= $(SYNTH_DIR)/leu_tile.v
LEC_LANE_DIR     ?= $(LEC_DIR)/lane_bad

equivalence-lane-bad: $(LEC_LANE_NETLIST) $(SYNTH_DIR)/leu_tile.v
	mkdir -p $(LEC_LANE_DIR)
	python3 tests/cases/lec_lane_bad/invert_term.py $(LEC_LANE_NETLIST) $(LEC_LANE_DIR)/inverted.v
	$(LEC_RUN) $(FILE_LIST) $(SYNTH_DIR) $(PHY_SS) $(LEC_LANE_DIR)/inverted.v $(LEC_LANE_DIR)/run; \
	status=$$?; [ $$status -eq 1 ] || { echo "equivalence-lane-bad: exit $$status, no difference found"; exit 1; }

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: views

VIEWS_DIR := build/views
VIEWS_SDC := $(VIEWS_DIR)/leu_tile.views.sdc
VIEWS_TCL := flow/settings.tcl flow/views.tcl
VIEWS_ENV := LEU_BUILD=$(PNR_DIR) LEU_VIEWS=$(VIEWS_DIR)

views: $(addprefix $(VIEWS_DIR)/leu_tile,.lef .v .sdc .spef .gds _ss.lib _tt.lib _ff.lib)

# The timing models are written without the driving cell, which they would
# otherwise count into every arc.
$(VIEWS_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# One session a corner, with only that corner's libraries loaded
$(VIEWS_DIR)/leu_tile_%.lib: $(PNR_DIR)/6_final.odb $(VIEWS_SDC) views/link_phy_%.lib $(VIEWS_TCL)
	LEU_VIEW=$* LEU_SDC=$(VIEWS_SDC) $(VIEWS_ENV) $(PNR) -log $(VIEWS_DIR)/$*.log flow/views.tcl

$(VIEWS_DIR)/leu_tile.lef $(VIEWS_DIR)/leu_tile.v $(VIEWS_DIR)/leu_tile.sdc &: $(PNR_DIR)/6_final.odb $(FUNC_SDC) $(PHY_LEF) $(VIEWS_TCL)
	@mkdir -p $(VIEWS_DIR)
	LEU_VIEW=abstract LEU_SDC=$(FUNC_SDC) $(VIEWS_ENV) $(PNR) -log $(VIEWS_DIR)/abstract.log flow/views.tcl

$(VIEWS_DIR)/leu_tile.spef: $(PNR_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/6_final.spef $@

$(VIEWS_DIR)/leu_tile.gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The SS and FF models against the flat netlist with SPEF. At each corner
# the netlist and the model are timed in sessions of their own, netlist first.
.PHONY: model-check

MODEL_CHECK_DIR := $(VIEWS_DIR)/model_check
MODEL_CHECK_ENV := LEU_VIEWS=$(VIEWS_DIR) LEU_MODEL_CHECK=$(MODEL_CHECK_DIR)
MODEL_CHECK_IN  := $(addprefix $(VIEWS_DIR)/leu_tile,.v .spef .views.sdc _ss.lib _ff.lib) \
                   views/link_phy_ss.lib views/link_phy_ff.lib flow/settings.tcl flow/model_check.tcl

model-check: $(MODEL_CHECK_DIR)/model_check_slow.txt $(MODEL_CHECK_DIR)/model_check_fast.txt
	@for table in $^; do echo; cat $$table; done

.PRECIOUS: $(MODEL_CHECK_DIR)/flat_%.txt

$(MODEL_CHECK_DIR)/flat_%.txt: $(MODEL_CHECK_IN)
	@mkdir -p $(@D)
	LEU_CORNER=$* LEU_SIDE=flat $(MODEL_CHECK_ENV) $(PNR) -log $(@D)/flat_$*.log flow/model_check.tcl

$(MODEL_CHECK_DIR)/model_check_%.txt: $(MODEL_CHECK_DIR)/flat_%.txt
	LEU_CORNER=$* LEU_SIDE=model $(MODEL_CHECK_ENV) $(PNR) -log $(@D)/model_$*.log flow/model_check.tcl

# ============================================================================
# Checks
# ============================================================================

.PHONY: ci bench

bench:
	SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SIM_OPTIONS="$(SIM_BENCH)" SIM_CHECK="$(SIM_CHECK)" tests/run_bench.sh

ci:
	tests/ci.sh

# Four-state power-up reset
.PHONY: reset-x

reset-x:
	SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" tests/reset_x.sh

# Clock skew, insertion delay, SRAM clock lead and PHY clock pin, one corner
# a session
.PHONY: clocks

CLOCK_DIR := build/clocks

clocks: $(PNR_DIR)/6_final.odb
	@mkdir -p $(CLOCK_DIR)
	LEU_CORNER=slow LEU_CLOCK_DIR=$(CLOCK_DIR) $(LAYOUT_ENV) $(PNR) -log $(CLOCK_DIR)/clock_report_slow.log flow/clock_report.tcl
	LEU_CORNER=fast LEU_CLOCK_DIR=$(CLOCK_DIR) $(LAYOUT_ENV) $(PNR) -log $(CLOCK_DIR)/clock_report_fast.log flow/clock_report.tcl
	python3 tests/check_clock.py $(CLOCK_DIR)

# Transmit and receive timing at the PHY pins, one corner a session. Both
# corners run before a miss at either fails the target.
.PHONY: phy-report

PHY_REPORT_DIR := build/phy

phy-report: $(PNR_DIR)/6_final.odb
	@mkdir -p $(PHY_REPORT_DIR)
	status=0; \
	for corner in slow fast; do \
	  LEU_CORNER=$$corner LEU_PHY_DIR=$(PHY_REPORT_DIR) $(LAYOUT_ENV) $(PNR) -log $(PHY_REPORT_DIR)/phy_report_$$corner.log \
	    flow/phy_report.tcl || status=1; \
	  [ ! -f $(PHY_REPORT_DIR)/phy_$$corner.txt ] || { echo; cat $(PHY_REPORT_DIR)/phy_$$corner.txt; }; \
	done; \
	exit $$status

# Scan shift through every chain of the final netlist
.PHONY: scan-shift

scan-shift: $(PNR_DIR)/6_final.odb
	SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" tests/scan_shift.sh

# ============================================================================
# Stop-on-error ECO on the final database
# ============================================================================

include eco/eco.mk

# ============================================================================
# 1600 MHz grade
# ============================================================================

include grade_1600/grade.mk

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff

# Release 1.1's database, the 1600 MHz grade and the ECO on release 1.1. Two
# sign-off runs go side by side, as memory allows, and the third starts when
# one of them ends. Each runs with --record, writes its log to build/ and leaves its
# exit status beside it, so that a run that is killed counts as failed. The
# project's own checks of what they do not measure follow for each database:
# floorplan, keep-out, pins and chains, SLVT share, the routed layout against
# the pending list, the drop at the PHY supply pins from sign-off's own node
# voltages, the PHY keep-out on the routed DEF and the PHY's transmit and
# receive timing, the four-state reset, scan shift, equivalence and the clock
# targets. Every check runs, and the target fails if any of them failed.
SIGNOFF_JOBS    := 7
SIGNOFF_CONFIGS := leu_tile leu_tile_1600 leu_tile_eco1

signoff: $(PNR_DIR)/6_final.gds views $(ECO_PNR)/6_final.gds eco-views \
         $(GRADE_PNR)/6_final.gds grade-views $(GRADE_DIR)/design.json $(GRADE_BUILT_CASES)/cases.md5
	status=0; \
	for name in $(SIGNOFF_CONFIGS); do rm -f build/signoff_$$name.status; done; \
	run() { signoff run signoff/$$1.toml -j $(SIGNOFF_JOBS) --record > build/signoff_$$1.log 2>&1; \
	        echo $$? > build/signoff_$$1.status; }; \
	run leu_tile & \
	sleep 60; \
	run leu_tile_1600 & \
	wait -n; \
	run leu_tile_eco1 & \
	wait; \
	for name in $(SIGNOFF_CONFIGS); do \
	  cat build/signoff_$$name.log; \
	  [ "$$(cat build/signoff_$$name.status 2>/dev/null)" = 0 ] || { echo "sign-off of $$name failed or did not end"; status=1; }; \
	  grep -q "^$$name," runs/signoff.csv || { echo "runs/signoff.csv has no figures of $$name"; status=1; }; \
	done; \
	python3 tests/check_floorplan.py --require-chains $(PNR_DIR)/2_place.def || status=1; \
	python3 tests/check_vt.py $(PNR_DIR)/6_final.def || status=1; \
	python3 tests/check_route.py $(PNR_DIR)/6_final_summary.txt || status=1; \
	python3 tests/phy_drop.py build/signoff/leu_tile/ir || status=1; \
	python3 tests/check_keepout.py $(PNR_DIR)/6_final.def || status=1; \
	$(MAKE) phy-report || status=1; \
	$(MAKE) reset-x scan-shift equivalence || status=1; \
	$(MAKE) clocks || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	exit $$status
