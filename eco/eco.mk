# ============================================================================
# eco.mk : stop-on-error ECO on the routed database of release 1.1
# ============================================================================

ECO_DIR   := build/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PNR   := $(ECO_DIR)/pnr
ECO_PATCH := eco/stop_on_error.patch
ECO_TCL   := flow/settings.tcl eco/settings.tcl
ECO_ENV   := LEU_BUILD=$(ECO_PNR) LEU_ECO_START=$(PNR_DIR) LEU_NETLIST=$(ECO_SYNTH)/leu_tile.v LEU_SDC=$(FUNC_SDC)

# Every file that the patch may touch is copied, so a patch of any of them
# applies to the copy.
ECO_COPIED := $(FILE_LIST) $(RTL) $(wildcard tb/*.sv model/*.py tests/cases/*.hex) design.json

.PHONY: eco-source eco-synth eco-netlist eco-place eco-route eco-repair eco-gds

# ============================================================================
# Patched copy
# ============================================================================

eco-source: $(ECO_SRC)/patched.md5

$(ECO_SRC)/inputs.md5: $(ECO_PATCH) $(ECO_COPIED) eco/design_json.py
	$(stamp)

$(ECO_SRC)/patched.md5: $(ECO_SRC)/inputs.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/$(FILE_LIST) > $(ECO_SRC)/leu_tile.f
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	@cd $(ECO_SRC) && find rtl leu_tile.f -type f | sort | xargs md5sum > rtl.md5.new
	@if cmp -s $(ECO_SRC)/rtl.md5.new $(ECO_SRC)/rtl.md5; then rm $(ECO_SRC)/rtl.md5.new; \
	  else mv $(ECO_SRC)/rtl.md5.new $(ECO_SRC)/rtl.md5; fi
	@cd $(ECO_SRC) && find rtl tb model tests design.json leu_tile.f -type f | sort | xargs md5sum > patched.md5.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/rtl.md5: $(ECO_SRC)/patched.md5

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

eco-synth: $(ECO_SYNTH)/leu_tile.v

$(ECO_SYNTH)/inputs.md5: $(ECO_SRC)/rtl.md5 $(FUNC_SDC) $(PHY_SS) tools/synth.tcl tools/tools.mk
	$(stamp)

$(ECO_SYNTH)/leu_tile.v: $(ECO_SYNTH)/inputs.md5
	$(SYNTH) $(ECO_SYNTH) $(ECO_SRC)/leu_tile.f $(FUNC_SDC) $(PHY_SS) 2>&1 | tee $(ECO_SYNTH)/synth.log

# ============================================================================
# Layout stages on the start database
# ============================================================================

eco-netlist: $(ECO_PNR)/1_netlist.odb

$(ECO_PNR)/netlist.md5: $(ECO_SYNTH)/leu_tile.v $(SYNTH_DIR)/leu_tile.v $(PNR_DIR)/6_final.odb \
                        eco/registers.txt eco/cones.py eco/netlist.tcl $(ECO_TCL)
	$(stamp)

$(ECO_PNR)/1_netlist.odb: $(ECO_PNR)/netlist.md5
	python3 eco/cones.py $(ECO_SYNTH)/leu_tile.v $(SYNTH_DIR)/leu_tile.v $(PNR_DIR)/6_final.v \
	  eco/registers.txt $(ECO_PNR)/cones.tcl $(ECO_PNR)/cones.txt
	$(ECO_ENV) $(PNR) -log $(ECO_PNR)/1_netlist.log eco/netlist.tcl

eco-place: $(ECO_PNR)/2_place.odb

$(ECO_PNR)/place.md5: $(ECO_PNR)/1_netlist.odb eco/place.tcl $(ECO_TCL)
	$(stamp)

$(ECO_PNR)/2_place.odb: $(ECO_PNR)/place.md5
	$(ECO_ENV) $(PNR) -log $(ECO_PNR)/2_place.log eco/place.tcl

eco-route: $(ECO_PNR)/3_route.odb

$(ECO_PNR)/route.md5: $(ECO_PNR)/2_place.odb eco/route.tcl $(ECO_TCL)
	$(stamp)

$(ECO_PNR)/3_route.odb: $(ECO_PNR)/route.md5
	$(ECO_ENV) $(PNR) -log $(ECO_PNR)/3_route.log eco/route.tcl

eco-repair: $(ECO_PNR)/6_final.odb

$(ECO_PNR)/repair.md5: $(ECO_PNR)/3_route.odb $(FUNC_SDC) eco/repair.tcl $(ECO_TCL)
	$(stamp)

$(ECO_PNR)/6_final.odb: $(ECO_PNR)/repair.md5
	$(ECO_ENV) $(PNR) -log $(ECO_PNR)/6_repair.log eco/repair.tcl

eco-gds: $(ECO_PNR)/6_final.gds

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.odb flow/gds.py
	LEU_BUILD=$(ECO_PNR) $(PYTHON_EXE) flow/gds.py --build $(ECO_PNR)

# ============================================================================
# Hand-off views of the ECO
# ============================================================================

.PHONY: eco-views

ECO_VIEWS     := $(ECO_DIR)/views
ECO_VIEWS_ENV := LEU_BUILD=$(ECO_PNR) LEU_VIEWS=$(ECO_VIEWS)

eco-views: $(addprefix $(ECO_VIEWS)/leu_tile,.lef .v .sdc .spef .gds _ss.lib _tt.lib _ff.lib)

$(ECO_VIEWS)/leu_tile_%.lib: $(ECO_PNR)/6_final.odb $(VIEWS_SDC) views/link_phy_%.lib $(VIEWS_TCL)
	@mkdir -p $(@D)
	LEU_VIEW=$* LEU_SDC=$(VIEWS_SDC) $(ECO_VIEWS_ENV) $(PNR) -log $(ECO_VIEWS)/$*.log flow/views.tcl

$(ECO_VIEWS)/leu_tile.lef $(ECO_VIEWS)/leu_tile.v $(ECO_VIEWS)/leu_tile.sdc &: $(ECO_PNR)/6_final.odb $(FUNC_SDC) $(PHY_LEF) $(VIEWS_TCL)
	@mkdir -p $(ECO_VIEWS)
	LEU_VIEW=abstract LEU_SDC=$(FUNC_SDC) $(ECO_VIEWS_ENV) $(PNR) -log $(ECO_VIEWS)/abstract.log flow/views.tcl

$(ECO_VIEWS)/leu_tile.spef: $(ECO_PNR)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO_PNR)/6_final.spef $@

$(ECO_VIEWS)/leu_tile.gds: $(ECO_PNR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Own checks on the ECO database
# ============================================================================

.PHONY: eco-reset-x eco-scan-shift eco-equivalence eco-equivalence-lane-bad eco-phy-report eco-clocks

ECO_LAYOUT_ENV := LEU_BUILD=$(ECO_PNR) LEU_NETLIST=$(ECO_SYNTH)/leu_tile.v LEU_SDC=$(FUNC_SDC)

eco-reset-x: $(ECO_SRC)/patched.md5
	SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" RESET_X_RTL=$(ECO_SRC)/rtl RESET_X_BUILD=$(ECO_DIR)/reset_x tests/reset_x.sh

eco-scan-shift: $(ECO_PNR)/6_final.odb
	SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SCAN_NETLIST=$(ECO_PNR)/6_final.v SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt \
	  SCAN_BUILD=$(ECO_DIR)/scan tests/scan_shift.sh

# The ECO netlist against the patched RTL, with the patched synthesis's hints
eco-equivalence: $(ECO_PNR)/6_final.odb $(ECO_SYNTH)/leu_tile.v
	$(LEC_RUN) $(ECO_SRC)/leu_tile.f $(ECO_SYNTH) $(PHY_SS) $(ECO_PNR)/6_final.v $(LEC_DIR)/eco_final

# The lane bad case on the patched synthesis's netlist, against the patched
# RTL. It must be disproved (exit 1), not left without an answer.
ECO_LANE_DIR := $(LEC_DIR)/eco_lane_bad

eco-equivalence-lane-bad: $(ECO_SYNTH)/leu_tile.v
	mkdir -p $(ECO_LANE_DIR)
	python3 tests/cases/lec_lane_bad/invert_term.py $(ECO_SYNTH)/leu_tile.v $(ECO_LANE_DIR)/inverted.v
	$(LEC_RUN) $(ECO_SRC)/leu_tile.f $(ECO_SYNTH) $(PHY_SS) $(ECO_LANE_DIR)/inverted.v $(ECO_LANE_DIR)/run; \
	status=$$?; [ $$status -eq 1 ] || { echo "eco-equivalence-lane-bad: exit $$status, no difference found"; exit 1; }

eco-phy-report: $(ECO_PNR)/6_final.odb
	@mkdir -p $(ECO_DIR)/phy
	status=0; \
	for corner in slow fast; do \
	  LEU_CORNER=$$corner LEU_PHY_DIR=$(ECO_DIR)/phy $(ECO_LAYOUT_ENV) $(PNR) -log $(ECO_DIR)/phy/phy_report_$$corner.log \
	    flow/phy_report.tcl || status=1; \
	  [ ! -f $(ECO_DIR)/phy/phy_$$corner.txt ] || { echo; cat $(ECO_DIR)/phy/phy_$$corner.txt; }; \
	done; \
	exit $$status

eco-clocks: $(ECO_PNR)/6_final.odb
	@mkdir -p $(ECO_DIR)/clocks
	LEU_CORNER=slow LEU_CLOCK_DIR=$(ECO_DIR)/clocks $(ECO_LAYOUT_ENV) $(PNR) -log $(ECO_DIR)/clocks/clock_report_slow.log flow/clock_report.tcl
	LEU_CORNER=fast LEU_CLOCK_DIR=$(ECO_DIR)/clocks $(ECO_LAYOUT_ENV) $(PNR) -log $(ECO_DIR)/clocks/clock_report_fast.log flow/clock_report.tcl
	python3 tests/check_clock.py $(ECO_DIR)/clocks

# Every own check of the ECO database, each run even when one before it failed
.PHONY: eco-own-checks

eco-own-checks: $(ECO_PNR)/6_final.gds
	status=0; \
	python3 tests/check_floorplan.py --require-chains $(ECO_PNR)/6_final.def || status=1; \
	python3 tests/check_vt.py $(ECO_PNR)/6_final.def || status=1; \
	python3 tests/check_route.py $(ECO_PNR)/6_final_summary.txt || status=1; \
	python3 tests/phy_drop.py build/signoff/leu_tile_eco1/ir || status=1; \
	python3 tests/check_keepout.py $(ECO_PNR)/6_final.def || status=1; \
	$(MAKE) eco-phy-report || status=1; \
	$(MAKE) eco-reset-x eco-scan-shift eco-equivalence || status=1; \
	$(MAKE) eco-clocks || status=1; \
	exit $$status
