# ============================================================================
# grade.mk : build of the 1600 MHz grade
# ============================================================================

# The grade is release 1.2's RTL (the patched copy of the ECO) laid out anew
# with the flow's scripts, the grade's constraints and its settings file.
GRADE_DIR       := build/grade_1600
GRADE_SYNTH     := $(GRADE_DIR)/synth
GRADE_PNR       := $(GRADE_DIR)/pnr
GRADE_SDC       := constraints/leu_tile_1600.func.sdc
GRADE_SHIFT_SDC := constraints/leu_tile_1600.shift.sdc
GRADE_SETTINGS  := grade_1600/settings.tcl
GRADE_PERIOD_NS := 0.625
GRADE_TCL       := flow/settings.tcl $(GRADE_SETTINGS)
GRADE_ENV       := LEU_BUILD=$(GRADE_PNR) LEU_NETLIST=$(GRADE_SYNTH)/leu_tile.v LEU_SDC=$(GRADE_SDC) \
                   LEU_SETTINGS=$(GRADE_SETTINGS)

.PHONY: grade-synth grade-floorplan grade-place grade-groute grade-cts grade-route grade-eco grade-gds

# ============================================================================
# Testbench and cases
# ============================================================================

# The grade's copy is release 1.2's patched copy with the grade's bench
# patches on top, in order. Its cases are generated for the grade's period
# and kept in tests/cases/grade_1600, which sign-off holds to the generated
# ones (make grade-cases writes them there).
.PHONY: grade-source grade-cases grade-bench grade-bench-680 FORCE

GRADE_SRC         := $(GRADE_DIR)/src
GRADE_PATCHES     := grade_1600/bench_period.patch grade_1600/reset_edges.patch
GRADE_CASES       := tests/cases/grade_1600
GRADE_BUILT_CASES := $(GRADE_DIR)/cases
GRADE_COPIED      := rtl tb model tests design.json

# At 625 ps a 10 ns hclk is exactly 16 clk periods and would hold one phase,
# so the bench's hclk runs 16 ps slow and walks across clk as at 680 ps.
GRADE_HCLK_NS     := 10.016

grade-source: $(GRADE_SRC)/patched.md5

# The stamp is summed at every call, so that a patch added to the list
# counts even when its file is older than the stamp.
$(GRADE_SRC)/inputs.md5: $(ECO_SRC)/patched.md5 $(GRADE_PATCHES) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(GRADE_SRC)/patched.md5: $(GRADE_SRC)/inputs.md5
	rm -rf $(addprefix $(GRADE_SRC)/,$(GRADE_COPIED))
	cd $(ECO_SRC) && cp -r --parents $(GRADE_COPIED) $(CURDIR)/$(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 -s -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(GRADE_SRC)/rtl/|' $(GRADE_SRC)/$(FILE_LIST) > $(GRADE_SRC)/leu_tile.f
	@cd $(GRADE_SRC) && find $(GRADE_COPIED) leu_tile.f -type f | sort | xargs md5sum > patched.md5.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_BUILT_CASES)/cases.md5: $(GRADE_SRC)/patched.md5 grade_1600/grade.mk
	rm -rf $(@D)
	python3 $(GRADE_SRC)/model/make_cases.py --period-ns $(GRADE_PERIOD_NS) --hclk-ns $(GRADE_HCLK_NS) --out $(@D)
	cd $(@D) && md5sum *.hex > cases.md5

grade-cases: $(GRADE_BUILT_CASES)/cases.md5
	rm -rf $(GRADE_CASES)
	mkdir -p $(GRADE_CASES)
	cp $(GRADE_BUILT_CASES)/*.hex $(GRADE_CASES)/

# Every bench run of the grade's copy at 625 ps on the grade's RTL, and at
# 680 ps on release 1.2's RTL with cases generated for 680 ps
BENCH_ENV = SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SIM_OPTIONS="$(SIM_BENCH)" SIM_CHECK="$(SIM_CHECK)"

grade-bench: $(GRADE_DIR)/design.json
	$(BENCH_ENV) BENCH_RTL=$(GRADE_SRC)/rtl BENCH_TB=$(GRADE_SRC)/tb/leu_tile_tb.sv \
	  BENCH_DESIGN=$(GRADE_DIR)/design.json BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  BENCH_BUILD=$(GRADE_DIR)/bench tests/run_bench.sh

grade-bench-680: $(GRADE_SRC)/patched.md5
	rm -rf $(GRADE_DIR)/cases_680
	python3 $(GRADE_SRC)/model/make_cases.py --period-ns 0.68 --out $(GRADE_DIR)/cases_680
	python3 grade_1600/design_json.py $(GRADE_SRC) $(GRADE_DIR)/cases_680 0.68 $(FUNC_SDC) 10 \
	  > $(GRADE_DIR)/design_680.json
	$(BENCH_ENV) BENCH_RTL=$(ECO_SRC)/rtl BENCH_TB=$(GRADE_SRC)/tb/leu_tile_tb.sv \
	  BENCH_DESIGN=$(GRADE_DIR)/design_680.json BENCH_PERIOD_NS=0.68 \
	  BENCH_BUILD=$(GRADE_DIR)/bench_680 tests/run_bench.sh

# ============================================================================
# Design description and synthesis
# ============================================================================

$(GRADE_DIR)/design.json: $(GRADE_SRC)/patched.md5 grade_1600/design_json.py grade_1600/grade.mk
	@mkdir -p $(@D)
	python3 grade_1600/design_json.py $(GRADE_SRC) $(GRADE_CASES) $(GRADE_PERIOD_NS) $(GRADE_SDC) \
	  $(GRADE_HCLK_NS) > $@

grade-synth: $(GRADE_SYNTH)/leu_tile.v

$(GRADE_SYNTH)/inputs.md5: $(ECO_SRC)/rtl.md5 $(GRADE_SDC) $(PHY_SS) tools/synth.tcl tools/tools.mk
	$(stamp)

$(GRADE_SYNTH)/leu_tile.v: $(GRADE_SYNTH)/inputs.md5
	$(SYNTH) $(GRADE_SYNTH) $(ECO_SRC)/leu_tile.f $(GRADE_SDC) $(PHY_SS) 2>&1 | tee $(GRADE_SYNTH)/synth.log

# ============================================================================
# Layout
# ============================================================================

grade-floorplan: $(GRADE_PNR)/1_floorplan.odb

$(GRADE_PNR)/floorplan.md5: $(GRADE_SYNTH)/leu_tile.v $(GRADE_SDC) $(PHY_LEF) $(PHY_SS) $(FLOORPLAN_TCL) $(GRADE_SETTINGS) \
                           views/leu_tile.lef
	$(stamp)

$(GRADE_PNR)/1_floorplan.odb: $(GRADE_PNR)/floorplan.md5
	$(GRADE_ENV) $(PNR) -log $(GRADE_PNR)/1_floorplan.log flow/floorplan.tcl

grade-place: $(GRADE_PNR)/2_place.odb

$(GRADE_PNR)/place.md5: $(GRADE_PNR)/1_floorplan.odb $(GRADE_SDC) $(GRADE_TCL) flow/place.tcl flow/scan_stitch.tcl
	$(stamp)

$(GRADE_PNR)/2_place.odb: $(GRADE_PNR)/place.md5
	$(GRADE_ENV) $(PNR) -log $(GRADE_PNR)/2_place.log flow/place.tcl

grade-groute: $(GRADE_PNR)/3_groute.odb

$(GRADE_PNR)/groute.md5: $(GRADE_PNR)/2_place.odb $(GRADE_TCL) flow/groute.tcl
	$(stamp)

$(GRADE_PNR)/3_groute.odb: $(GRADE_PNR)/groute.md5
	$(GRADE_ENV) $(PNR) -log $(GRADE_PNR)/3_groute.log flow/groute.tcl

grade-cts: $(GRADE_PNR)/4_cts.odb

$(GRADE_PNR)/cts.md5: $(GRADE_PNR)/3_groute.odb $(GRADE_SDC) $(GRADE_TCL) flow/cts.tcl flow/clock_taps.tcl flow/sram_clock.tcl
	$(stamp)

$(GRADE_PNR)/4_cts.odb: $(GRADE_PNR)/cts.md5
	$(GRADE_ENV) $(PNR) -log $(GRADE_PNR)/4_cts.log flow/cts.tcl

grade-route: $(GRADE_PNR)/5_route.odb

$(GRADE_PNR)/route.md5: $(GRADE_PNR)/4_cts.odb $(GRADE_SDC) $(GRADE_TCL) flow/route.tcl
	$(stamp)

$(GRADE_PNR)/5_route.odb: $(GRADE_PNR)/route.md5
	LEU_ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT) $(GRADE_ENV) $(PNR) -log $(GRADE_PNR)/5_route.log flow/route.tcl

grade-eco: $(GRADE_PNR)/6_final.odb

$(GRADE_PNR)/eco.md5: $(GRADE_PNR)/5_route.odb $(GRADE_SDC) $(GRADE_TCL) flow/eco.tcl flow/clock_taps.tcl flow/sram_clock.tcl
	$(stamp)

$(GRADE_PNR)/6_final.odb: $(GRADE_PNR)/eco.md5
	$(GRADE_ENV) $(PNR) -log $(GRADE_PNR)/6_eco.log flow/eco.tcl

grade-gds: $(GRADE_PNR)/6_final.gds

$(GRADE_PNR)/6_final.gds: $(GRADE_PNR)/6_final.odb flow/gds.py
	LEU_BUILD=$(GRADE_PNR) $(PYTHON_EXE) flow/gds.py --build $(GRADE_PNR)

# ============================================================================
# Timing at 625 ps
# ============================================================================

# Setup at SS and hold at FF of one stage's database (GRADE_STAGE=2_place and
# so on), with its SPEF where the stage wrote one, and the endpoints within
# GRADE_SLACK_LIMIT ps grouped by class of path. grade-start-timing times
# release 1.2's final database with the grade's constraints.
.PHONY: grade-timing grade-start-timing

GRADE_STAGE       ?= 6_final
GRADE_SLACK_LIMIT ?= 0

define grade_timing
	@mkdir -p $(2)
	for corner in slow fast; do \
	  LEU_CORNER=$$corner LEU_STAGE=$(GRADE_STAGE) LEU_SLACK_LIMIT=$(GRADE_SLACK_LIMIT) LEU_BUILD=$(1) \
	    LEU_TIMING_DIR=$(2) LEU_SDC=$(GRADE_SDC) LEU_SETTINGS=$(GRADE_SETTINGS) \
	    $(PNR) -log $(2)/$(GRADE_STAGE)_$$corner.log flow/timing_report.tcl || exit 1; \
	  python3 flow/path_classes.py $(2)/$(GRADE_STAGE)_$${corner}_endpoints.tsv $(GRADE_SLACK_LIMIT) || exit 1; \
	done
endef

grade-timing: $(GRADE_PNR)/$(GRADE_STAGE).odb
	$(call grade_timing,$(GRADE_PNR),$(GRADE_DIR)/timing)

grade-start-timing: $(ECO_PNR)/6_final.odb
	$(call grade_timing,$(ECO_PNR),$(GRADE_DIR)/start)

# ============================================================================
# Hand-off views of the grade
# ============================================================================

.PHONY: grade-views

GRADE_VIEWS     := $(GRADE_DIR)/views
GRADE_VIEWS_SDC := $(GRADE_VIEWS)/leu_tile.views.sdc
GRADE_VIEWS_ENV := LEU_BUILD=$(GRADE_PNR) LEU_VIEWS=$(GRADE_VIEWS) LEU_SETTINGS=$(GRADE_SETTINGS)

grade-views: $(addprefix $(GRADE_VIEWS)/leu_tile,.lef .v .sdc .spef .gds _ss.lib _tt.lib _ff.lib)

# The timing models are written without the driving cell, which they would
# otherwise count into every arc.
$(GRADE_VIEWS_SDC): $(GRADE_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# One session a corner, with only that corner's libraries loaded
$(GRADE_VIEWS)/leu_tile_%.lib: $(GRADE_PNR)/6_final.odb $(GRADE_VIEWS_SDC) views/link_phy_%.lib $(VIEWS_TCL)
	LEU_VIEW=$* LEU_SDC=$(GRADE_VIEWS_SDC) $(GRADE_VIEWS_ENV) $(PNR) -log $(GRADE_VIEWS)/$*.log flow/views.tcl

$(GRADE_VIEWS)/leu_tile.lef $(GRADE_VIEWS)/leu_tile.v $(GRADE_VIEWS)/leu_tile.sdc &: $(GRADE_PNR)/6_final.odb $(GRADE_SDC) $(PHY_LEF) $(VIEWS_TCL)
	@mkdir -p $(GRADE_VIEWS)
	LEU_VIEW=abstract LEU_SDC=$(GRADE_SDC) $(GRADE_VIEWS_ENV) $(PNR) -log $(GRADE_VIEWS)/abstract.log flow/views.tcl

$(GRADE_VIEWS)/leu_tile.spef: $(GRADE_PNR)/6_final.odb
	@mkdir -p $(@D)
	cp $(GRADE_PNR)/6_final.spef $@

$(GRADE_VIEWS)/leu_tile.gds: $(GRADE_PNR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Own checks on the grade's database
# ============================================================================

.PHONY: grade-reset-x grade-scan-shift grade-equivalence grade-phy-report grade-clocks grade-own-checks

grade-reset-x: $(ECO_SRC)/patched.md5
	SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" RESET_X_RTL=$(ECO_SRC)/rtl RESET_X_BUILD=$(GRADE_DIR)/reset_x tests/reset_x.sh

grade-scan-shift: $(GRADE_PNR)/6_final.odb
	SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SCAN_NETLIST=$(GRADE_PNR)/6_final.v SCAN_CHAINS=$(GRADE_PNR)/scan_chains.txt \
	  SCAN_BUILD=$(GRADE_DIR)/scan tests/scan_shift.sh

# The grade's netlist against release 1.2's RTL, with its own synthesis's hints
grade-equivalence: $(GRADE_PNR)/6_final.odb $(GRADE_SYNTH)/leu_tile.v
	$(LEC_RUN) $(ECO_SRC)/leu_tile.f $(GRADE_SYNTH) $(PHY_SS) $(GRADE_PNR)/6_final.v $(LEC_DIR)/grade_final

grade-phy-report: $(GRADE_PNR)/6_final.odb
	@mkdir -p $(GRADE_DIR)/phy
	status=0; \
	for corner in slow fast; do \
	  LEU_CORNER=$$corner LEU_PHY_DIR=$(GRADE_DIR)/phy $(GRADE_ENV) $(PNR) -log $(GRADE_DIR)/phy/phy_report_$$corner.log \
	    flow/phy_report.tcl || status=1; \
	  [ ! -f $(GRADE_DIR)/phy/phy_$$corner.txt ] || { echo; cat $(GRADE_DIR)/phy/phy_$$corner.txt; }; \
	done; \
	exit $$status

# Register skew is held to 10% of the grade's period.
grade-clocks: $(GRADE_PNR)/6_final.odb
	@mkdir -p $(GRADE_DIR)/clocks
	LEU_CORNER=slow LEU_CLOCK_DIR=$(GRADE_DIR)/clocks $(GRADE_ENV) $(PNR) -log $(GRADE_DIR)/clocks/clock_report_slow.log flow/clock_report.tcl
	LEU_CORNER=fast LEU_CLOCK_DIR=$(GRADE_DIR)/clocks $(GRADE_ENV) $(PNR) -log $(GRADE_DIR)/clocks/clock_report_fast.log flow/clock_report.tcl
	python3 tests/check_clock.py --skew-max 62.5 $(GRADE_DIR)/clocks

# Every own check of the grade, each run even when one before it failed. The
# grade's LEF must have release 1.1's size, pins and pin shapes, and the
# grade's bench must also pass at 680 ps on release 1.2's RTL.
grade-own-checks: $(GRADE_PNR)/6_final.gds $(GRADE_VIEWS)/leu_tile.lef
	status=0; \
	python3 tests/compare_lef.py views/leu_tile.lef $(GRADE_VIEWS)/leu_tile.lef || status=1; \
	python3 tests/check_floorplan.py --require-chains $(GRADE_PNR)/2_place.def || status=1; \
	python3 tests/check_vt.py $(GRADE_PNR)/6_final.def || status=1; \
	python3 tests/check_route.py $(GRADE_PNR)/6_final_summary.txt || status=1; \
	python3 tests/phy_drop.py build/signoff/leu_tile_1600/ir || status=1; \
	python3 tests/check_keepout.py $(GRADE_PNR)/6_final.def || status=1; \
	$(MAKE) grade-phy-report || status=1; \
	$(MAKE) grade-reset-x grade-scan-shift grade-equivalence || status=1; \
	$(MAKE) grade-clocks || status=1; \
	$(MAKE) grade-bench-680 || status=1; \
	exit $$status

# ============================================================================
# Timing models of the grade against its flat netlist
# ============================================================================

.PHONY: grade-model-check

GRADE_MODEL_CHECK     := $(GRADE_VIEWS)/model_check
GRADE_MODEL_CHECK_ENV := LEU_VIEWS=$(GRADE_VIEWS) LEU_MODEL_CHECK=$(GRADE_MODEL_CHECK) LEU_SETTINGS=$(GRADE_SETTINGS)

grade-model-check: $(addprefix $(GRADE_VIEWS)/leu_tile,.v .spef .views.sdc _ss.lib _ff.lib)
	@mkdir -p $(GRADE_MODEL_CHECK)
	for corner in slow fast; do \
	  for side in flat model; do \
	    LEU_CORNER=$$corner LEU_SIDE=$$side $(GRADE_MODEL_CHECK_ENV) $(PNR) \
	      -log $(GRADE_MODEL_CHECK)/$${side}_$$corner.log flow/model_check.tcl || exit 1; \
	  done; \
	  cat $(GRADE_MODEL_CHECK)/model_check_$$corner.txt; \
	done

# The grade's routed layout without fill and standard cells
# (doc/images/routed_grade_1600.png)
.PHONY: grade-pictures-routed

grade-pictures-routed: $(GRADE_PNR)/6_final.odb
	LEU_BUILD=$(GRADE_PNR) LEU_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit flow/pictures.tcl
